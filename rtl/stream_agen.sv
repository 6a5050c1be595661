// Decoder indices of one row stream
//
// The stream walks the non-filler positions of the circular buffer two at a time. The buffer is seen as at most
// two runs of contiguous positions, run 0 below the filler span and run 1 above it, and we keep the index of the
// next LLR, its run, and whether the run ends after one or two more positions, found by comparing the index with
// the run's last index. Where a run ends inside a beat, the next state comes from per-run constants that cb_ctrl
// prepares before the codeblock starts, so a step is one incrementer, two compares and a mux. Both a filler skip
// and a wrap are jumps between runs. A jump closes the stream's word unless it lands in the same bank word, which
// only a filler skip of under 31 positions can do, and then the word stays open with a gap in its lanes.
module stream_agen (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Codeblock start
  input  logic        load_position,
  input  logic        load_offset,
  input  logic        load_flags,
  input  logic [13:0] start_index,
  input  logic        start_run,

  // Last index of each run and the three before it
  input  logic [13:0] last_index [2],
  input  logic [13:0] last_less_one [2],
  input  logic [13:0] last_less_two [2],
  input  logic [13:0] last_less_three [2],

  // Run end after the second LLR, per run
  input  logic [13:0] end2_index [2],
  input  logic [1:0]  end2_run,
  input  logic [1:0]  end2_left_one,
  input  logic [1:0]  end2_left_two,
  input  logic [1:0]  end2_same,

  // Run end after the first LLR, per run
  input  logic [13:0] end1_index [2],
  input  logic [1:0]  end1_run,
  input  logic [1:0]  end1_left_one,
  input  logic [1:0]  end1_left_two,
  input  logic [1:0]  end1_same,
  input  logic [1:0]  end1_second_close,

  // Runs whose jump lands in the bank word of their last position
  input  logic [1:0]  end_joined,

  // Beat taken
  input  logic        step,

  // Plan of the next beat
  output logic [8:0]  first_word,
  output logic [4:0]  first_lane,
  output logic [8:0]  second_word,
  output logic [4:0]  second_lane,
  output logic        same_word,
  output logic        second_close,
  output logic        same_word_next,
  output logic        same_word_after,
  output logic        gap
);

  logic [13:0] index;
  logic        run;
  logic        left_one;
  logic        left_two;
  logic        same;
  logic        gap_first;
  logic        joined;

  logic [13:0] index_next;
  logic        run_next;
  logic        left_one_next;
  logic        left_two_next;
  logic        same_next;
  logic        gap_first_next;
  logic        at_last;
  logic        at_less_one;
  logic        at_less_two;
  logic        near_end;
  logic        at_less_three;
  logic [13:0] second_index;
  logic        loading;
  logic        update;
  logic        gated_clk;

  // Jump out of the current run into the same bank word
  assign joined = end_joined[run];

  // Distance to the end of the run
  assign at_last = (index == last_index[run]);
  assign at_less_one = (index == last_less_one[run]);
  assign at_less_three = (index == last_less_three[run]);

  // Three positions before the run end, compared ahead with the next state and kept in a flop, because it reaches
  // the arbiter through the slot forecast in the same cycle
  assign at_less_two = near_end;

  // Next index
  assign loading = load_position || load_offset || load_flags;

  always_comb begin
    if (load_offset) begin
      index_next = start_index;
    end
    else if (loading) begin
      index_next = index;
    end
    else if (left_one) begin
      index_next = end1_index[run];
    end
    else if (left_two) begin
      index_next = end2_index[run];
    end
    else begin
      index_next = index + 14'd2;
    end
  end

  // Next run and distance to the run end
  always_comb begin
    run_next = run;
    left_one_next = left_one;
    left_two_next = left_two;
    same_next = same;
    gap_first_next = 1'b0;
    if (load_position) begin
      run_next = start_run;
    end
    else if (load_flags) begin
      left_one_next = at_last;
      left_two_next = at_less_one;
      same_next = !at_last && (index[4:0] != 5'd31);
    end
    else if (loading) begin
      run_next = run;
    end
    else if (left_one) begin
      run_next = end1_run[run];
      left_one_next = end1_left_one[run];
      left_two_next = end1_left_two[run];
      same_next = end1_same[run];
    end
    else if (left_two) begin
      run_next = end2_run[run];
      left_one_next = end2_left_one[run];
      left_two_next = end2_left_two[run];
      same_next = end2_same[run];
      gap_first_next = joined;
    end
    else begin
      left_one_next = at_less_two;
      left_two_next = at_less_three;
      same_next = at_less_two ? joined : (index[4:0] != 5'd29);
    end
  end

  // State registers
  assign update = step || loading;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (update || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      index <= '0;
      run <= 1'b0;
      left_one <= 1'b0;
      left_two <= 1'b0;
      same <= 1'b0;
      gap_first <= 1'b0;
      near_end <= 1'b0;
    end
    else begin
      index <= index_next;
      run <= run_next;
      left_one <= left_one_next;
      left_two <= left_two_next;
      same <= same_next;
      gap_first <= gap_first_next;
      near_end <= (index_next == last_less_two[run_next]);
    end
  end

  // Plan of the next beat
  assign second_index = left_one ? end2_index[run] : (index + 14'd1);
  assign first_word = index[13:5];
  assign first_lane = index[4:0];
  assign second_word = second_index[13:5];
  assign second_lane = second_index[4:0];
  assign same_word = same;
  assign same_word_next = update ? same_next : same;
  // Same word in the beat after this one, if this one is taken; the load steps are left out, since no beat is taken
  // in them
  assign same_word_after = left_one ? end1_same[run]
                           : left_two ? end2_same[run]
                           : (at_less_two ? joined : (index[4:0] != 5'd29));
  assign second_close = left_one ? end1_second_close[run] : left_two ? !joined : (index[4:0] == 5'd30);

  // The beat's first LLR continues its word after a jump inside it, or its second LLR does. The jump constants
  // are loaded with the first beat's flags, so a first beat never joins.
  assign gap = gap_first || (left_one && same);

endmodule
