// Drain of the finished set to the decoder output
//
// After drain_start we send words 0 to W-1 of the draining set, one a cycle. Bank word w / 2 holds words w and w + 1
// of an even w, so we read it from bank (w / 2) mod 2 at address w / 4 for the even word only and keep its high half
// for the odd word. The slice writes zero behind every read. Filler lanes are replaced by +127 and lanes at or past
// 2Zc + Ncb by 0 as the read data arrives. Because a read clears its word, a read starts only while one of four
// credits is free, and a credit comes back when its word leaves the four-entry buffer for the output stage. The
// output stage is a skid buffer of two registers whose first drives the pins, so llr_out_ready reaches only these
// registers and the drain behind them sees whether the second one is full.
module drain
  import drm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_next,
  input  logic             scan_en,
  input  logic             sweep_active,

  // Control from cb_ctrl
  input  logic             drain_start,
  input  logic             drain_set,
  input  logic [9:0]       drain_zc2,
  input  logic [13:0]      drain_ncb,
  input  logic [13:0]      drain_filler_start,
  input  logic [13:0]      drain_filler_len,
  input  logic [7:0]       drain_tag,
  output logic             drain_busy,

  // Bank slices
  output logic [BANKS-1:0] bank_read,
  output logic [7:0]       bank_addr,
  output logic             bank_set,
  input  logic [255:0]     bank_rdata [BANKS],

  // Decoder output
  output logic             llr_out_valid,
  input  logic             llr_out_ready,
  output logic [127:0]     llr_out_data,
  output logic             llr_out_first,
  output logic             llr_out_last,
  output logic [7:0]       llr_out_tag
);

  localparam int CREDITS = 4;
  localparam int DEPTH = 4;

  // Lanes at or past a lane offset
  function automatic logic [LANES-1:0] lanes_from(input logic [3:0] offset);
    logic [LANES-1:0] lanes;
    for (int j = 0; j < LANES; j++) begin
      lanes[j] = 4'(j) >= offset;
    end
    return lanes;
  endfunction

  logic clear;

  logic        busy_q;
  logic        running_q;
  logic        set_q;
  logic [7:0]  tag_q;
  logic        prepare_q;
  logic        setup_q;
  logic [9:0]  zc2_q;
  logic [13:0] ncb_q;
  logic [13:0] filler_start_q;
  logic [13:0] filler_len_q;
  logic [9:0]  word_q;
  logic [2:0]  pending_q;

  // Bounds as word and lane, 2Zc + filler start, 2Zc + filler end and 2Zc + Ncb
  logic [4:0]  low_lane_q;
  logic [5:0]  high_lane_q;
  logic [4:0]  end_lane_q;
  logic [9:0]  span_word_q;
  logic [9:0]  low_word_q;
  logic [9:0]  high_word_q;
  logic [9:0]  end_word_q;
  logic        past_low_q;
  logic        past_high_q;

  logic        fetch;
  logic [9:0]  word_next;
  logic        word_last;
  logic        at_low;
  logic        at_high;
  logic [2:0]  pending_hold;
  logic        drained;

  // Read stage
  logic [BANKS-1:0] read_bank_q;
  logic             read_odd_q;
  logic [9:0]       read_word_q;
  logic             read_first_q;
  logic             read_last_q;
  logic             read_at_low_q;
  logic             read_past_low_q;
  logic             read_at_high_q;
  logic             read_past_high_q;

  // Data stage
  logic [BANKS-1:0] data_bank_q;
  logic             data_odd_q;
  logic             high_clk;
  logic [127:0]     high_q;
  logic [255:0]     bank_word;
  logic [LANES-1:0] filler_lanes_q;
  logic [LANES-1:0] zero_lanes_q;
  logic             data_first_q;
  logic             data_last_q;
  logic             data_valid;
  logic [127:0]     selected;
  logic [127:0]     fixed;

  // Buffer
  logic [1:0]       write_ptr_q;
  logic [1:0]       read_ptr_q;
  logic [2:0]       fill_q;
  logic [129:0]     entry [DEPTH];
  logic [2:0]       fill_hold;
  logic             pop;

  // Output stage
  logic             advance;
  logic             load_out;
  logic             out_valid_q;
  logic             out_valid_next;
  logic             out_clk;
  logic [127:0]     out_data_q;
  logic             out_first_q;
  logic             out_last_q;
  logic             skid_valid_q;
  logic             skid_clk;
  logic [129:0]     skid_q;
  logic [129:0]     next_word;

  assign clear = rst || sweep_active;

  // Codeblock set-up. Each bound is split at the lane boundary, lanes in the first cycle and
  // words with the lane carry in the second, so that no cycle holds more than one 10-bit sum.
  always_ff @(posedge clk) begin
    if (drain_start) begin
      set_q <= drain_set;
      zc2_q <= drain_zc2;
      ncb_q <= drain_ncb;
      filler_start_q <= drain_filler_start;
      filler_len_q <= drain_filler_len;
    end

    if (prepare_q) begin
      low_lane_q <= 5'(zc2_q[3:0]) + 5'(filler_start_q[3:0]);
      high_lane_q <= 6'(zc2_q[3:0]) + 6'(filler_start_q[3:0]) + 6'(filler_len_q[3:0]);
      end_lane_q <= 5'(zc2_q[3:0]) + 5'(ncb_q[3:0]);
      span_word_q <= filler_start_q[13:4] + filler_len_q[13:4];
    end

    if (setup_q) begin
      low_word_q <= 10'(zc2_q[9:4]) + filler_start_q[13:4] + 10'(low_lane_q[4]);
      high_word_q <= 10'(zc2_q[9:4]) + span_word_q + 10'(high_lane_q[5:4]);
      end_word_q <= 10'(zc2_q[9:4]) + ncb_q[13:4] + 10'(end_lane_q[4]);
    end
  end

  // Issue while a credit is free
  assign fetch = running_q && pending_q < 3'(CREDITS);
  assign word_next = word_q + 10'd1;
  assign word_last = (end_lane_q[3:0] == 4'd0) ? word_next == end_word_q : word_q == end_word_q;
  assign at_low = word_q == low_word_q;
  assign at_high = word_q == high_word_q;
  assign pending_hold = pending_q + 3'(fetch);

  // Every word has been taken once the read side has finished and both output registers are empty
  assign drained = !prepare_q && !setup_q && !running_q && pending_q == '0 && !skid_valid_q && !out_valid_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      busy_q <= 1'b0;
      prepare_q <= 1'b0;
      setup_q <= 1'b0;
      running_q <= 1'b0;
      pending_q <= '0;
      read_bank_q <= '0;
      read_odd_q <= 1'b0;
      tag_q <= '0;
    end
    else begin
      if (drain_start) begin
        tag_q <= drain_tag;
      end

      if (drain_start) begin
        busy_q <= 1'b1;
      end
      else if (drained) begin
        busy_q <= 1'b0;
      end

      prepare_q <= drain_start;
      setup_q <= prepare_q;

      if (setup_q) begin
        running_q <= 1'b1;
      end
      else if (fetch && word_last) begin
        running_q <= 1'b0;
      end

      pending_q <= pop ? pending_hold - 3'd1 : pending_hold;

      for (int k = 0; k < BANKS; k++) begin
        read_bank_q[k] <= fetch && !word_q[0] && word_q[1] == 1'(k);
      end
      read_odd_q <= fetch && word_q[0];
    end
  end

  // Word counter and filler edges, compared a cycle ahead of the read data
  always_ff @(posedge clk) begin
    if (setup_q) begin
      word_q <= '0;
      past_low_q <= 1'b0;
      past_high_q <= 1'b0;
    end
    else if (fetch) begin
      word_q <= word_next;
      past_low_q <= past_low_q || at_low;
      past_high_q <= past_high_q || at_high;
    end

    if (fetch) begin
      read_word_q <= word_q;
      read_first_q <= word_q == '0;
      read_last_q <= word_last;
      read_at_low_q <= at_low;
      read_past_low_q <= past_low_q;
      read_at_high_q <= at_high;
      read_past_high_q <= past_high_q;
    end
  end

  assign bank_read = read_bank_q;
  assign bank_addr = read_word_q[9:2];
  assign bank_set = set_q;

  // Lane masks, ready with the read data
  always_ff @(posedge clk) begin
    if (clear) begin
      data_bank_q <= '0;
      data_odd_q <= 1'b0;
    end
    else begin
      data_bank_q <= read_bank_q;
      data_odd_q <= read_odd_q;
    end
    filler_lanes_q <= ({LANES{read_past_low_q}} | ({LANES{read_at_low_q}} & lanes_from(low_lane_q[3:0])))
                      & ~({LANES{read_past_high_q}} | ({LANES{read_at_high_q}} & lanes_from(high_lane_q[3:0])));
    zero_lanes_q <= {LANES{read_last_q && end_lane_q[3:0] != 4'd0}} & lanes_from(end_lane_q[3:0]);
    data_first_q <= read_first_q;
    data_last_q <= read_last_q;
  end

  // Read data, filler and tail
  assign data_valid = |data_bank_q || data_odd_q;

  always_comb begin
    bank_word = '0;
    for (int k = 0; k < BANKS; k++) begin
      bank_word = bank_word | ({256{data_bank_q[k]}} & bank_rdata[k]);
    end
    selected = data_odd_q ? high_q : bank_word[127:0];
    for (int j = 0; j < LANES; j++) begin
      fixed[8*j +: 8] = zero_lanes_q[j] ? 8'h00 : filler_lanes_q[j] ? 8'h7f : selected[8*j +: 8];
    end
  end

  // High half of a bank word, for the odd word after it
  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (|data_bank_q),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_q <= bank_word[255:128];
  end

  // Buffer
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [129:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (data_valid && write_ptr_q == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {data_last_q, data_first_q, fixed};
    end

    assign entry[i] = entry_q;
  end

  // A word leaves the buffer whenever the skid register is empty
  assign pop = fill_q != '0 && !skid_valid_q;
  assign fill_hold = fill_q + 3'(data_valid);

  always_ff @(posedge clk) begin
    if (clear) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      fill_q <= '0;
    end
    else begin
      if (data_valid) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      fill_q <= pop ? fill_hold - 3'd1 : fill_hold;
    end
  end

  // Output stage: the output register takes the skid register's word first, then the buffer's
  assign advance = !out_valid_q || llr_out_ready;
  assign load_out = advance && (skid_valid_q || pop);
  assign next_word = skid_valid_q ? skid_q : entry[read_ptr_q];

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= entry[read_ptr_q];
  end

  // The output register runs through a reset as well, so that its flags are known
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out || clear),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= next_word[127:0];
    if (clear) begin
      out_first_q <= 1'b0;
      out_last_q <= 1'b0;
    end
    else begin
      out_first_q <= next_word[128];
      out_last_q <= next_word[129];
    end
  end

  // The reset pin clears the valid register directly, so that a word on offer is withdrawn from
  // the cycle after the pin is sampled low. The pin has a copy of its own, placed beside it, which synthesis must
  // not merge with the register that our logic reads.
  assign out_valid_next = (rst_next || clear) ? 1'b0 : advance ? (skid_valid_q || pop) : out_valid_q;

  (* keep *) logic out_valid_pin_q;

  always_ff @(posedge clk) begin
    out_valid_q <= out_valid_next;
    out_valid_pin_q <= out_valid_next;

    if (clear) begin
      skid_valid_q <= 1'b0;
    end
    else begin
      skid_valid_q <= !advance && (skid_valid_q || pop);
    end
  end

  assign drain_busy = busy_q;
  assign llr_out_valid = out_valid_pin_q;
  assign llr_out_data = out_data_q;
  assign llr_out_first = out_first_q;
  assign llr_out_last = out_last_q;
  assign llr_out_tag = tag_q;

  // Four credits never overfill the buffer.
  buffer_room : assert property (@(posedge clk) disable iff (rst) data_valid |-> fill_q < 3'(DEPTH) || pop);

endmodule
