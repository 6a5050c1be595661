// Throughput floor on listed codeblocks: the design's own bench runs its sweep (+test=sweep +sweep=LIST), and each
// codeblock's rate over the bench's measured window (16 x beats accepted / cycles from the first beat accepted after
// the descriptor's push to the last) must reach +rate_floor=R, 16 without repetition and 6 under repetition. A
// codeblock below the floor is an error, so that a change which slows the engine fails this bench.
module pusch_drm_rate_tb;

  pusch_drm_tb bench ();

  real floor;
  int  measured;
  int  below;

  initial begin
    floor = 16.0;
    measured = 0;
    below = 0;
    if (!$value$plusargs("rate_floor=%f", floor)) begin
      $display("BENCH FAIL rate bench: no +rate_floor");
      $error("no +rate_floor");
    end
  end

  // The bench clears window_armed once the codeblock's last beat is accepted
  always @(negedge bench.window_armed) begin
    real rate;
    rate = 16.0 * real'(bench.window_beats) / real'(bench.window_last - bench.window_first + 1);
    measured++;
    if (rate < floor - 0.0005) begin
      below++;
      $display("BENCH FAIL rate bench: codeblock %0d of the list at %0.3f LLRs a cycle, below %0.2f", measured, rate,
               floor);
      $error("rate below the floor");
    end
  end

  // A list that measured nothing fails as well; nothing is printed otherwise, since the bench's BENCH PASS must stay
  // its last line
  final begin
    if (measured == 0) $error("rate bench: no codeblock measured");
  end

endmodule
