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

  // Phase sweeps of the crossings between the two views of one state

  static task set_phase(int phase_ps);
    fab_phase_ps = phase_ps;
    fab_phase_request = 1;
    wait (fab_phase_request == 0);
  endtask

  static task push_result(desc_t d, output result_t r);
    post_stage(d);
    wait_result(post(1, PUSH, 32'h1), r);
    if (r.error) fail($sformatf("push of %s answered ERROR", text(d)));
  endtask

  // Reads of one register in every fab_clk cycle, four posted ahead, until stop is set
  static task read_stream(logic [7:0] addr, ref bit stop, ref result_t reads[$]);
    int ids[$];
    repeat (4) ids.push_back(post(0, addr, '0));
    while (ids.size() > 0) begin
      result_t r;
      wait_result(ids.pop_front(), r);
      reads.push_back(r);
      if (!stop) ids.push_back(post(0, addr, '0));
    end
  endtask

  // Block idle again: every beat taken, every word seen and sts_busy low
  static task wait_idle(string what);
    int waited = 0;
    wait_drained(what);
    while (sts_busy !== 1'b0) begin
      @(posedge fab_clk);
      if (++waited > 64) fail({what, ": sts_busy high 64 fab_clk cycles after the last word"});
    end
    wait_fab(2);
  endtask

  // Wording of the misses
  static function string ordinal(int n);
    string suffix = "th";
    if (n % 100 < 11 || n % 100 > 13) begin
      if (n % 10 == 1) suffix = "st";
      else if (n % 10 == 2) suffix = "nd";
      else if (n % 10 == 3) suffix = "rd";
    end
    return $sformatf("%0d%s", n, suffix);
  endfunction

  static function string edges(int n);
    if (n == 1) return "1 fab_clk edge";
    return $sformatf("%0d fab_clk edges", n);
  endfunction

  // sts_busy as sampled from the next fab_clk edge on
  static function void busy_log_start();
    busy_changes.delete();
    busy_edge_times.delete();
    busy_log_on = 1;
  endfunction

  // Sampled value in cycle n of the log, which sts_busy held from edge n - 1 to edge n
  static function bit busy_seen(int cycle);
    bit value = busy_log_first;
    foreach (busy_changes[i]) begin
      if (busy_changes[i] <= cycle) value = !value;
    end
    return value;
  endfunction

  // The nth fab_clk edge after a time, 0 while the log does not reach it. An edge at the very time of a change
  // does not see it, so it is not counted.
  static function int fab_edge_after(realtime after, int n);
    foreach (busy_edge_times[i]) begin
      if (busy_edge_times[i] > after + 0.0001) begin
        n--;
        if (n == 0) return busy_log_from + i;
      end
    end
    return 0;
  endfunction

  // sts_busy low before edge rise, high from it through edge fall (or up to slack edges later) and low after
  // that; edges are counted from edge P of the push
  static function void check_busy_span(string what, int pushed, int rise, int fall, int slack, string rule);
    int rose = 0;
    int fell = 0;
    int last = busy_log_from + busy_edge_times.size() - 1;
    if (busy_seen(rise)) begin
      miss($sformatf("%s: sts_busy already high before edge P + %0d", what, rise - pushed));
      return;
    end
    for (int cycle = rise + 1; cycle <= last && rose == 0; cycle++) begin
      if (busy_seen(cycle)) rose = cycle - 1;
    end
    if (rose != rise) begin
      if (rose == 0) miss($sformatf("%s: sts_busy never rose after the push", what));
      else miss($sformatf("%s: sts_busy rose at edge P + %0d, expected P + %0d", what, rose - pushed, rise - pushed));
      return;
    end
    for (int cycle = rise + 2; cycle <= last && fell == 0; cycle++) begin
      if (!busy_seen(cycle)) fell = cycle - 1;
    end
    if (fell == 0) begin
      miss($sformatf("%s: sts_busy still high %s after %s", what, edges(last - fall), rule));
    end else if (fell < fall && busy_seen(fall)) begin
      miss($sformatf("%s: sts_busy low in the %s fab_clk cycle after the push answered OKAY", what,
                     ordinal(fell + 1 - pushed)));
    end else if (fell > fall + slack) begin
      miss($sformatf("%s: sts_busy fell %s after %s", what, edges(fell - fall), rule));
    end else if (fell < fall) begin
      miss($sformatf("%s: sts_busy fell %s before %s", what, edges(fall - fell), rule));
    end
  endfunction

  // Busy from the push to its fall: a codeblock on an idle block, its beats waiting in the FIFO (variant 0) or
  // sent a number of core cycles after the push (1), or bound after a dropped descriptor (2). In variant 3 the
  // first beat drops the only descriptor queued and waits, and the codeblock's own push follows busy's fall.
  static task busy_case(int phase, int variant, int delay, desc_t geometry);
    string names[4] = '{"beats before the push", "beats after the push", "bind after a dropped descriptor",
                        "dropped descriptor empties the queue"};
    string what = $sformatf("%s, phase %0d ps", names[variant], phase);
    desc_t stale = geometry;
    desc_t d = geometry;
    result_t r;
    result_t reads[$];
    bit stop;
    int pushed;
    int again;
    int fall;
    int level_fall;
    int drop_fall;
    int limit;
    bit level_high;
    string last_word_rule;

    if (variant != 0) what = $sformatf("%s, first beat sent %0d core cycles after the push", what, delay);
    wait_idle({what, ", before the push"});
    set_phase(phase);
    if (variant >= 2) stale.tag = take_tag();
    d.tag = take_tag();
    busy_watch_tag = d.tag;
    busy_last_word = 0;
    if (variant == 0) begin
      queue_beats(d);
      while (in_queue.size() > 0 || in_offered) @(posedge core_clk);
    end
    busy_log_start();
    push_result(variant >= 2 ? stale : d, r);
    pushed = r.done_cycle;
    again = 0;
    if (variant == 2) push_result(d, r);
    if (variant != 0) begin
      wait_core(delay);
      queue_beats(d);
    end

    stop = 0;
    fork
      read_stream(STATUS, stop, reads);
      begin
        if (variant == 3) begin
          limit = fab_cycle + 200;
          while ((!first_waiting() || sts_busy !== 1'b0) && fab_cycle < limit) @(posedge fab_clk);
          wait_fab(4);
          push_result(d, r);
          again = r.done_cycle;
        end
        limit = core_cycle + 100000;
        while (busy_last_word == 0 || core_cycle <= busy_last_word + BUSY_IDLE_CORE_EDGES) begin
          @(posedge core_clk);
          if (core_cycle > limit) fail($sformatf("%s: last word not seen", what));
        end
        fall = 0;
        while (fall == 0) begin
          @(posedge fab_clk);
          fall = fab_edge_after(busy_idle_time + busy_late_ps / 1000.0, BUSY_FALL_EDGES + BUSY_HOLD);
        end
        while (fab_cycle < fall + 2 || (sts_busy !== 1'b0 && fab_cycle < fall + 64)) @(posedge fab_clk);
        stop = 1;
      end
    join
    wait_fab(2);
    busy_log_on = 0;

    last_word_rule = $sformatf("the %s fab_clk edge after the %s core_clk edge that follows the last word",
                               ordinal(BUSY_FALL_EDGES + BUSY_HOLD), ordinal(BUSY_IDLE_CORE_EDGES));
    if (busy_late_ps > 0) last_word_rule = $sformatf("%s and its %0d ps crossing", last_word_rule, busy_late_ps);
    if (variant != 3) begin
      check_busy_span(what, pushed, pushed + BUSY_RISE_EDGES, fall, 0, last_word_rule);
    end else begin
      // The level's fall, from STATUS reads in consecutive cycles
      level_fall = 0;
      level_high = 0;
      foreach (reads[i]) begin
        if (level_fall == 0 && reads[i].done_cycle > pushed && reads[i].done_cycle < again) begin
          if (reads[i].rdata[3:0] != 0) begin
            level_high = 1;
          end else if (level_high) begin
            if (i == 0 || reads[i - 1].done_cycle != reads[i].done_cycle - 1) begin
              fail($sformatf("bench: %s, no STATUS read in the cycle before the level read 0", what));
            end
            level_fall = reads[i].done_cycle - 1;
          end
        end
      end
      if (level_fall == 0) begin
        miss($sformatf("%s: STATUS never showed the queue level fall to 0 before the second push", what));
      end else begin
        // The core's busy in the cycle of the drop can cross after the hold ends when its crossing is late
        drop_fall = level_fall + BUSY_AFTER_LEVEL_EDGES + BUSY_HOLD;
        check_busy_span(what, pushed, pushed + BUSY_RISE_EDGES, drop_fall, busy_late_ps > 0 ? 1 : 0,
                        $sformatf("the %s fab_clk edge after the one at which the queue level fell to 0",
                                  ordinal(BUSY_AFTER_LEVEL_EDGES + BUSY_HOLD)));
        check_busy_span({what, ", second push"}, again, again + BUSY_RISE_EDGES, fall, 0, last_word_rule);
      end
    end

    // STATUS bit 6 equals sts_busy
    foreach (reads[i]) begin
      int cycle = reads[i].done_cycle;
      if (cycle >= busy_log_from && cycle < busy_log_from + busy_edge_times.size() &&
          reads[i].rdata[6] !== busy_seen(cycle)) begin
        miss($sformatf("%s: STATUS read in the %s fab_clk cycle after the push shows busy %b, sts_busy %b", what,
                       ordinal(cycle - pushed), reads[i].rdata[6], busy_seen(cycle)));
        break;
      end
    end
  endtask

  // Every phase, and every core cycle of the first beat's arrival up to BIND_DELAY_CYCLES after the push
  static task run_busy_bind();
    desc_t example = make_desc(0, 8, 1024, 0, 1024, 0, 0, 8);
    desc_t brief = make_desc(0, 8, 256, 3, 128, 0, 0, 2);
    for (int phase = 0; phase < core_period_ps; phase += PHASE_STEP_PS) begin
      busy_case(phase, 0, 0, example);
      for (int variant = 1; variant <= 2; variant++) begin
        for (int delay = 0; delay < BIND_DELAY_CYCLES; delay++) busy_case(phase, variant, delay, brief);
      end
      for (int delay = 0; delay < 3; delay++) busy_case(phase, 3, delay, brief);
      check_quiet($sformatf("after the binds at phase %0d ps", phase));
    end
    prove_working("busy over the bind");
  endtask

  static task small_codeblocks(int count, string what);
    for (int i = 0; i < count; i++) begin
      desc_t d = make_desc(take_tag(), 8, 256, 3, 128, 0, 0, 2);
      push_expect(d, 1);
      queue_beats(d);
    end
    check_quiet(what);
  endtask

  // A descriptor dropped by the next codeblock's first beat, and a stale first beat dropped against the
  // descriptor after that, so that both tagged event counts of the core stand at one
  static task drop_both(string what);
    desc_t skipped = make_desc(take_tag(), 8, 256, 3, 128, 0, 0, 2);
    desc_t kept = make_desc(take_tag(), 8, 256, 3, 128, 0, 0, 2);
    desc_t next = make_desc(take_tag(), 8, 256, 3, 128, 0, 0, 2);
    desc_t stale = next;
    stale.tag = kept.tag;
    push_expect(skipped, 1);
    push_expect(kept, 1);
    queue_beats(kept);
    push_expect(next, 1);
    queue_beats(stale, 1);
    queue_beats(next);
    check_quiet(what);
  endtask

  // CB_COUNT through a core reset that follows a fabric reset: three codeblocks, a dropped descriptor and a
  // dropped codeblock, the fabric reset, two more codeblocks, then the core reset at edge R offset core cycles
  // after a fab_clk edge, with CB_COUNT read in every cycle. No event but FLUSHED may follow the reset, so the
  // counts' return to zero must reach the fabric side after the reset copy.
  static task count_case(int phase, int offset);
    string what = $sformatf("phase %0d ps, core reset %0d core cycles after the anchor", phase, offset);
    result_t reads[$];
    bit stop;
    realtime anchor;
    realtime after_edge;
    bit seen_zero;
    int value;
    logic [31:0] events;

    small_codeblocks(3, {what, ", three codeblocks"});
    drop_both({what, ", dropped descriptor and codeblock"});
    fab_reset_start();
    wait_resets_over();
    small_codeblocks(2, {what, ", two codeblocks after the fabric reset"});
    if (cb_count_low != 2) fail($sformatf("%s: CB_COUNT %0d after two codeblocks", what, cb_count_low));
    clear_events();

    set_phase(phase);
    stop = 0;
    fork
      read_stream(CB_COUNT, stop, reads);
      begin
        wait_fab(4);
        #0.01;
        anchor = $realtime - 0.01;
        @(posedge core_clk);
        #0.05;
        core_reset_cycle = core_cycle + 2 + offset;
        wait_resets_over();
        wait_fab(8);
        stop = 1;
      end
    join
    after_edge = core_r_time - anchor;
    while (after_edge >= FAB_PERIOD_NS) after_edge -= FAB_PERIOD_NS;
    what = $sformatf("%s, edge R %0.3f ns after a fab_clk edge", what, after_edge);

    seen_zero = 0;
    foreach (reads[i]) begin
      value = int'(reads[i].rdata);
      if (reads[i].done_time < core_r_time && value != 2) begin
        miss($sformatf("%s: CB_COUNT read %0d before edge R", what, value));
        break;
      end
      if (value != 0 && value != 2) begin
        miss($sformatf("%s: CB_COUNT read %0d between 2 and 0, %0.2f ns after edge R", what, value,
                       reads[i].done_time - core_r_time));
        break;
      end
      if (value == 2 && seen_zero) begin
        miss($sformatf("%s: CB_COUNT read 2 again after 0", what));
        break;
      end
      if (value != 0 && reads[i].done_time >= core_r_time + (COUNT_CLEAR_FAB_CYCLES + 1) * FAB_PERIOD_NS) begin
        miss($sformatf("%s: CB_COUNT still %0d %0.2f ns after edge R", what, value, reads[i].done_time - core_r_time));
        break;
      end
      if (value == 0) seen_zero = 1;
    end

    read(EVENTS, events);
    if (events !== 32'h20) begin
      miss($sformatf("%s: EVENTS %h after the core reset, expected FLUSHED alone", what, events));
      clear_events();
      error_cb_unknown = 1;
      error_desc_unknown = 1;
    end
  endtask

  static task run_count_reset();
    int offsets = (int'(FAB_PERIOD_NS * 1000.0) + core_period_ps - 1) / core_period_ps;
    for (int phase = 0; phase < core_period_ps; phase += PHASE_STEP_PS) begin
      for (int offset = 0; offset < offsets; offset++) count_case(phase, offset);
    end
    prove_working("CB_COUNT through a core reset");
  endtask

  // Resume just after the rising edge of core cycle count
  static task wait_until_core(int count);
    while (core_cycle < count) begin
      @(posedge core_clk);
      #0.05;
    end
  endtask

  // Core events against the end of a fabric reset. Each case takes one codeblock's last word (CB_DONE) and,
  // with both set, a stale first beat against a queued descriptor (CB_DROPPED) delta core cycles later. A case
  // without a reset finds the fab_clk edge at which EVENTS takes one event, from sts_irq one cycle later; the
  // cases with a reset put its edge E from 3 cycles before that edge to 2 after it.
  static task reset_end_case(bit both, int phase, int offset, int delta, int end_shift, int calibrate_bit,
                             inout int event_edge, inout realtime cause_after);
    string what = $sformatf("phase %0d ps, last word %0d core cycles after the anchor, edge E %0d fab_clk cycles %s",
                            phase, offset, end_shift, "from the event");
    desc_t d;
    desc_t next;
    desc_t stale;
    int dropped;
    int anchor;
    realtime anchor_time;
    int start;
    int done_cycle;
    realtime done_time;
    logic [31:0] events;
    logic [31:0] count;
    logic [31:0] tags;
    bit done_set;
    bit counted;
    bit dropped_set;
    int count_before;

    if (both) what = $sformatf("%s, stale first beat taken %0d core cycles after it", what, delta);
    check_quiet({what, ", before the crossing"});
    count_before = cb_count_low;
    clear_events();
    if (calibrate_bit >= 0) write(IRQ_ENABLE, 32'(1) << calibrate_bit);
    d = make_desc(take_tag(), 8, 256, 3, 128, 0, 0, 2);
    out_ready_hold = 1;
    llr_out_ready = 0;
    push_expect(d, 1);
    queue_beats(d);
    while (!llr_out_valid || in_queue.size() > 0 || in_offered) @(posedge core_clk);
    if (both) begin
      dropped = take_tag();
      if (dropped == 0) dropped = take_tag();
      next = make_desc(take_tag(), 8, 256, 3, 128, 0, 0, 2);
      push_expect(next, 1);
      stale = next;
      stale.tag = dropped;
      in_hold = 1;
      queue_beats(stale, 1);
    end
    wait_core(64);

    // Anchor, then the causes a fixed number of core cycles later; the reset is planned from the anchor
    set_phase(phase);
    @(posedge fab_clk);
    #0.01;
    anchor = fab_cycle;
    anchor_time = $realtime - 0.01;
    sts_irq_rise = 0;
    if (sts_irq !== 1'b0) fail($sformatf("%s: sts_irq high before the event", what));
    if (calibrate_bit < 0) begin
      if (event_edge + end_shift - FAB_RESET_CYCLES < 2) begin
        fail($sformatf("bench: event %0d fab_clk cycles after the anchor, too early for the reset", event_edge));
      end
      fab_reset_cycle = anchor + event_edge + end_shift - FAB_RESET_CYCLES;
    end
    @(posedge core_clk);
    #0.05;
    start = core_cycle;
    done_cycle = start + RESET_END_CAUSE_CYCLES + offset + words_of(d);
    fork
      begin
        wait_until_core(start + RESET_END_CAUSE_CYCLES + offset);
        @(negedge core_clk);
        llr_out_ready = 1;
        done_time = $realtime + (words_of(d) - 0.5) * period_ns;
      end
      if (both) begin
        wait_until_core(done_cycle + delta - 1);
        in_hold = 0;
      end
    join
    if (calibrate_bit >= 0) begin
      while (sts_irq_rise == 0) begin
        @(posedge fab_clk);
        if (fab_cycle - anchor > 200) fail($sformatf("%s: no sts_irq within 200 fab_clk cycles", what));
      end
      event_edge = sts_irq_rise - 2 - anchor;
    end
    if (cause_after < 0) cause_after = done_time - anchor_time;
    if (done_time - anchor_time - cause_after > 0.0005 || cause_after - (done_time - anchor_time) > 0.0005) begin
      fail($sformatf("bench: %s, last word %0.3f ns after the anchor, calibrated at %0.3f ns", what,
                     done_time - anchor_time, cause_after));
    end
    while (expected.size() > 0 || in_queue.size() > 0 || in_offered) @(posedge core_clk);
    if (last_word_cycle != done_cycle) fail("bench: last word not taken as planned");
    if (both && last_accept_cycle != done_cycle + delta) fail("bench: stale first beat not taken as planned");
    out_ready_hold = 0;
    wait_resets_over();
    wait_fab(3 * DONE_FAB_CYCLES);

    // Kept or lost, alike for events seen in one fab_clk cycle, with CB_COUNT as the reference
    read(EVENTS, events);
    read(CB_COUNT, count);
    read(ERROR_TAG, tags);
    done_set = events[CB_DONE] === 1'b1;
    dropped_set = events[CB_DROPPED] === 1'b1;
    counted = count !== 0;
    if (calibrate_bit >= 0) begin
      if (!done_set || int'(count) != ((count_before + 1) % 65536) ||
          (both && (!dropped_set || tags[7:0] !== 8'(dropped)))) begin
        fail($sformatf("%s: EVENTS %h CB_COUNT %0d ERROR_TAG %h without a reset", what, events, count, tags));
      end
    end else begin
      if (done_set && !counted) begin
        miss($sformatf("%s: EVENTS.CB_DONE set with CB_COUNT 0", what));
      end else if (count !== 32'(done_set)) begin
        miss($sformatf("%s: CB_COUNT %0d with EVENTS.CB_DONE %0b", what, count, done_set));
      end
      if (end_shift >= 0 && (done_set || counted)) begin
        miss($sformatf("%s: CB_DONE seen in the fabric reset is kept", what));
      end
      if (end_shift <= -3 && !(done_set && counted)) begin
        miss($sformatf("%s: CB_DONE after the fabric reset lost", what));
      end
      if (both) begin
        if (dropped_set ? tags[7:0] !== 8'(dropped) : tags[7:0] !== 8'h00) begin
          miss($sformatf("%s: CB_DROPPED %0b with ERROR_TAG[7:0] %h, codeblock tag %h", what, dropped_set, tags[7:0],
                         8'(dropped)));
        end
        if (dropped_set != counted) begin
          miss($sformatf("%s: CB_DROPPED %0b while CB_COUNT %0d counts the CB_DONE of the same fab_clk cycle", what,
                         dropped_set, count));
        end
      end
    end

    // Back in step with the block
    events_unknown[CB_DONE] = 1'b1;
    cb_count_low = int'(count[15:0]);
    cb_count_high = cb_count_low;
    if (both) begin
      events_unknown[CB_DROPPED] = 1'b1;
      error_cb_unknown = 1;
      queue_beats(next);
    end
  endtask

  // Every phase and every core cycle of the last word across one fab_clk period. With both events, the stale
  // beat is moved until sts_irq shows CB_DROPPED taken at the same edge as CB_DONE.
  static task run_reset_end(bit both);
    int offsets = (int'(FAB_PERIOD_NS * 1000.0) + core_period_ps - 1) / core_period_ps;
    int deltas[$] = '{0, 1, -1, 2, -2, 3, -3, 4, -4, 5, -5, 6};
    for (int phase = 0; phase < core_period_ps; phase += PHASE_STEP_PS) begin
      for (int offset = 0; offset < offsets; offset++) begin
        int done_edge = 0;
        int dropped_edge = 0;
        int again = 0;
        int delta = 0;
        realtime cause_after = -1;
        reset_end_case(both, phase, offset, 0, 0, CB_DONE, done_edge, cause_after);
        if (both) begin
          dropped_edge = -1;
          foreach (deltas[i]) begin
            if (dropped_edge != done_edge) begin
              delta = deltas[i];
              reset_end_case(both, phase, offset, delta, 0, CB_DROPPED, dropped_edge, cause_after);
            end
          end
          if (dropped_edge != done_edge) begin
            fail($sformatf("bench: no stale beat delay puts CB_DROPPED at the edge of CB_DONE, phase %0d ps", phase));
          end
        end
        for (int end_shift = -3; end_shift <= 2; end_shift++) begin
          reset_end_case(both, phase, offset, delta, end_shift, -1, done_edge, cause_after);
        end
        reset_end_case(both, phase, offset, delta, 0, CB_DONE, again, cause_after);
        if (again != done_edge) fail($sformatf("bench: CB_DONE at edge %0d, then %0d", done_edge, again));
        if (both) begin
          reset_end_case(both, phase, offset, delta, 0, CB_DROPPED, again, cause_after);
          if (again != done_edge) fail($sformatf("bench: CB_DROPPED at edge %0d, then %0d", done_edge, again));
        end
      end
    end
    prove_working("events against the end of a fabric reset");
  endtask

  // Busy over the last events of the work (release 2.2). Each case puts its cause, the work's last word or the
  // first beat that drops a descriptor, a planned number of core cycles after an anchor fab_clk edge, and logs
  // every fab_clk edge from the start of the work: sts_busy, sts_irq, the event strobes that EVENTS takes, and the
  // first stage of each synchronizer. E is the first edge after the anchor that samples sts_busy low, S the last
  // edge at which EVENTS takes a covered event of the work.

  static edge_t order_log[$];
  static logic [15:0] source_seen[5];
  static realtime source_changed[5];
  static realtime core_edge_before;

  // Per run: E - S, order of the two first stages of each pair, positions of the cause in a fab_clk period
  static int gap_seen[int];
  static int order_seen[2][3];
  static int order_lead_ps[2];
  static bit order_lead_known[2];
  static bit position_seen[ORDER_POSITIONS];
  static int cases_run;
  static int core_busy_seen;

  static function string group_name(int group);
    string names[5] = '{"done count", "codeblock event count", "descriptor event count", "core busy",
                        "read pointer"};
    return names[group];
  endfunction

  // Crossing names as the synchronizer model takes them in +late
  static function int group_late_ps(int group);
    string names[5] = '{"done_count", "cb_count", "desc_count", "core_busy", "read_ptr"};
    return late_for(names[group]) ? late_ps : 0;
  endfunction

  static function logic [15:0] group_stage(int group);
    case (group)
      DONE_SYNC: return done_stage;
      CB_SYNC: return 16'(cb_stage);
      DESC_SYNC: return 16'(desc_stage);
      BUSY_SYNC: return 16'(busy_stage);
      default: return 16'(pointer_stage);
    endcase
  endfunction

  static function logic [15:0] group_source(int group);
    case (group)
      DONE_SYNC: return done_source;
      CB_SYNC: return 16'(cb_source);
      DESC_SYNC: return 16'(desc_source);
      BUSY_SYNC: return 16'(busy_source);
      default: return 16'(pointer_source);
    endcase
  endfunction

  static function void order_log_start();
    order_log.delete();
    for (int group = 0; group < 5; group++) begin
      source_seen[group] = group_source(group);
      source_changed[group] = -1.0;
    end
    core_edge_before = -1.0;
    order_log_on = 1;
  endfunction

  // A register seen changed at a core_clk edge took its value at the edge before; for core busy only falls count
  static function void order_core_sample();
    realtime now = $realtime;
    for (int group = 0; group < 5; group++) begin
      logic [15:0] value = group_source(group);
      if (value !== source_seen[group] && core_edge_before >= 0.0 && (group != BUSY_SYNC || value == 0)) begin
        source_changed[group] = core_edge_before;
      end
      source_seen[group] = value;
    end
    core_edge_before = now;
  endfunction

  static function void order_fab_sample();
    edge_t sample;
    if (sts_irq !== 1'b0 && sts_irq !== 1'b1) fail("sts_irq unknown");
    if (sts_busy !== 1'b0 && sts_busy !== 1'b1) fail("sts_busy unknown");
    sample.cycle = fab_cycle;
    sample.at = $realtime;
    sample.busy = sts_busy;
    sample.irq = sts_irq;
    sample.events = events_register;
    sample.count = count_register;
    sample.strobes = event_strobes;
    for (int group = 0; group < 5; group++) sample.stages[group] = group_stage(group);
    order_log.push_back(sample);
  endfunction

  static function int log_index(int cycle);
    if (order_log.size() == 0) return -1;
    if (cycle < order_log[0].cycle || cycle > order_log[order_log.size() - 1].cycle) return -1;
    return cycle - order_log[0].cycle;
  endfunction

  // Edge at which a first stage last took a change (for core busy its last fall), 0 if none
  static function int stage_take(int group);
    int take = 0;
    for (int i = 0; i + 1 < order_log.size(); i++) begin
      logic [15:0] earlier = order_log[i].stages[group];
      logic [15:0] later = order_log[i + 1].stages[group];
      if (earlier !== later && (group != BUSY_SYNC || later == 0)) take = order_log[i].cycle;
    end
    return take;
  endfunction

  static function bit stage_ever_high(int group);
    foreach (order_log[i]) if (order_log[i].stages[group] != 0) return 1;
    return 0;
  endfunction

  // An edge n edges after another, in words
  static function string relative(int n);
    if (n == 0) return "at the edge at which";
    if (n < 0) return {edges(-n), " before the edge at which"};
    return {edges(n), " after the edge at which"};
  endfunction

  static function string event_names(logic [6:0] mask);
    string names[7] = '{"CB_DONE", "DESC_REFUSED", "CB_DROPPED", "DESC_DROPPED", "CB_SHORT", "FLUSHED", "CB_LONG"};
    string text = "";
    for (int i = 0; i < 7; i++) begin
      if (mask[i]) text = text == "" ? names[i] : {text, ", ", names[i]};
    end
    return text;
  endfunction

  // Order of a count's first stage against the one whose fall ends busy, and whether the log agrees with the
  // arrival times of their inputs (core register change plus the model's delay)
  static function void note_order(int pair, int count_group, int source_group, string what);
    int count_take = stage_take(count_group);
    int source_take = stage_take(source_group);
    realtime count_arrival;
    realtime source_arrival;
    int lead;
    if (count_take == 0 || source_take == 0 || source_changed[count_group] < 0.0 ||
        source_changed[source_group] < 0.0) begin
      fail($sformatf("bench: %s, no change of the %s or %s crossing in the log", what, group_name(count_group),
                     group_name(source_group)));
      return;
    end
    count_arrival = source_changed[count_group] + group_late_ps(count_group) / 1000.0;
    source_arrival = source_changed[source_group] + group_late_ps(source_group) / 1000.0;
    for (int k = 0; k < 2; k++) begin
      int group = k == 0 ? count_group : source_group;
      int take = k == 0 ? count_take : source_take;
      realtime arrival = k == 0 ? count_arrival : source_arrival;
      int index = log_index(take);
      if (index < 1 || arrival > order_log[index].at + 0.0005 || arrival < order_log[index - 1].at - 0.0005) begin
        fail($sformatf("bench: %s, the %s's first stage took its change at edge %0d, input at %0.3f ns", what,
                       group_name(group), take, arrival));
      end
    end
    lead = int'((source_arrival - count_arrival) * 1000.0);
    if (order_lead_known[pair] && (lead > 0) != (order_lead_ps[pair] > 0)) begin
      fail($sformatf("bench: %s, the %s leads the %s by %0d ps, by %0d ps in earlier cases", what,
                     group_name(count_group), group_name(source_group), lead, order_lead_ps[pair]));
    end
    order_lead_ps[pair] = lead;
    order_lead_known[pair] = 1;
    if (count_take < source_take) order_seen[pair][0]++;
    else if (count_take == source_take) order_seen[pair][1]++;
    else order_seen[pair][2]++;
  endfunction

  // A parent that polls STATUS back to back until busy reads 0, then reads CB_COUNT and EVENTS
  static task parent_poll(int from_cycle, ref result_t reads[$], output result_t count, output result_t events);
    int ids[$];
    int count_id = -1;
    int events_id = -1;
    repeat (2) ids.push_back(post(0, STATUS, '0));
    while (ids.size() > 0) begin
      result_t r;
      wait_result(ids.pop_front(), r);
      reads.push_back(r);
      if (count_id < 0 && r.done_cycle > from_cycle && r.rdata[6] === 1'b0) begin
        count_id = post(0, CB_COUNT, '0);
        events_id = post(0, EVENTS, '0);
      end else if (count_id < 0) begin
        if (r.done_cycle > from_cycle + ORDER_WAIT_EDGES) fail("STATUS still reads busy 400 fab_clk cycles on");
        ids.push_back(post(0, STATUS, '0));
      end
    end
    wait_result(count_id, count);
    wait_result(events_id, events);
  endtask

  static function string order_name(order_kind_t kind);
    case (kind)
      ORDER_DONE: return "busy_done";
      ORDER_SHORT: return "busy_short";
      ORDER_DROPPED: return "busy_dropped";
      ORDER_LONG: return "busy_long";
      default: return "busy_desc";
    endcase
  endfunction

  // The one event of the work enabled in IRQ_ENABLE
  static function int order_enabled(order_kind_t kind);
    case (kind)
      ORDER_DONE: return CB_DONE;
      ORDER_SHORT: return CB_SHORT;
      ORDER_DROPPED: return CB_DROPPED;
      ORDER_LONG: return CB_LONG;
      default: return DESC_DROPPED;
    endcase
  endfunction

  // Work of one case up to its cause, with the cause placed offset core cycles after the anchor edge. Names come
  // from functions and not from local arrays here, because with local arrays of names in these tasks the bench that
  // plain Verilator 5.046 builds aborted (free(): invalid pointer) as run_busy_order returned.
  static task order_case(order_kind_t kind, int phase, int offset);
    string what = $sformatf("%s, phase %0d ps, cause %0d core cycles after the anchor", order_name(kind), phase,
                            ORDER_CAUSE_CYCLES + offset);
    desc_t d = make_desc(0, 8, 256, 3, 128, 0, 0, 2);
    desc_t closed = d;
    desc_t stale = d;
    logic [6:0] covered;
    int done_count;
    int count_before;
    logic [31:0] value;
    int anchor;
    realtime anchor_time;
    int start;
    int release_cycle;
    int done_cycle;
    realtime cause_time;
    result_t reads[$];
    result_t count_read;
    result_t events_read;
    int low_index;
    int e_edge;
    int s_edge;
    logic [6:0] last_kind;
    int index;
    int gap;
    int bound;
    int position;
    string message;

    wait_idle({what, ", before the work"});
    read(CB_COUNT, value);
    count_before = int'(value[15:0]);
    clear_events();
    write(IRQ_ENABLE, 32'(1) << order_enabled(kind));
    order_log_start();

    // Work, held at the output (or at the input for a dropped descriptor) until the cause
    covered = 7'(1) << order_enabled(kind);
    done_count = 1;
    if (kind == ORDER_DESC) begin
      stale.tag = take_tag();
      d.tag = take_tag();
      push_expect(stale, 1);
      in_hold = 1;
      queue_beats(d, 1);
      done_count = 0;
    end else begin
      out_ready_hold = 1;
      llr_out_ready = 0;
      if (kind == ORDER_SHORT) begin
        closed.tag = take_tag();
        push_expect(closed, 1);
        queue_beats(closed, beats_of(closed) / 2);
        done_count = 2;
      end
      if (kind == ORDER_DROPPED) begin
        stale.tag = take_tag();
        if (stale.tag == 0) stale.tag = take_tag();
      end
      d.tag = take_tag();
      push_expect(d, 1);
      if (kind == ORDER_DROPPED) queue_beats(stale, 1);
      queue_beats(d);
      covered = covered | (7'(1) << CB_DONE);
      while (!llr_out_valid || in_queue.size() > 0 || in_offered) @(posedge core_clk);
      if (kind == ORDER_LONG) begin
        in_hold = 1;
        queue_beats(d, 1, 0);
      end
    end
    wait_core(64);

    // Anchor and cause
    set_phase(phase);
    @(posedge fab_clk);
    #0.01;
    anchor = fab_cycle;
    anchor_time = $realtime - 0.01;
    @(posedge core_clk);
    #0.05;
    start = core_cycle;
    release_cycle = start + ORDER_CAUSE_CYCLES + offset;
    done_cycle = release_cycle + words_of(d);
    fork
      parent_poll(anchor, reads, count_read, events_read);
      begin
        if (kind == ORDER_DESC) begin
          wait_until_core(release_cycle - 1);
          in_hold = 0;
          wait_until_core(release_cycle);
          cause_time = $realtime - 0.05;
          if (last_accept_cycle != release_cycle) fail($sformatf("bench: %s, first beat not taken as planned", what));
        end else begin
          fork
            begin
              wait_until_core(release_cycle);
              @(negedge core_clk);
              llr_out_ready = 1;
            end
            if (kind == ORDER_LONG) begin
              wait_until_core(done_cycle - 2);
              in_hold = 0;
            end
          join
          while (expected.size() > 0 || in_queue.size() > 0 || in_offered) @(posedge core_clk);
          cause_time = last_word_time;
          if (kind != ORDER_SHORT && last_word_cycle != done_cycle) begin
            fail($sformatf("bench: %s, last word taken in cycle %0d, planned %0d", what, last_word_cycle, done_cycle));
          end
          if (kind == ORDER_LONG && last_accept_cycle != done_cycle - 1) begin
            fail($sformatf("bench: %s, extra beat not taken in the cycle before the last word", what));
          end
          out_ready_hold = 0;
        end
      end
    join

    // Log until busy has stayed low a while
    low_index = -1;
    while (low_index < 0 || order_log[order_log.size() - 1].cycle < order_log[low_index].cycle + ORDER_LOW_EDGES) begin
      @(posedge fab_clk);
      #0.01;
      if (low_index < 0) begin
        foreach (order_log[i]) begin
          if (low_index < 0 && order_log[i].cycle > anchor && !order_log[i].busy) low_index = i;
        end
      end
      if (fab_cycle > anchor + ORDER_WAIT_EDGES) fail($sformatf("%s: sts_busy still high 400 fab_clk cycles on", what));
    end
    order_log_on = 0;
    e_edge = order_log[low_index].cycle;

    // S: the last edge at which EVENTS took a covered event, from the probes
    s_edge = 0;
    gap = 0;
    last_kind = '0;
    bound = kind == ORDER_DESC ? BUSY_AFTER_DESC_MAX : BUSY_AFTER_DONE_MAX;
    if (PROBES) begin
      foreach (order_log[i]) begin
        if ((order_log[i].strobes & covered) != 0) begin
          s_edge = order_log[i].cycle;
          last_kind = order_log[i].strobes & covered;
        end
      end
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        bit taken = 0;
        foreach (order_log[i]) if (order_log[i].strobes[bit_index]) taken = 1;
        if (covered[bit_index] && !taken) fail($sformatf("%s: EVENTS never took %s", what,
                                                         event_names(7'(1) << bit_index)));
      end
      gap = e_edge - s_edge;
      if (gap_seen.exists(gap)) gap_seen[gap]++;
      else gap_seen[gap] = 1;
    end

    // The rule at edge E at the ports, then in EVENTS and CB_COUNT at that edge (probes), then as the parent read them
    message = "";
    index = log_index(anchor);
    if (!order_log[index].busy) message = "sts_busy low at the anchor edge, before the cause";
    for (int i = low_index; i < order_log.size(); i++) begin
      if (order_log[i].busy && message == "") begin
        message = $sformatf("sts_busy high again %s after edge E", edges(order_log[i].cycle - e_edge));
      end
    end
    if (message == "" && !order_log[low_index].irq) begin
      message = $sformatf("sts_irq low at the first fab_clk edge that samples sts_busy low (edge E), %s enabled",
                          event_names(7'(1) << order_enabled(kind)));
      if (PROBES) message = $sformatf("%s, E - S = %0d", message, gap);
    end
    if (message == "" && PROBES) begin
      if ((order_log[low_index].events & covered) != covered) begin
        message = $sformatf("EVENTS %h at edge E, %s not shown", order_log[low_index].events,
                            event_names(covered & ~order_log[low_index].events));
      end else if (int'(order_log[low_index].count) != count_before + done_count) begin
        message = $sformatf("CB_COUNT %0d at edge E, expected %0d", order_log[low_index].count,
                            count_before + done_count);
      end else if (gap < BUSY_AFTER_EVENT_MIN) begin
        message = $sformatf("sts_busy first sampled low %s EVENTS took %s, at least %0d edges after", relative(gap),
                            event_names(last_kind), BUSY_AFTER_EVENT_MIN);
      end else if (gap > bound) begin
        message = $sformatf("sts_busy first sampled low %s EVENTS took %s, at most %0d edges after", relative(gap),
                            event_names(last_kind), bound);
      end
    end
    foreach (reads[i]) begin
      int read_index = log_index(reads[i].done_cycle);
      if (message == "" && read_index >= 0 && reads[i].rdata[6] !== order_log[read_index].busy) begin
        message = $sformatf("STATUS read completed %0d fab_clk edges after edge E shows busy %b, sts_busy %b",
                            reads[i].done_cycle - e_edge, reads[i].rdata[6], order_log[read_index].busy);
      end
    end
    if (message == "" && int'(count_read.rdata) != count_before + done_count) begin
      message = $sformatf("CB_COUNT read %0d after STATUS showed busy 0, expected %0d", count_read.rdata,
                          count_before + done_count);
    end
    if (message == "" && (events_read.rdata[6:0] & covered) != covered) begin
      message = $sformatf("EVENTS read %h after STATUS showed busy 0, %s not shown", events_read.rdata,
                          event_names(covered & ~events_read.rdata[6:0]));
    end
    if (message != "") miss({what, ": ", message});

    // Orders of the synchronizers and the cause's position
    if (PROBES && kind == ORDER_DESC) begin
      note_order(0, DESC_SYNC, POINTER_SYNC, what);
      if (stage_ever_high(BUSY_SYNC)) core_busy_seen++;
    end else if (PROBES) begin
      note_order(0, DONE_SYNC, BUSY_SYNC, what);
      if (kind == ORDER_LONG) note_order(1, CB_SYNC, BUSY_SYNC, what);
    end
    position = int'(longint'((cause_time - anchor_time) * 1000.0) % longint'(FAB_PERIOD_NS * 1000.0));
    position_seen[position * ORDER_POSITIONS / int'(FAB_PERIOD_NS * 1000.0)] = 1;
    cases_run++;
    if (trace) $display("%0t %s: E - S = %0d", $realtime, what, gap);

    // The dropped descriptor's codeblock follows
    if (kind == ORDER_DESC) begin
      push_expect(d, 1);
      queue_beats(d, beats_of(d) - 1, 0);
    end
    wait_idle({what, ", after the work"});
  endtask

  static function void order_summary(string name, order_kind_t kind);
    int counts[2] = '{DONE_SYNC, CB_SYNC};
    int sources[2] = '{BUSY_SYNC, BUSY_SYNC};
    int low = 1000;
    int high = -1000;
    int positions = 0;
    string text = "";
    foreach (position_seen[i]) positions += position_seen[i];
    $display("SWEEP %s at %0.3f ns: %0d cases, the cause at %0d of %0d 25 ps positions of a fab_clk period", name,
             period_ns, cases_run, positions, ORDER_POSITIONS);
    if (positions != ORDER_POSITIONS) miss($sformatf("%s: the cause met %0d of %0d positions", name, positions,
                                                     ORDER_POSITIONS));
    if (!PROBES) begin
      $display("SWEEP %s at %0.3f ns: probes not built, E - S and the orders of the synchronizers not measured", name,
               period_ns);
      return;
    end
    foreach (gap_seen[gap]) begin
      if (gap < low) low = gap;
      if (gap > high) high = gap;
      if (text != "") text = {text, ", "};
      text = {text, $sformatf("%0d at %0d", gap, gap_seen[gap])};
    end
    $display("SWEEP %s at %0.3f ns: E - S from %0d to %0d fab_clk edges (%s), bounds %0d and %0d", name, period_ns,
             low, high, text, BUSY_AFTER_EVENT_MIN,
             kind == ORDER_DESC ? BUSY_AFTER_DESC_MAX : BUSY_AFTER_DONE_MAX);
    if (kind == ORDER_DESC) begin
      counts[0] = DESC_SYNC;
      sources[0] = POINTER_SYNC;
    end
    for (int pair = 0; pair < (kind == ORDER_LONG ? 2 : 1); pair++) begin
      int lead = order_lead_ps[pair];
      bit due[3];
      string lead_text = $sformatf("leads by %0d ps", lead);
      due[0] = lead > 0;
      due[1] = lead > -int'(FAB_PERIOD_NS * 1000.0) && lead < int'(FAB_PERIOD_NS * 1000.0);
      due[2] = lead < 0;
      if (lead < 0) lead_text = $sformatf("lags by %0d ps", -lead);
      text = $sformatf("SWEEP %s at %0.3f ns: the %s's first stage took its change at an earlier edge than the %s's",
                       name, period_ns, group_name(counts[pair]), group_name(sources[pair]));
      $display("%s in %0d cases, at the same edge in %0d, at a later edge in %0d (its input %s)", text,
               order_seen[pair][0], order_seen[pair][1], order_seen[pair][2], lead_text);
      for (int order = 0; order < 3; order++) begin
        string orders[3] = '{"at an earlier edge than", "at the same edge as", "at a later edge than"};
        if (due[order] && order_seen[pair][order] == 0) begin
          miss($sformatf("%s: the %s's first stage never took its change %s the %s's", name, group_name(counts[pair]),
                         orders[order], group_name(sources[pair])));
        end
      end
    end
    if (kind == ORDER_DESC) begin
      $display("SWEEP %s at %0.3f ns: core busy seen by its first stage in %0d of %0d cases", name, period_ns,
               core_busy_seen, cases_run);
    end
  endfunction

  // Every phase in 25 ps steps at each of three consecutive core cycles of the cause
  static task run_busy_order(order_kind_t kind);
    gap_seen.delete();
    for (int pair = 0; pair < 2; pair++) begin
      order_lead_known[pair] = 0;
      for (int order = 0; order < 3; order++) order_seen[pair][order] = 0;
    end
    foreach (position_seen[i]) position_seen[i] = 0;
    cases_run = 0;
    core_busy_seen = 0;
    for (int phase = 0; phase < core_period_ps; phase += PHASE_STEP_PS) begin
      for (int offset = 0; offset < ORDER_CORE_CYCLES; offset++) order_case(kind, phase, offset);
      check_quiet($sformatf("%s at phase %0d ps", order_name(kind), phase));
    end
    order_summary(order_name(kind), kind);
    prove_working(order_name(kind));
  endtask

  // CB_LONG from an extra beat taken just after edge E, the first edge that samples sts_busy low after the codeblock.
  // The block is idle then, so busy must stay low at every edge until sts_irq shows CB_LONG and for a while after.
  static task late_long_case(int phase, int offset);
    string what = $sformatf("long_late, phase %0d ps, extra beat taken at the %s core_clk edge after edge E", phase,
                            ordinal(offset + 3));
    desc_t d = make_desc(take_tag(), 8, 256, 3, 128, 0, 0, 2);
    result_t reads[$];
    bit stop;
    int e_edge;
    int accept_cycle;
    int shown;
    logic [31:0] value;
    string message;

    wait_idle({what, ", before the codeblock"});
    clear_events();
    write(IRQ_ENABLE, 32'(1) << CB_LONG);
    set_phase(phase);
    push_expect(d, 1);
    queue_beats(d);
    while (in_queue.size() > 0 || in_offered) @(posedge core_clk);
    in_hold = 1;
    queue_beats(d, 1, 0);
    order_log_start();

    // Edge E, then the extra beat
    e_edge = 0;
    while (e_edge == 0) begin
      @(posedge fab_clk);
      #0.01;
      if (expected.size() == 0 && !order_log[order_log.size() - 1].busy) e_edge = order_log[order_log.size() - 1].cycle;
      if (order_log.size() > ORDER_WAIT_EDGES) fail($sformatf("%s: sts_busy still high 400 fab_clk cycles on", what));
    end
    @(posedge core_clk);
    #0.05;
    accept_cycle = core_cycle + offset + 2;
    wait_until_core(accept_cycle - 1);
    in_hold = 0;
    stop = 0;
    fork
      read_stream(STATUS, stop, reads);
      begin
        shown = 0;
        while (shown == 0 || fab_cycle < shown + ORDER_LOW_EDGES) begin
          @(posedge fab_clk);
          #0.01;
          if (shown == 0 && order_log[order_log.size() - 1].irq) shown = fab_cycle;
          if (fab_cycle > e_edge + ORDER_WAIT_EDGES) begin
            fail($sformatf("%s: sts_irq for CB_LONG still low 400 fab_clk cycles on", what));
          end
        end
        stop = 1;
      end
    join
    order_log_on = 0;
    if (last_accept_cycle != accept_cycle) fail($sformatf("bench: %s, extra beat not taken as planned", what));

    message = "";
    foreach (order_log[i]) begin
      if (order_log[i].cycle >= e_edge && order_log[i].busy && message == "") begin
        message = $sformatf("sts_busy high %s after edge E, sts_irq for CB_LONG high from edge E + %0d",
                            edges(order_log[i].cycle - e_edge), shown - e_edge);
      end
    end
    foreach (reads[i]) begin
      if (reads[i].rdata[6] !== 1'b0 && message == "") begin
        message = $sformatf("STATUS read at edge E + %0d shows busy", reads[i].done_cycle - e_edge);
      end
    end
    read(EVENTS, value);
    if (message == "" && (value[CB_LONG] !== 1'b1 || value[CB_DONE] !== 1'b1)) begin
      message = $sformatf("EVENTS %h after the extra beat, CB_DONE and CB_LONG expected", value);
    end
    if (message != "") miss({what, ": ", message});
  endtask

  static task run_long_late();
    for (int phase = 0; phase < core_period_ps; phase += PHASE_STEP_PS) begin
      for (int offset = 0; offset < ORDER_CORE_CYCLES; offset++) late_long_case(phase, offset);
      check_quiet($sformatf("long_late at phase %0d ps", phase));
    end
    prove_working("long_late");
  endtask

  // An ERROR response met by a fabric reset. The access is a write of size 5 to 0xF0 (ERROR at once) or a refused
  // PUSH (one wait state, then ERROR), and edge R falls at an offset from the edge that samples its address phase,
  // from the cycle before it to past the response. A read or write of IRQ_ENABLE follows right behind it, so
  // that its address phase is sampled at the edge that ends the ERROR.
  static task error_reset_case(bit push_access, int offset, bit follow_write);
    string what;
    int response_cycles = push_access ? PUSH_WAIT_STATES + 2 : 2;
    int first_error_offset = response_cycles - 1;
    logic [31:0] enable_before = 32'h15;
    logic [31:0] enable_after = 32'h4a;
    int address_edge;
    int error_id;
    int follow_id;
    result_t error_result;
    result_t follow_result;

    // Names built by parts, because Verilator pads the shorter string of a conditional expression
    what = push_access ? "refused PUSH" : "write of size 5";
    what = {what, $sformatf(", edge R at address edge %0s%0d, ", offset < 0 ? "-" : "+",
                            offset < 0 ? -offset : offset)};
    if (follow_write) what = {what, "write of IRQ_ENABLE behind it"};
    else what = {what, "read of IRQ_ENABLE behind it"};

    // Ncb below the push floor, and the staging registers read zero after the reset, so the PUSH is refused
    // either way
    if (push_access) post_stage(make_desc(take_tag(), 8, 256, 3, 100, 0, 0, 2));
    write(IRQ_ENABLE, enable_before);
    wait_fab(4);

    @(negedge fab_clk);
    address_edge = fab_cycle + 4;
    if (push_access) error_id = post(1, PUSH, 32'h1, address_edge);
    else error_id = post(1, 8'hF0, random32(), address_edge, 1, 3'd5);
    follow_id = post(follow_write, IRQ_ENABLE, follow_write ? enable_after : '0);
    fab_reset_cycle = address_edge + offset;
    wait_result(error_id, error_result);
    wait_result(follow_id, follow_result);
    wait_resets_over();
    if (trace) begin
      $display("%s: address %0d, R %0d, E %0d, ERROR done %0d, follower addressed %0d and done %0d", what, address_edge,
               fab_edge_r, fab_edge_e, error_result.done_cycle, follow_result.address_cycle, follow_result.done_cycle);
    end
    if (error_result.address_cycle != address_edge) begin
      fail($sformatf("bench: %s, access addressed at %0d, planned %0d", what, error_result.address_cycle,
                     address_edge));
    end
    if (fab_edge_r != address_edge + offset) fail($sformatf("bench: %s, edge R not where planned", what));

    // The ERROR access: held when edge R samples its address phase or a wait state, given its second ERROR cycle
    // right after edge R when that edge samples the first, and done before the reset otherwise
    if (!error_result.error) fail($sformatf("%s: answered OKAY", what));
    if (offset < first_error_offset) begin
      if (error_result.done_cycle <= fab_edge_e) begin
        fail($sformatf("%s: held access answered at edge R + %0d, before edge E", what,
                       error_result.done_cycle - fab_edge_r));
      end
    end else if (offset == first_error_offset) begin
      if (error_result.done_cycle != fab_edge_r + 1) begin
        fail($sformatf("%s: second ERROR cycle sampled at edge R + %0d, expected R + 1", what,
                       error_result.done_cycle - fab_edge_r));
      end
      if (follow_result.address_cycle != fab_edge_r + 1) begin
        fail($sformatf("%s: access behind the ERROR addressed at edge R + %0d, expected R + 1", what,
                       follow_result.address_cycle - fab_edge_r));
      end
    end else if (error_result.done_cycle > fab_edge_r) begin
      fail($sformatf("%s: ERROR completed at edge R + %0d, after the reset began", what,
                     error_result.done_cycle - fab_edge_r));
    end

    // The access behind it: done before edge R, or executed after edge E on the cleared registers
    if (follow_result.error) fail($sformatf("%s: access behind the ERROR answered ERROR", what));
    if (follow_result.done_cycle > fab_edge_r) begin
      if (follow_result.done_cycle <= fab_edge_e) begin
        fail($sformatf("%s: access behind the ERROR completed at edge R + %0d, before edge E", what,
                       follow_result.done_cycle - fab_edge_r));
      end
      if (!follow_write && follow_result.rdata !== 32'h0) begin
        fail($sformatf("%s: IRQ_ENABLE read after the reset gives %h, expected its reset value 0", what,
                       follow_result.rdata));
      end
      if (follow_write) begin
        logic [31:0] value;
        read(IRQ_ENABLE, value);
        if (value !== enable_after) begin
          fail($sformatf("%s: IRQ_ENABLE reads %h after the held write of %h", what, value, enable_after));
        end
      end
    end else if (!follow_write && follow_result.rdata !== enable_before) begin
      fail($sformatf("%s: IRQ_ENABLE read before the reset gives %h, expected %h", what, follow_result.rdata,
                     enable_before));
    end
    check_quiet(what);
  endtask

  static task run_error_reset();
    for (int push_access = 0; push_access < 2; push_access++) begin
      int last = push_access ? PUSH_WAIT_STATES + 4 : 4;
      for (int offset = -1; offset <= last; offset++) begin
        for (int follow_write = 0; follow_write < 2; follow_write++) begin
          error_reset_case(push_access, offset, follow_write);
        end
      end
    end
    prove_working("error_reset");
  endtask
