// Input register slice and 128-beat FIFO of the LLR input
//
// Every LLR pin is registered in the slice each cycle, and a beat that was transferred is written into two
// 128x64 two-port macros the next cycle, then read back into a three-entry output queue whose head is the beat_*
// register. A read is issued only while the output queue and the read in flight leave room, so the macros never
// depend on beat_ready. llr_in_ready is a register whose next state is chosen by llr_in_valid between two
// states worked out from registers, one for a beat taken in this cycle and one for none.
module llr_in_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold_next,

  input  logic         llr_in_valid,
  output logic         llr_in_ready,
  input  logic [127:0] llr_in_data,
  input  logic         llr_in_first,
  input  logic [7:0]   llr_in_tag,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic         beat_first,
  output logic [7:0]   beat_tag
);

  localparam int DEPTH = 128;

  // Register slice
  logic slice_valid;
  logic slice_ready;
  logic [127:0] slice_data;
  logic slice_first;
  logic [7:0] slice_tag;
  logic ready_q;
  logic ready_taken;
  logic ready_idle;
  logic accept;
  logic keep;
  logic discard;

  // Storage
  logic [6:0] write_ptr;
  logic [6:0] read_ptr;
  logic [7:0] stored;
  logic [7:0] stored_next;
  logic first_mem [DEPTH];
  logic [7:0] tag_mem [DEPTH];
  logic [DEPTH/8-1:0] store_clk;

  // Read pipeline
  logic issue;
  logic in_flight;
  logic [127:0] read_data;
  logic read_first;
  logic [7:0] read_tag;

  // Output queue, entry 0 drives beat_*
  logic [1:0] queued;
  logic [1:0] queued_next;
  logic pop;
  logic [2:0] queue_shift;
  logic [2:0] queue_load;
  logic [2:1] queue_clk;
  logic [127:0] queue_head;
  logic [127:0] queue_second;
  logic [127:0] queue_third;
  logic queue_first [3];
  logic [7:0] queue_tag [3];

  // Register slice, taken every cycle with the ready that the beat saw
  always_ff @(posedge clk) begin
    slice_valid <= llr_in_valid;
    slice_data <= llr_in_data;
    slice_first <= llr_in_first;
    slice_tag <= llr_in_tag;
    slice_ready <= ready_q;
  end

  assign accept = slice_valid & slice_ready;
  assign keep = accept & (slice_first | ~discard);

  // Ready for the next cycle. A beat taken now sits in the slice next cycle and counts as stored.
  // Both outcomes are worked out from registers, so llr_in_valid only drives the last multiplexer.
  assign stored_next = stored + {7'd0, keep} - {7'd0, issue};
  assign ready_idle = (stored_next < 8'd128);
  assign ready_taken = ready_q ? (stored_next < 8'd127) : ready_idle;

  always_ff @(posedge clk) begin
    ready_q <= !hold_next && (llr_in_valid ? ready_taken : ready_idle);
  end

  assign llr_in_ready = ready_q;

  // Discard after a core reset until a first beat
  always_ff @(posedge clk) begin
    if (rst) begin
      discard <= 1'b1;
    end
    else if (accept && slice_first) begin
      discard <= 1'b0;
    end
  end

  // Write side
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
    end
    else if (keep) begin
      write_ptr <= write_ptr + 7'd1;
    end
  end

  // First flags and tags, one clock gate for each eight entries. Each entry is a register of its own, since an
  // array written on sixteen clocks is read as a memory by some tools.
  for (genvar group = 0; group < DEPTH / 8; group++) begin : g_store
    clock_gate u_store_gate (
      .clk         (clk),
      .enable      (keep && write_ptr[6:3] == 4'(group)),
      .test_enable (scan_en),
      .gated_clk   (store_clk[group])
    );
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic first;
    logic [7:0] tag;

    always_ff @(posedge store_clk[entry / 8]) begin
      if (keep && write_ptr == 7'(entry)) begin
        first <= slice_first;
        tag <= slice_tag;
      end
    end

    assign first_mem[entry] = first;
    assign tag_mem[entry] = tag;
  end

  // Beats in the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
    end
    else begin
      stored <= stored_next;
    end
  end

  // Read side
  assign issue = (stored != 8'd0) && ({1'b0, queued} + {1'b0, in_flight} < 3'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      in_flight <= 1'b0;
    end
    else begin
      in_flight <= issue;
      if (issue) begin
        read_ptr <= read_ptr + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_first <= first_mem[read_ptr];
      read_tag <= tag_mem[read_ptr];
    end
  end

  sram_2p_128x64 u_ram_low (
    .clk   (clk),
    .wen   (keep),
    .waddr (write_ptr),
    .wdata (slice_data[63:0]),
    .ren   (issue),
    .raddr (read_ptr),
    .rdata (read_data[63:0])
  );

  sram_2p_128x64 u_ram_high (
    .clk   (clk),
    .wen   (keep),
    .waddr (write_ptr),
    .wdata (slice_data[127:64]),
    .ren   (issue),
    .raddr (read_ptr),
    .rdata (read_data[127:64])
  );

  // Output queue
  assign pop = beat_valid & beat_ready;

  // Entry i takes the one behind it at a pop, or the read data that lands behind the last full entry
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      queue_shift[i] = pop && i < 2 && queued > 2'(i + 1);
      queue_load[i] = in_flight && (queued - {1'b0, pop}) == 2'(i);
    end
  end

  assign queued_next = queued - {1'b0, pop} + {1'b0, in_flight};

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= '0;
      beat_valid <= 1'b0;
    end
    else begin
      queued <= queued_next;
      beat_valid <= (queued_next != 2'd0);
    end
  end

  // Flags are cleared at reset so that no unknown reaches the binding logic
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        queue_first[i] <= 1'b0;
        queue_tag[i] <= '0;
      end
    end
    else begin
      for (int i = 0; i < 3; i++) begin
        if (queue_shift[i]) begin
          queue_first[i] <= queue_first[i + 1];
          queue_tag[i] <= queue_tag[i + 1];
        end
        else if (queue_load[i]) begin
          queue_first[i] <= read_first;
          queue_tag[i] <= read_tag;
        end
      end
    end
  end

  // Queue data. The head entry changes with nearly every beat and stays on the plain clock, while the second and
  // third fill only when beats back up behind the head.
  always_ff @(posedge clk) begin
    if (queue_shift[0]) begin
      queue_head <= queue_second;
    end
    else if (queue_load[0]) begin
      queue_head <= read_data;
    end
  end

  for (genvar i = 1; i < 3; i++) begin : g_queue
    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_shift[i] || queue_load[i]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[i])
    );
  end

  always_ff @(posedge queue_clk[1]) begin
    queue_second <= queue_shift[1] ? queue_third : read_data;
  end

  always_ff @(posedge queue_clk[2]) begin
    queue_third <= read_data;
  end

  assign beat_data = queue_head;
  assign beat_first = queue_first[0];
  assign beat_tag = queue_tag[0];

endmodule
