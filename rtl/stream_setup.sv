// Per-codeblock stream setup
//
// From one descriptor we work out E/Qm, Ncb' and, for each of the eight row
// streams, the decoder index of its first LLR and the run that holds it. E/6 is
// a restoring division by 3 of E/2, then (E/Qm) mod Ncb' is a restoring
// division by Ncb', one quotient bit a cycle. The starts follow by repeated
// modular addition of non-filler indices, one stream a cycle, for at most 44
// cycles from start to done.
module stream_setup
  import drm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cb_desc_t    desc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        busy,
  output logic        done,
  output logic [15:0] llrs_per_stream,
  output logic [13:0] ncb_eff,
  output logic        repetition,
  output logic [13:0] start_index [8],
  output logic [7:0]  start_run
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    LOCATE,
    DIVIDE_THREE,
    REDUCE,
    FIRST,
    WALK
  } state_t;

  state_t state;
  logic [3:0] step;
  logic capture_clk;
  logic run_clk;

  // Descriptor fields held for the run
  logic [16:0] e;
  logic [3:0] qm;
  logic [13:0] k0;
  logic [13:0] ncb;
  logic [13:0] filler_start;
  logic [13:0] filler_len;
  logic [9:0] zc2;
  logic [13:0] span_end;
  logic [13:0] skip_offset;

  // Division registers
  logic [15:0] dividend;
  logic [1:0] remainder_three;
  logic [13:0] remainder;
  logic [2:0] trial_three;
  logic [14:0] trial;
  logic [14:0] trial_diff;

  // Start walk registers
  logic [13:0] first_index;
  logic [13:0] gap;
  logic [13:0] current;
  logic [14:0] current_minus_gap;
  logic [13:0] current_plus_step;

  // Start of one stream, placed a cycle after the walk reaches it
  logic place;
  logic [2:0] place_stream;
  logic [13:0] place_index;
  logic place_past_filler;

  assign busy = (state != IDLE);

  // Division steps
  assign trial_three = {remainder_three, dividend[15]};
  assign trial = {remainder, dividend[15]};
  assign trial_diff = trial - {1'b0, ncb_eff};

  // Next start index
  assign current_minus_gap = {1'b0, current} - {1'b0, gap};
  assign current_plus_step = current + remainder;

  // Sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step <= '0;
      done <= 1'b0;
    end
    else begin
      done <= 1'b0;
      if (state != IDLE) begin
        step <= step + 4'd1;
      end
      if (start) begin
        state <= PREPARE;
      end
      else begin
        case (state)
          PREPARE: begin
            state <= LOCATE;
          end
          LOCATE: begin
            step <= '0;
            if (qm == 4'd6) begin
              state <= DIVIDE_THREE;
            end
            else begin
              state <= REDUCE;
            end
          end
          DIVIDE_THREE: begin
            if (step == 4'd15) begin
              state <= REDUCE;
            end
          end
          REDUCE: begin
            if (step == 4'd15) begin
              state <= FIRST;
            end
          end
          FIRST: begin
            step <= '0;
            state <= WALK;
          end
          WALK: begin
            if (step == 4'd7) begin
              state <= IDLE;
              done <= 1'b1;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Descriptor capture
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    e <= desc.e;
    qm <= desc.qm;
    k0 <= desc.k0;
    ncb <= desc.ncb;
    filler_start <= desc.filler_start;
    filler_len <= desc.filler_len;
    zc2 <= {desc.zc, 1'b0};
  end

  // Datapath, placed starts and results, clocked in a run, in the cycle after it and in reset
  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (rst || busy || place),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // Datapath
  always_ff @(posedge run_clk) begin
    case (state)
      PREPARE: begin
        span_end <= filler_start + filler_len;
        skip_offset <= filler_len + {4'd0, zc2};
        first_index <= k0 - filler_len;
        remainder_three <= '0;
        remainder <= '0;
        case (qm)
          4'd2: dividend <= e[16:1];
          4'd4: dividend <= {1'b0, e[16:2]};
          4'd8: dividend <= {2'b0, e[16:3]};
          default: dividend <= e[16:1];
        endcase
      end

      // The index past the span was taken in PREPARE, so that only the compares are left here
      LOCATE: begin
        if (k0 < filler_start) begin
          first_index <= k0;
        end
        else if (k0 >= span_end) begin
          first_index <= first_index;
        end
        else if (span_end == ncb) begin
          first_index <= '0;
        end
        else begin
          first_index <= filler_start;
        end
      end

      DIVIDE_THREE: begin
        if (trial_three >= 3'd3) begin
          remainder_three <= trial_three[1:0] - 2'd3;
          dividend <= {dividend[14:0], 1'b1};
        end
        else begin
          remainder_three <= trial_three[1:0];
          dividend <= {dividend[14:0], 1'b0};
        end
      end

      REDUCE: begin
        dividend <= {dividend[14:0], 1'b0};
        if (!trial_diff[14]) begin
          remainder <= trial_diff[13:0];
        end
        else begin
          remainder <= trial[13:0];
        end
      end

      FIRST: begin
        gap <= ncb_eff - remainder;
        current <= first_index;
      end

      WALK: begin
        if (!current_minus_gap[14]) begin
          current <= current_minus_gap[13:0];
        end
        else begin
          current <= current_plus_step;
        end
      end

      default: begin
      end
    endcase
  end

  // Decoder index and run of each start. The compare with the filler start
  // and the add of the offset take a cycle each, so the last start is placed
  // with done, at least four cycles before the address generators load it.
  always_ff @(posedge clk) begin
    if (rst) begin
      place <= 1'b0;
    end
    else begin
      place <= (state == WALK);
    end
  end

  always_ff @(posedge run_clk) begin
    if (state == WALK) begin
      place_stream <= step[2:0];
      place_index <= current;
      place_past_filler <= (current >= filler_start);
    end
  end

  // Results
  always_ff @(posedge run_clk) begin
    if (rst) begin
      llrs_per_stream <= '0;
      ncb_eff <= '0;
      repetition <= 1'b0;
      for (int i = 0; i < 8; i++) begin
        start_index[i] <= '0;
      end
      start_run <= '0;
    end
    else begin
      if (state == PREPARE) begin
        ncb_eff <= ncb - filler_len;
      end
      if (state == LOCATE) begin
        repetition <= (e > {3'b0, ncb_eff});
      end
      if (state == REDUCE && step == 4'd0) begin
        llrs_per_stream <= dividend;
      end
      if (place) begin
        start_index[place_stream] <= place_index + (place_past_filler ? skip_offset : {4'd0, zc2});
        start_run[place_stream] <= place_past_filler || (filler_len == 14'd0);
      end
    end
  end

endmodule
