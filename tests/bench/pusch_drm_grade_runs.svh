// Runs of the grade testbench, included in its class of steps

  static int next_tag;

  static function int take_tag();
    int tag = next_tag;
    next_tag = (next_tag + 1) & 255;
    return tag;
  endfunction

  // Beats accepted from an empty FIFO until llr_in_ready stays low for 300 cycles
  static task fill_fifo(string what, output int count, output int first_cycle);
    int start_count = beats_accepted;
    int idle = 0;
    first_cycle = 0;
    while (core_pin_low || core_reset_left > 0 || (core_edge_e > 0 && core_cycle < core_edge_e + READY_CYCLE - 1)) begin
      @(posedge core_clk);
      #0.05;
    end
    while (idle < 300) begin
      @(posedge core_clk);
      #0.05;
      if (beats_accepted > start_count && first_cycle == 0) first_cycle = last_accept_cycle;
      if (last_accept_cycle == core_cycle) idle = 0;
      else idle++;
      if (beats_accepted - start_count > FIFO_BEATS && idle == 0) begin
        fail($sformatf("%s: llr_in_ready still high after %0d beats with no descriptor", what, FIFO_BEATS));
      end
      if (idle > 0 && beats_accepted - start_count >= FIFO_BEATS && llr_in_ready !== 1'b0) begin
        fail($sformatf("%s: llr_in_ready high again with the FIFO full", what));
      end
    end
    count = beats_accepted - start_count;
    $display("%s: %0d beats accepted before llr_in_ready fell", what, count);
    if (count != FIFO_BEATS) fail($sformatf("%s: %0d beats accepted before llr_in_ready fell, expected %0d", what,
                                            count, FIFO_BEATS));
  endtask

  // Exact port figures
  static task run_figures();
    desc_t d;
    int count;
    int first_cycle;
    int latency;
    beat_t last;

    // FIFO figure with llr_in_valid high in every cycle: a first beat waits with no descriptor queued
    d = make_desc(take_tag(), 2, 640, 37, 700, 0, 0, 2);
    queue_beats(d);
    last = in_queue.pop_back();
    fill_fifo("valid in every cycle", count, first_cycle);

    // Latency: the last beat held back, then the last word within W + 64 cycles
    push_expect(d, 1);
    while (in_queue.size() > 0 || in_offered) @(posedge core_clk);
    wait_core(LAST_BEAT_HOLD);
    in_queue.push_back(last);
    while (in_queue.size() > 0 || in_offered) @(posedge core_clk);
    while (expected.size() > 0) @(posedge core_clk);
    latency = last_word_cycle - last_accept_cycle;
    $display("last word %0d cycles after the last beat, W = %0d", latency, words_of(d));
    if (latency > words_of(d) + LAST_WORD_SLACK) begin
      fail($sformatf("last word %0d cycles after the last beat, bound W + %0d = %0d", latency, LAST_WORD_SLACK,
                     words_of(d) + LAST_WORD_SLACK));
    end
    check_quiet("latency");

    // Beats offered through a core reset and its sweep: the first is taken in the cycle that the interface
    // names, and the FIFO figure holds again
    d = make_desc(take_tag(), 4, 1200, 5, 1300, 100, 40, 9);
    in_hold = 1;
    queue_beats(d);
    core_reset_start();
    while (!core_pin_low) @(posedge core_clk);
    in_hold = 0;
    fill_fifo("after a core reset", count, first_cycle);
    if (first_cycle != core_edge_e + READY_CYCLE) begin
      fail($sformatf("first beat after a core reset taken in cycle %0d after edge E, expected %0d",
                     first_cycle - core_edge_e, READY_CYCLE));
    end
    push_expect(d, 1);
    out_ready_pct = 50;
    check_quiet("codeblock through a full FIFO, llr_out_ready at random");

    // FIFO figure with llr_in_valid at random, after another core reset with no beat offered
    core_reset_start();
    wait_resets_over();
    d = make_desc(take_tag(), 8, 2400, 0, 2500, 0, 0, 40);
    in_gap_pct = 60;
    queue_beats(d);
    fill_fifo("valid at random", count, first_cycle);
    push_expect(d, 1);
    out_ready_pct = 30;
    check_quiet("llr_out_ready at random");
    in_gap_pct = 0;
    out_ready_pct = 100;
    prove_working("figures");
  endtask

  // Traffic: codeblocks of fresh tags, the descriptor pushed before or after the beats, each push
  // repeated until answered OKAY
  static task produce(int count);
    if (trace) $display("%0t producing %0d codeblocks", $realtime, count);
    for (int i = 0; i < count; i++) begin
      desc_t d = random_desc(take_tag(), chance(30));
      bit error;
      bit beats_first = chance(30);
      while (queue.size() >= 3) @(posedge fab_clk);
      in_gap_pct = chance(50) ? 0 : random_range(0, 60);
      out_ready_pct = chance(50) ? 100 : random_range(20, 100);
      if (chance(20)) begin
        logic [6:0] enable = 7'(random32());
        write(IRQ_ENABLE, {25'h0, enable});
      end
      if (chance(15)) write(EVENTS, 32'(random32() & 32'h5f));
      if (beats_first) queue_beats(d);
      forever begin
        push(d, error);
        if (!error) break;
        wait_resets_over();
        wait_fab(2 * READY_SEEN_FAB_CYCLES);
      end
      if (!beats_first) queue_beats(d);
    end
    if (trace) $display("%0t produced", $realtime);
  endtask

  // Resets at their minimum length at a random moment of random traffic, alone or overlapping in either order
  static task reset_episode(bit core, bit fab, string what);
    int codeblocks = random_range(2, 7);
    realtime offset = random_range(-150, 150) * 0.25;
    int delay = random_range(20, 1500);
    fork
      produce(codeblocks);
      begin
        wait_core(delay);
        if (core && fab) begin
          if (offset < 0) begin
            core_reset_start();
            #(-offset);
            fab_reset_start();
          end else begin
            fab_reset_start();
            #(offset);
            core_reset_start();
          end
          $display("%s: both resets, the core's %0.2f ns after the fabric's", what, offset);
        end else if (core) begin
          core_reset_start();
        end else begin
          fab_reset_start();
        end
        wait_resets_over();
      end
    join
    prove_working(what);
    out_ready_pct = 100;
    in_gap_pct = 0;
  endtask

  static task run_resets(bit core, bit fab);
    for (int i = 0; i < 12; i++) reset_episode(core, fab, $sformatf("episode %0d", i));
  endtask

  // Random start state, then a reset of a random kind
  static task run_random();
    for (int i = 0; i < 10; i++) begin
      int kind = random_range(0, 2);
      if (chance(50)) write(IRQ_ENABLE, 32'(random32() & 32'h7f));
      post_stage(random_desc(random_range(0, 255), chance(50)));
      reset_episode(kind != 1, kind != 0, $sformatf("episode %0d, kind %0d", i, kind));
    end
  endtask

  // Time of fabric edge n (edges counted from 1)
  static function realtime fab_edge_time(int n);
    return fab_first_edge + (n - 1) * FAB_PERIOD_NS;
  endfunction

  // A push crossing from fab_clk to core_clk, with each reset started in every cycle of it
  static task run_push_cross();
    int core_span = int'($ceil((8 * FAB_PERIOD_NS) / period_ns)) + 6;
    for (int kind = 0; kind < 2; kind++) begin
      int last = kind == 0 ? core_span : 8;
      for (int offset = 0; offset <= last; offset++) begin
        desc_t d = make_desc(take_tag(), 8, 256, 3, 128, 0, 0, 2);
        desc_t again = d;
        int push_id;
        int address_edge;
        result_t r;
        logic [31:0] value;
        again.zc = 40;
        queue_beats(d);
        while (in_queue.size() > 0 || in_offered) @(posedge core_clk);
        post_stage(d);
        wait_fab(16);
        @(negedge fab_clk);
        address_edge = fab_cycle + 4;
        push_id = post(1, PUSH, 32'h1, address_edge);
        if (kind == 0) core_reset_time = fab_edge_time(address_edge - 2) + (offset - 1) * period_ns;
        else fab_reset_cycle = address_edge - 3 + offset;
        wait_result(push_id, r);
        wait_resets_over();
        if (r.address_cycle != address_edge) fail($sformatf("bench: push addressed at %0d, planned %0d",
                                                            r.address_cycle, address_edge));
        if (kind == 0) begin
          // Lost with the queue or refused, and never bound: the same tag binds to the new descriptor
          push_expect(again, 1);
          queue_beats(again);
          check_quiet($sformatf("push with a core reset at offset %0d", offset));
        end else begin
          bit done_first = r.done_cycle <= fab_edge_r;
          if (done_first == r.error) begin
            fail($sformatf("push completed at %0d, fabric reset edge R %0d: answered %s", r.done_cycle, fab_edge_r,
                           r.error ? "ERROR" : "OKAY"));
          end
          if (!done_first && r.done_cycle <= fab_edge_e) fail("push held by a fabric reset completed before edge E");
          if (r.error) push_expect(d, 1);
          check_quiet($sformatf("push with a fabric reset at offset %0d", offset));
        end
        read(EVENTS, value);
        if (value[FLUSHED] !== (kind == 0)) fail($sformatf("EVENTS %h after the push's reset", value));
        clear_events();
      end
    end
    prove_working("push crossing");
  endtask

  // CB_DONE crossing from core_clk to fab_clk, with each reset started in every cycle of it
  static task run_event_done();
    int core_span = int'($ceil((DONE_FAB_CYCLES * FAB_PERIOD_NS) / period_ns)) + 4;
    for (int kind = 0; kind < 2; kind++) begin
      int low = kind == 0 ? 0 : -2;
      int high = kind == 0 ? core_span : DONE_FAB_CYCLES + 3;
      for (int offset = low; offset <= high; offset++) begin
        desc_t d = make_desc(take_tag(), 8, 256, 3, 128, 0, 0, 2);
        int last_edge;
        realtime last_time;
        logic [31:0] events;
        logic [31:0] count;
        check_quiet("before the crossing");
        clear_events();
        out_ready_hold = 1;
        llr_out_ready = 0;
        push_expect(d, 1);
        queue_beats(d);
        while (!llr_out_valid || in_queue.size() > 0) @(posedge core_clk);
        wait_core(64);
        @(negedge core_clk);
        llr_out_ready = 1;
        last_edge = core_cycle + words_of(d);
        last_time = $realtime + (words_of(d) - 0.5) * period_ns;
        if (kind == 0) core_reset_cycle = last_edge + offset;
        else fab_reset_time = last_time + (offset - 1) * FAB_PERIOD_NS;
        while (expected.size() > 0 && !core_pin_low) @(posedge core_clk);
        if (last_word_cycle != last_edge) fail($sformatf("last word taken in cycle %0d, expected %0d with no gap",
                                                         last_word_cycle, last_edge));
        out_ready_hold = 0;
        wait_resets_over();
        wait_fab(3 * DONE_FAB_CYCLES);
        read(EVENTS, events);
        read(CB_COUNT, count);
        if (kind == 0) begin
          if (count !== 0) fail($sformatf("CB_COUNT %0d after a core reset", count));
          if ((core_r_time - last_word_time) > EVENT_LOSS_NS && events[CB_DONE] !== 1'b1) begin
            fail($sformatf("CB_DONE lost, last word %0.2f ns start_count edge R", core_r_time - last_word_time));
          end
        end else begin
          if (fab_r_time - last_word_time > (DONE_FAB_CYCLES + 1) * FAB_PERIOD_NS &&
              (count !== 0 || events[CB_DONE] !== 1'b0)) begin
            fail($sformatf("CB_DONE %b CB_COUNT %0d after a fabric reset %0.2f ns after the last word",
                           events[CB_DONE], count, fab_r_time - last_word_time));
          end
          if (count > 1) fail($sformatf("CB_COUNT %0d after a fabric reset, one codeblock at most", count));
          cb_count_low = int'(count);
          cb_count_high = int'(count);
        end
        events_unknown[CB_DONE] = 1'b1;
        prove_working($sformatf("CB_DONE with a %s reset at offset %0d", kind == 0 ? "core" : "fabric", offset));
      end
    end
  endtask

  // CB_DROPPED crossing from core_clk to fab_clk, each reset started in every cycle after the causing beat
  static task run_event_tag();
    int far_core = 128 + int'($ceil((DONE_FAB_CYCLES * FAB_PERIOD_NS + EVENT_LOSS_NS) / period_ns)) + 4;
    int far_fab = int'($ceil(128 * period_ns / FAB_PERIOD_NS)) + DONE_FAB_CYCLES + 2;
    for (int kind = 0; kind < 2; kind++) begin
      int offsets[$];
      for (int i = 0; i <= (kind == 0 ? 40 : 16); i++) offsets.push_back(i);
      offsets.push_back(kind == 0 ? far_core : far_fab);
      foreach (offsets[i]) begin
        int offset = offsets[i];
        int dropped = take_tag();
        desc_t d = make_desc(take_tag(), 8, 256, 3, 128, 0, 0, 2);
        desc_t stale = d;
        logic [7:0] previous;
        int accept_edge;
        realtime accept_time;
        logic [31:0] events;
        logic [31:0] tags;
        bit far = offset == offsets[offsets.size() - 1];
        check_quiet("before the crossing");
        previous = error_cb_tag;
        clear_events();
        push_expect(d, 1);
        stale.tag = dropped;
        in_hold = 1;
        queue_beats(stale, 1);
        @(posedge core_clk);
        #0.05;
        in_hold = 0;
        accept_edge = core_cycle + 1;
        accept_time = $realtime + period_ns;
        if (kind == 0) core_reset_cycle = accept_edge + offset;
        else fab_reset_time = accept_time + (offset - 1) * FAB_PERIOD_NS;
        while (in_queue.size() > 0 || in_offered) @(posedge core_clk);
        if (last_accept_cycle != accept_edge) fail("bench: causing beat not taken as planned");
        wait_resets_over();
        wait_fab(3 * DONE_FAB_CYCLES);
        read(EVENTS, events);
        read(ERROR_TAG, tags);
        if (kind == 0) begin
          if (events[CB_DROPPED] === 1'b1 && tags[7:0] !== 8'(dropped)) begin
            fail($sformatf("CB_DROPPED with ERROR_TAG %h, codeblock tag %h", tags, dropped));
          end
          if (events[CB_DROPPED] === 1'b0 && tags[7:0] !== previous) begin
            fail($sformatf("no CB_DROPPED and ERROR_TAG %h changed from %h", tags, previous));
          end
          if (far && (events[CB_DROPPED] !== 1'b1 || tags[7:0] !== 8'(dropped))) begin
            fail($sformatf("CB_DROPPED lost by a core reset %0d cycles after the beat: EVENTS %h ERROR_TAG %h",
                           offset, events, tags));
          end
        end else begin
          bit set = events[CB_DROPPED] === 1'b1;
          if (set ? tags[7:0] !== 8'(dropped) : tags[7:0] !== 0) begin
            fail($sformatf("after a fabric reset EVENTS %h with ERROR_TAG %h", events, tags));
          end
          if (far && set) fail($sformatf("CB_DROPPED kept by a fabric reset %0d cycles after it", offset));
        end
        events_unknown[CB_DROPPED] = 1'b1;
        error_cb_unknown = 1;
        prove_working($sformatf("CB_DROPPED with a %s reset at offset %0d", kind == 0 ? "core" : "fabric", offset));
      end
    end
  endtask
