// Runs of the pusch_drm testbench, included in its module

  static int next_tag;

  static function int take_tag();
    int tag = next_tag;
    next_tag = (next_tag + 1) & 255;
    return tag;
  endfunction

  // Random valid descriptor, with E above Ncb' when repetition is set
  static function desc_t random_desc(int tag, int ncb_low, int ncb_high, bit repetition, int e_limit, int qm = 0);
    desc_t d;
    int ncb_eff;
    int e_low;
    int e_high;
    int qm_choice[4] = '{2, 4, 6, 8};
    d.tag = tag & 255;
    d.qm = qm > 0 ? qm : qm_choice[random_range(0, 3)];
    d.ncb = random_range(ncb_low, ncb_high);
    d.fl = chance(40) ? 0 : random_range(0, (d.ncb - NCB_EFF_MIN) / 3);
    d.fs = random_range(0, d.ncb - d.fl);
    d.zc = random_range(2, 384);
    if (d.fl > 0 && chance(25)) d.k0 = random_range(d.fs, d.fs + d.fl - 1);
    else d.k0 = random_range(0, d.ncb - 1);
    ncb_eff = d.ncb - d.fl;
    if (repetition) begin
      e_low = ncb_eff + 1;
      e_high = 4 * ncb_eff;
    end else begin
      e_low = d.qm;
      e_high = ncb_eff;
    end
    if (e_high > e_limit) e_high = e_limit;
    if (e_high < e_low) e_high = e_low;
    d.e = random_range(e_low, e_high);
    if (repetition) d.e = (d.e + d.qm - 1) / d.qm * d.qm;
    else d.e = d.e / d.qm * d.qm;
    if (d.e < d.qm) d.e = d.qm;
    if (!desc_accepted(d)) fail($sformatf("bench: random descriptor not valid: %s", desc_text(d)));
    return d;
  endfunction

  // Codeblocks back to back: every beat queued at once, descriptors pushed as the queue has room
  static task send_codeblocks(desc_t list[$], int spread, string what);
    foreach (list[i]) queue_codeblock(list[i], spread);
    foreach (list[i]) push_when_room(list[i]);
    check_quiet(what);
  endtask

  // Vectors of the reference model back to back, each under a fresh tag
  static task send_cases(string name);
    desc_t list[$];
    load_cases(name);
    foreach (case_desc[i]) begin
      desc_t d = case_with_tag(i, take_tag());
      list.push_back(d);
      queue_case(i, d.tag);
    end
    foreach (list[i]) push_when_room(list[i]);
    check_quiet(name);
    if (case_checked != case_desc.size()) begin
      fail($sformatf("%0d of %0d model vectors compared with the scoreboard", case_checked, case_desc.size()));
    end
    case_checked = 0;
  endtask

  // After a core reset: core ready again, FLUSHED set, queue empty, events exact from here on
  static task after_core_reset(string what, bit sweeping = 1);
    logic [31:0] value;
    wait_core_ready(what, sweeping);
    reg_read(EVENTS, value);
    if (value[FLUSHED] !== 1'b1) fail($sformatf("%s: FLUSHED not set by the core reset", what));
    reg_read(STATUS, value);
    if (value[3:0] !== 4'(model_queue.size())) begin
      fail($sformatf("%s: STATUS %h, expected the %0d pushes since the sweep", what, value, model_queue.size()));
    end
    clear_events();
  endtask

  static task core_reset_pulse(int core_cycles = CORE_RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (core_cycles) @(negedge core_clk);
    core_rst_n = 1;
  endtask

  static task fab_reset_pulse(int fab_cycles = RESET_FAB_CYCLES);
    @(negedge fab_clk);
    fab_rst_n = 0;
    repeat (fab_cycles) @(negedge fab_clk);
    fab_rst_n = 1;
  endtask

  // Fabric reset sampled low at edges first .. first + length - 1
  static task fab_reset_at(int first, int length = RESET_FAB_CYCLES);
    while (int'(fab_cycle) < first - 1) @(negedge fab_clk);
    fab_rst_n = 0;
    while (int'(fab_cycle) < first + length - 1) @(negedge fab_clk);
    fab_rst_n = 1;
  endtask

  // Codeblocks for every descriptor the model still holds, then a few fresh ones
  static task follow_up(string what, int count = 2);
    desc_t list[$];
    foreach (model_queue[i]) queue_codeblock(model_queue[i], DIST_UNIFORM);
    for (int i = 0; i < count; i++) list.push_back(random_desc(take_tag(), NCB_EFF_MIN, 1500, chance(30), 2000));
    send_codeblocks(list, DIST_UNIFORM, what);
  endtask

  // Staging writes of a descriptor, without the push
  static task stage_desc(desc_t d);
    reg_write(DESC_TAG_QM, 32'(d.tag & 255) | 32'(d.qm & 15) << 8);
    reg_write(DESC_E, 32'(d.e));
    reg_write(DESC_K0, 32'(d.k0));
    reg_write(DESC_NCB, 32'(d.ncb));
    reg_write(DESC_FILLER, 32'(d.fs) | 32'(d.fl) << 16);
    reg_write(DESC_ZC, 32'(d.zc));
  endtask

  // Redundancy version starts at Ncb = 12672, Zc = 384 (base graph 1)
  static function int rv_k0(int rv);
    int k0_rv[4] = '{0, 3072, 6144, 10752};
    return k0_rv[rv];
  endfunction

  static task run_workload();
    real rate;
    real norep = 1000.0;
    real rep = 1000.0;
    real stream;
    desc_t list[$];
    int unsigned beats_after_first;

    // Largest codeblocks without repetition, one at a time with the input FIFO full
    for (int rv = 0; rv < 4; rv++) list.push_back(make_desc(0, 8, 12672, rv_k0(rv), 12672, 0, 0, 384));
    for (int rv = 0; rv < 4; rv++) list.push_back(make_desc(0, 8, 12288, rv_k0(rv), 12672, 7672, 8, 384));
    for (int rv = 0; rv < 4; rv += 2) list.push_back(make_desc(0, 8, 12288, rv_k0(rv), 12672, 7296, 384, 384));
    foreach (list[i]) begin
      list[i].tag = take_tag();
      measure_codeblock(list[i], DIST_UNIFORM, rate);
      if (rate < norep) norep = rate;
    end
    $display("FIGURE llr_rate_norep %0.2f", norep);

    // Repetition: all streams on one word, on one bank in different words, each also from an odd first
    // position, odd lane offsets, random alignments, the smallest admitted buffers of base graph 2, and the slowest
    // short and limited buffers of the repetition sweeps
    list.delete();
    list.push_back(make_desc(0, 8, 16384, 0, 2048, 0, 0, 64));
    list.push_back(make_desc(0, 8, 16384, 5, 2048, 0, 0, 64));
    list.push_back(make_desc(0, 8, 16384, 0, 2100, 1000, 52, 64));
    list.push_back(make_desc(0, 8, 16384, 0, 128, 0, 0, 2));
    list.push_back(make_desc(0, 8, 8704, 0, 8192, 0, 0, 256));
    list.push_back(make_desc(0, 8, 8704, 51, 8192, 0, 0, 256));
    list.push_back(make_desc(0, 8, 8712, 0, 8192, 0, 0, 256));
    list.push_back(make_desc(0, 8, 8696, 7, 8192, 0, 0, 256));
    for (int i = 0; i < 4; i++) begin
      desc_t d = random_desc(0, 1600, 6000, 1, 16000, 8);
      int low = (d.ncb - d.fl) / 8 + 1;
      d.e = 8 * random_range(low > 1000 ? low : 1000, 2000);
      list.push_back(d);
    end

    // Base graph 2 at Zc = 3 (Ncb = 150, filler ending at 24) with 8 and 22 filler bits, 16 laps a stream. Zc = 2
    // has Ncb = 100, below the push floor.
    list.push_back(make_desc(0, 8, 8 * 16 * 142, 39, 150, 16, 8, 3));
    list.push_back(make_desc(0, 8, 8 * (16 * 142 + 64), 39, 150, 16, 8, 3));
    list.push_back(make_desc(0, 8, 8 * 16 * 128, 39, 150, 2, 22, 3));
    list.push_back(make_desc(0, 8, 8 * (16 * 128 + 64), 39, 150, 2, 22, 3));

    // Slowest accepted short buffer of the sweep (Ncb' = 129 split into runs of 111 and 18 positions, streams 65
    // positions apart), the same geometry in a codeblock of 2.5 laps, the slowest case of the search on the RTL with
    // the floor of 128 (Ncb' = 128 in runs of 3 and 125, streams 63 apart), and the slowest limited buffer (all
    // streams on one word)
    list.push_back(make_desc(0, 8, 17032, 72, 131, 111, 2, 31));
    list.push_back(make_desc(0, 8, 2584, 72, 131, 111, 2, 31));
    list.push_back(make_desc(0, 8, 16888, 251, 254, 3, 126, 55));
    list.push_back(make_desc(0, 8, 21880, 1248, 2882, 1517, 147, 208));

    // Slowest accepted short buffers found on 32-LLR bank words: Ncb' = 136 in runs of 132 and 4 positions, so that
    // every lap closes four words of one or two lanes around the filler span and the wrap, with the streams 36 and
    // 100 positions apart, at 16 laps and at 2.7 laps, at Zc = 15 and 31
    list.push_back(make_desc(0, 8, 17696, 119, 164, 132, 28, 15));
    list.push_back(make_desc(0, 8, 18208, 107, 164, 132, 28, 15));
    list.push_back(make_desc(0, 8, 2976, 37, 164, 132, 28, 15));
    list.push_back(make_desc(0, 8, 18208, 107, 228, 132, 92, 31));

    // All eight streams on one word of Ncb' = 136 in runs of 132 and 4 positions at Zc = 63, three laps a stream
    // (E/Qm = 3 Ncb'), the slowest accepted codeblock found on release 4.0 after the run-end holds
    list.push_back(make_desc(0, 8, 3264, 129, 227, 132, 91, 63));

    // A short buffer's rate depends on the round-robin state that the codeblock before it leaves in the bank
    // arbiters, by up to a quarter for the short case of 2.5 laps. Each case of Ncb' below 140 therefore runs after
    // itself, after the case before it in the list and after four short codeblocks without repetition whose lengths
    // step by one beat, and counts with the lowest of the six rates. Longer buffers moved by 0.2% at most with the
    // preceding codeblock (specification, section Short buffers and the push floor) and run once.
    foreach (list[i]) begin
      real lowest = 1000.0;
      real highest = 0.0;
      int steps = list[i].ncb - list[i].fl < 140 ? 6 : 1;
      for (int step = 0; step < steps; step++) begin
        desc_t previous = make_desc(0, 8, 16 * (2 + step), 0, 128, 0, 0, 2);
        if (step == 0) previous = list[i];
        if (step == 1) previous = list[i == 0 ? list.size() - 1 : i - 1];
        previous.tag = take_tag();
        queue_codeblock(previous, DIST_UNIFORM);
        push_expect(previous, 1);
        list[i].tag = take_tag();
        measure_codeblock(list[i], DIST_UNIFORM, rate);
        if (rate < lowest) lowest = rate;
        if (rate > highest) highest = rate;
      end
      $display("rate %5.2f to %5.2f over %0d measurements: %s", lowest, highest, steps, desc_text(list[i]));
      if (lowest < rep) rep = lowest;
    end
    $display("FIGURE llr_rate_rep_worst %0.2f", rep);

    // Back-to-back codeblocks, timed between the last words of the first and the last codeblock
    wait_drained("before the stream");
    list.delete();
    for (int rv = 0; rv < 4; rv++) list.push_back(make_desc(take_tag(), 8, 12672, rv_k0(rv), 12672, 0, 0, 384));
    last_word_cycles.delete();
    send_codeblocks(list, DIST_UNIFORM, "stream");
    beats_after_first = 0;
    for (int i = 1; i < list.size(); i++) beats_after_first += beats_of(list[i]);
    stream = 16.0 * real'(beats_after_first) / real'(last_word_cycles[list.size() - 1] - last_word_cycles[0]);
    $display("FIGURE llr_rate_norep_stream %0.2f", stream);

    // Short codeblocks of the slowest accepted geometry back to back under repetition, timed the same way, so that
    // the end of each codeblock and the set swaps between them count too
    wait_drained("before the repetition stream");
    list.delete();
    for (int i = 0; i < 8; i++) list.push_back(make_desc(take_tag(), 8, 2584, 72, 131, 111, 2, 31));
    last_word_cycles.delete();
    send_codeblocks(list, DIST_UNIFORM, "repetition stream");
    beats_after_first = 0;
    for (int i = 1; i < list.size(); i++) beats_after_first += beats_of(list[i]);
    stream = 16.0 * real'(beats_after_first) / real'(last_word_cycles[list.size() - 1] - last_word_cycles[0]);
    $display("FIGURE llr_rate_rep_stream %0.2f", stream);
  endtask

  static task run_modes();
    desc_t list[$];
    in_gap_pct = 10;
    send_cases("modes");

    // Random codeblocks within Ncb', all modulations
    for (int i = 0; i < 48; i++) list.push_back(random_desc(take_tag(), NCB_EFF_MIN, 3000, 0, 6000));
    send_codeblocks(list, DIST_UNIFORM, "random modes");
  endtask

  static task run_repeat();
    desc_t list[$];
    in_gap_pct = 5;
    send_cases("repeat");

    // Ncb' of 129 split by the filler into runs of 100 and 29 positions. The engine runs at about 9 LLRs a cycle
    // here, so the gather buffers fill up. The streams are 64 positions apart in the first codeblock and on one word
    // in the others, which then bind while words of the one before still wait there. Small values keep the sums
    // exact.
    list.push_back(make_desc(take_tag(), 8, 8 * (2 * 129 + 64), 0, 133, 100, 4, 7));
    list.push_back(make_desc(take_tag(), 8, 8 * 2 * 129, 0, 133, 100, 4, 7));
    list.push_back(make_desc(take_tag(), 6, 6 * 2 * 129, 20, 133, 100, 4, 7));
    send_codeblocks(list, DIST_SMALL, "small Ncb' back to back");
    list.delete();

    // Random repetition with saturating LLRs, judged against the order bounds
    for (int i = 0; i < 24; i++) list.push_back(random_desc(take_tag(), NCB_EFF_MIN, 600, 1, 4000));
    send_codeblocks(list, DIST_LARGE, "random repetition");
    list.delete();
    for (int i = 0; i < 6; i++) list.push_back(random_desc(take_tag(), NCB_EFF_MIN, 200, 1, 3000));
    send_codeblocks(list, DIST_EXTREME, "extreme values");

    // Longest codeblock over the largest buffer
    list.delete();
    list.push_back(make_desc(take_tag(), 8, 131064, 777, 12672, 5000, 100, 384));
    send_codeblocks(list, DIST_LARGE, "largest E");
  endtask

  static task run_backpressure();
    desc_t list[$];
    in_gap_pct = 35;
    out_ready_pct = 40;
    for (int i = 0; i < 32; i++) list.push_back(random_desc(take_tag(), NCB_EFF_MIN, 2500, chance(30), 5000));
    send_codeblocks(list, DIST_UNIFORM, "random gaps");

    // Long output stall: the drain, the swap, the accumulation and then the input stall behind it
    list.delete();
    in_gap_pct = 0;
    out_ready_hold = 1;
    llr_out_ready = 0;
    for (int i = 0; i < 4; i++) list.push_back(make_desc(take_tag(), 8, 6000, 100 * i, 6000, 0, 0, 100));
    foreach (list[i]) queue_codeblock(list[i], DIST_UNIFORM);
    foreach (list[i]) push_when_room(list[i]);
    wait_core(3000);
    if (stall_run < 100) fail("input not stalled by a held output");
    out_ready_hold = 0;
    out_ready_pct = 70;
    check_quiet("long stall");
    out_ready_pct = 100;
  endtask

  // Each push answered ERROR with DESC_REFUSED alone, and nothing queued
  static task push_refused(desc_t list[$]);
    foreach (list[i]) begin
      if (desc_accepted(list[i])) fail($sformatf("bench: %s is not a refusal case", desc_text(list[i])));
      push_expect(list[i], 0);
      reg_expect(EVENTS, 32'h2, $sformatf("refusal of %s", desc_text(list[i])));
      reg_expect(STATUS, 32'h20, "queue after a refusal");
      clear_events();
    end
  endtask

  static task run_desc_errors();
    desc_t bad[$];
    desc_t list[$];
    logic [31:0] value;
    bit error;
    int id;

    // Every refusal rule, each on its own
    bad.push_back(make_desc(1, 0, 16, 0, 200, 0, 0, 8));
    bad.push_back(make_desc(1, 3, 18, 0, 200, 0, 0, 8));
    bad.push_back(make_desc(1, 5, 20, 0, 200, 0, 0, 8));
    bad.push_back(make_desc(1, 7, 21, 0, 200, 0, 0, 8));
    bad.push_back(make_desc(1, 10, 20, 0, 200, 0, 0, 8));
    bad.push_back(make_desc(1, 15, 30, 0, 200, 0, 0, 8));
    bad.push_back(make_desc(1, 8, 0, 0, 200, 0, 0, 8));
    bad.push_back(make_desc(1, 8, 4, 0, 200, 0, 0, 8));
    bad.push_back(make_desc(1, 4, 18, 0, 200, 0, 0, 8));
    bad.push_back(make_desc(1, 6, 20, 0, 200, 0, 0, 8));
    bad.push_back(make_desc(1, 2, 131071, 0, 200, 0, 0, 8));
    bad.push_back(make_desc(1, 2, 16, 0, 127, 0, 0, 8));
    bad.push_back(make_desc(1, 2, 16, 0, 0, 0, 0, 8));
    bad.push_back(make_desc(1, 2, 16, 0, 12673, 0, 0, 8));
    bad.push_back(make_desc(1, 2, 16, 0, 16383, 0, 0, 8));
    bad.push_back(make_desc(1, 2, 16, 0, 200, 0, 0, 1));
    bad.push_back(make_desc(1, 2, 16, 0, 200, 0, 0, 0));
    bad.push_back(make_desc(1, 2, 16, 0, 200, 0, 0, 385));
    bad.push_back(make_desc(1, 2, 16, 0, 200, 0, 0, 511));
    bad.push_back(make_desc(1, 2, 16, 200, 200, 0, 0, 8));
    bad.push_back(make_desc(1, 2, 16, 16383, 200, 0, 0, 8));
    bad.push_back(make_desc(1, 2, 16, 0, 200, 0, 200, 8));
    bad.push_back(make_desc(1, 2, 16, 0, 200, 190, 50, 8));
    bad.push_back(make_desc(1, 2, 16, 0, 200, 100, 101, 8));
    bad.push_back(make_desc(1, 2, 16, 0, 200, 16383, 16383, 8));
    push_refused(bad);

    // Only 32-bit accesses, and refused ones leave the registers alone
    reg_write(DESC_E, 32'h1234);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_access(1, DESC_E, 32'h5555, 3'(size), error, value);
      if (!error) fail($sformatf("write with hsize %0d answered OKAY", size));
      ahb_access(0, DESC_E, 32'h0, 3'(size), error, value);
      if (!error) fail($sformatf("read with hsize %0d answered OKAY", size));
    end
    reg_expect(DESC_E, 32'h1234, "staging after refused accesses");

    // Byte address bits 1:0 are ignored
    reg_write(DESC_K0 | 8'h3, 32'h0155);
    reg_expect(DESC_K0 | 8'h1, 32'h0155, "DESC_K0 through haddr[1:0] = 1");
    reg_expect(DESC_K0, 32'h0155, "DESC_K0 written through haddr[1:0] = 3");

    // IDLE and BUSY transfers with the slave selected have no effect, not even on PUSH
    stage_desc(make_desc(3, 2, 128, 0, 128, 0, 0, 2));
    for (int trans = 0; trans < 2; trans++) begin
      id = ahb_post(1, PUSH, 32'h1, 3'd2, 1, 0, 2'(trans));
      ahb_wait(id, error, value);
      if (error) fail("IDLE or BUSY transfer answered ERROR");
    end
    reg_expect(STATUS, 32'h20, "IDLE and BUSY transfers to PUSH");
    reg_expect(EVENTS, 32'h0, "IDLE and BUSY transfers to PUSH");

    // Field widths, read-only and unmapped offsets
    reg_write(DESC_TAG_QM, 32'hffffffff);
    reg_write(DESC_E, 32'hffffffff);
    reg_write(DESC_K0, 32'hffffffff);
    reg_write(DESC_NCB, 32'hffffffff);
    reg_write(DESC_FILLER, 32'hffffffff);
    reg_write(DESC_ZC, 32'hffffffff);
    reg_expect(DESC_TAG_QM, 32'h00000fff, "DESC_TAG_QM width");
    reg_expect(DESC_E, 32'h0001ffff, "DESC_E width");
    reg_expect(DESC_K0, 32'h00003fff, "DESC_K0 width");
    reg_expect(DESC_NCB, 32'h00003fff, "DESC_NCB width");
    reg_expect(DESC_FILLER, 32'h3fff3fff, "DESC_FILLER width");
    reg_expect(DESC_ZC, 32'h000001ff, "DESC_ZC width");
    reg_expect(PUSH, 32'h0, "PUSH read");
    reg_write(STATUS, 32'hffffffff);
    reg_write(ERROR_TAG, 32'hffffffff);
    reg_write(CB_COUNT, 32'hffffffff);
    for (int offset = 'h1c; offset < 'h100; offset += 4) begin
      if (offset inside {'h20, 'h24, 'h28, 'h2c, 'h30}) continue;
      reg_write(8'(offset), 32'hffffffff);
      reg_expect(8'(offset), 32'h0, "unmapped offset");
    end
    reg_expect(STATUS, 32'h20, "STATUS after writes");
    reg_expect(ERROR_TAG, 32'h0, "ERROR_TAG after writes");
    reg_expect(CB_COUNT, 32'h0, "CB_COUNT after writes");
    reg_expect(EVENTS, 32'h0, "EVENTS after writes");

    // Interrupt from a refusal, masked, and cleared by writing one
    reg_write(IRQ_ENABLE, 32'hffffffff);
    irq_enable = 7'h7f;
    reg_expect(IRQ_ENABLE, 32'h7f, "IRQ_ENABLE width");
    wait_fab(4);
    if (sts_irq !== 1'b0) fail("sts_irq with no event");
    push_expect(bad[0], 0);
    wait_fab(2);
    if (sts_irq !== 1'b1) fail("sts_irq low after a refusal with the interrupt enabled");
    reg_write(IRQ_ENABLE, 32'h7d);
    irq_enable = 7'h7d;
    wait_fab(2);
    if (sts_irq !== 1'b0) fail("sts_irq high with DESC_REFUSED masked");
    reg_write(IRQ_ENABLE, 32'h7f);
    irq_enable = 7'h7f;
    clear_events();
    wait_fab(2);
    if (sts_irq !== 1'b0) fail("sts_irq high after EVENTS was cleared");

    // Full queue: eight taken and counted at once, the ninth refused, then all eight codeblocks
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      desc_t d = random_desc(take_tag(), NCB_EFF_MIN, 400, 0, 800);
      list.push_back(d);
      push_expect(d, 1);
      reg_expect(STATUS, 32'h60 | 32'(i + 1) | (i == QUEUE_DEPTH - 1 ? 32'h10 : 32'h0), "level after a push");
    end
    push_expect(random_desc(next_tag, NCB_EFF_MIN, 400, 0, 800), 0);
    reg_expect(EVENTS, 32'h2, "refusal of a push to a full queue");
    reg_expect(STATUS, 32'h78, "full queue after a refusal");
    if (sts_irq !== 1'b1) fail("sts_irq low after a refusal to a full queue");
    clear_events();
    foreach (list[i]) queue_codeblock(list[i], DIST_UNIFORM);
    check_quiet("full queue drained");
    clear_events();

    // Smallest accepted buffers, Ncb' = 128: no filler, filler splitting the buffer, k0 inside the filler, filler
    // at either end and nearly all of the largest buffer, without and with repetition
    list.delete();
    list.push_back(make_desc(take_tag(), 2, 128, 0, 128, 0, 0, 2));
    list.push_back(make_desc(take_tag(), 8, 1024, 127, 128, 0, 0, 384));
    list.push_back(make_desc(take_tag(), 2, 128, 5, 200, 10, 72, 2));
    list.push_back(make_desc(take_tag(), 6, 768, 30, 200, 10, 72, 3));
    list.push_back(make_desc(take_tag(), 4, 256, 199, 200, 128, 72, 7));
    list.push_back(make_desc(take_tag(), 8, 960, 0, 200, 0, 72, 2));
    list.push_back(make_desc(take_tag(), 8, 2048, 6000, 12672, 32, 12544, 384));
    foreach (list[i]) if (!desc_accepted(list[i])) fail($sformatf("bench: %s refused", desc_text(list[i])));
    send_codeblocks(list, DIST_SMALL, "Ncb' of 128");
    clear_events();

    // The same shapes one step below the floor, then the former floors (Ncb' of 64 and 16) and the slowest short
    // buffers of the first repetition sweep (Ncb' of 68, 69 and 71)
    bad.delete();
    bad.push_back(make_desc(1, 2, 128, 0, 127, 0, 0, 2));
    bad.push_back(make_desc(1, 8, 1024, 126, 127, 0, 0, 384));
    bad.push_back(make_desc(1, 2, 128, 5, 200, 10, 73, 2));
    bad.push_back(make_desc(1, 6, 768, 30, 200, 10, 73, 3));
    bad.push_back(make_desc(1, 4, 256, 199, 200, 127, 73, 7));
    bad.push_back(make_desc(1, 8, 960, 0, 200, 0, 73, 2));
    bad.push_back(make_desc(1, 8, 2048, 6000, 12672, 32, 12545, 384));
    bad.push_back(make_desc(1, 2, 64, 0, 64, 0, 0, 2));
    bad.push_back(make_desc(1, 8, 512, 63, 64, 0, 0, 384));
    bad.push_back(make_desc(1, 2, 64, 5, 100, 10, 36, 2));
    bad.push_back(make_desc(1, 6, 384, 30, 100, 10, 36, 3));
    bad.push_back(make_desc(1, 4, 128, 99, 100, 64, 36, 7));
    bad.push_back(make_desc(1, 8, 480, 0, 100, 0, 36, 2));
    bad.push_back(make_desc(1, 8, 1024, 6000, 12672, 32, 12608, 384));
    bad.push_back(make_desc(1, 2, 16, 0, 16, 0, 0, 2));
    bad.push_back(make_desc(1, 8, 128, 15, 16, 0, 0, 384));
    bad.push_back(make_desc(1, 2, 16, 5, 100, 10, 84, 2));
    bad.push_back(make_desc(1, 6, 96, 50, 100, 10, 84, 3));
    bad.push_back(make_desc(1, 8, 120, 0, 100, 0, 84, 2));
    bad.push_back(make_desc(1, 8, 12800, 0, 71, 1, 55, 8));
    bad.push_back(make_desc(1, 2, 16, 0, 20, 4, 5, 8));
    bad.push_back(make_desc(1, 8, 9368, 0, 131, 3, 62, 7));
    bad.push_back(make_desc(1, 8, 9232, 0, 81, 1, 13, 8));
    bad.push_back(make_desc(1, 8, 9648, 0, 133, 5, 62, 6));
    push_refused(bad);
    reg_write(IRQ_ENABLE, 32'h0);
    irq_enable = 0;
  endtask

  static task run_tags();
    desc_t d[$];
    int base;

    // Descriptor n of n, n+1, n+2 has no codeblock: only it is lost
    base = next_tag;
    for (int i = 0; i < 3; i++) d.push_back(random_desc(take_tag(), NCB_EFF_MIN, 800, 0, 1200));
    foreach (d[i]) push_expect(d[i], 1);
    queue_codeblock(d[1], DIST_UNIFORM);
    queue_codeblock(d[2], DIST_UNIFORM);
    check_quiet("missing codeblock");
    if (error_desc_tag != 8'(base) || events_expect != 7'b0001001) fail("bench: missing codeblock not set up");
    clear_events();

    // Refused push whose beats still arrive: the codeblock is older than the next descriptor and dropped
    d.delete();
    d.push_back(random_desc(take_tag(), NCB_EFF_MIN, 800, 0, 1200));
    d.push_back(random_desc(take_tag(), NCB_EFF_MIN, 800, 0, 1200));
    d[0].zc = 1;
    push_expect(d[0], 0);
    push_expect(d[1], 1);
    queue_codeblock(d[0], DIST_UNIFORM);
    queue_codeblock(d[1], DIST_UNIFORM);
    check_quiet("refused push with beats");
    if (error_cb_tag != 8'(d[0].tag) || events_expect != 7'b0000111) fail("bench: dropped codeblock not set up");
    clear_events();

    // A first beat that arrives early closes the codeblock short
    d.delete();
    d.push_back(random_desc(take_tag(), 400, 1500, 0, 3000));
    d.push_back(random_desc(take_tag(), NCB_EFF_MIN, 800, 0, 1200));
    d[0].e = 1000 / d[0].qm * d[0].qm;
    push_expect(d[0], 1);
    push_expect(d[1], 1);
    queue_codeblock(d[0], DIST_UNIFORM, beats_of(d[0]) / 2);
    queue_codeblock(d[1], DIST_UNIFORM);
    check_quiet("short codeblock");
    if (error_cb_tag != 8'(d[0].tag) || events_expect != 7'b0010001) fail("bench: short codeblock not set up");
    clear_events();

    // Short close with a single beat, right behind a drop
    d.delete();
    for (int i = 0; i < 3; i++) d.push_back(random_desc(take_tag(), NCB_EFF_MIN, 300, 0, 600));
    if (d[1].e < 6 * d[1].qm) d[1].e = 6 * d[1].qm;
    push_expect(d[1], 1);
    push_expect(d[2], 1);
    queue_codeblock(d[0], DIST_UNIFORM);
    queue_codeblock(d[1], DIST_UNIFORM, 1);
    queue_codeblock(d[2], DIST_UNIFORM);
    check_quiet("drop then short");
    if (error_cb_tag != 8'(d[1].tag)) fail("bench: drop then short not set up");
    clear_events();

    // First beats wait in the FIFO until their descriptor comes, and do not make the block busy
    d.delete();
    d.push_back(random_desc(take_tag(), NCB_EFF_MIN, 800, 0, 1200));
    base = words_seen;
    queue_codeblock(d[0], DIST_UNIFORM);
    wait_core(600);
    if (words_seen != base || expect_words.size() != 0) fail("output before the descriptor was pushed");
    if (sts_busy !== 1'b0) fail("sts_busy high with a first beat waiting and the queue empty");
    push_expect(d[0], 1);
    check_quiet("beats before the descriptor");
    clear_events();

    // Tags wrap: descriptors 254, 255, 0, 1 with codeblock 255 missing
    next_tag = 254;
    d.delete();
    for (int i = 0; i < 4; i++) d.push_back(random_desc(take_tag(), NCB_EFF_MIN, 600, 0, 1000));
    foreach (d[i]) push_expect(d[i], 1);
    queue_codeblock(d[0], DIST_UNIFORM);
    queue_codeblock(d[2], DIST_UNIFORM);
    queue_codeblock(d[3], DIST_UNIFORM);
    check_quiet("tag wrap");
    if (error_desc_tag != 8'd255) fail("bench: tag wrap not set up");
    clear_events();

    // Distance 127 discards the descriptor, distance 128 drops the codeblock
    d.delete();
    d.push_back(random_desc(take_tag(), NCB_EFF_MIN, 600, 0, 1000));
    d.push_back(random_desc((d[0].tag + 127) & 255, NCB_EFF_MIN, 600, 0, 1000));
    push_expect(d[0], 1);
    queue_codeblock(d[1], DIST_UNIFORM);
    wait_core(300);
    push_expect(d[1], 1);
    check_quiet("distance 127");
    clear_events();
    next_tag = (d[1].tag + 1) & 255;
    d.delete();
    d.push_back(random_desc(take_tag(), NCB_EFF_MIN, 600, 0, 1000));
    d.push_back(random_desc((d[0].tag + 128) & 255, NCB_EFF_MIN, 600, 0, 1000));
    push_expect(d[0], 1);
    queue_codeblock(d[1], DIST_UNIFORM);
    queue_codeblock(d[0], DIST_UNIFORM);
    check_quiet("distance 128");
    if (error_cb_tag != 8'(d[1].tag)) fail("bench: distance 128 not set up");
    clear_events();

    // Beats without a first beat after a complete codeblock are discarded, and the first of them reports CB_LONG
    d.delete();
    d.push_back(random_desc(take_tag(), NCB_EFF_MIN, 600, 0, 1000));
    d.push_back(random_desc(take_tag(), NCB_EFF_MIN, 600, 0, 1000));
    push_expect(d[0], 1);
    push_expect(d[1], 1);
    queue_codeblock(d[0], DIST_UNIFORM);
    queue_codeblock(d[0], DIST_UNIFORM, 5, 0);
    queue_codeblock(d[1], DIST_UNIFORM);
    check_quiet("stray beats");
    if (error_cb_tag != 8'(d[0].tag) || events_expect != 7'b1000001) fail("bench: stray beats not set up");
    clear_events();
  endtask

  // Pushes of fresh tags until two have been taken after a refused one
  static task push_around_reset(output int refused);
    bit error;
    int taken_after = 0;
    bit seen_error = 0;
    refused = 0;
    while (taken_after < 2) begin
      desc_t d = random_desc(take_tag(), NCB_EFF_MIN, 300, 0, 400);
      push_desc(d, error);
      if (error) begin
        seen_error = 1;
        refused++;
      end else if (seen_error) begin
        taken_after++;
      end
      wait_fab(random_range(0, 6));
    end
  endtask

  static task run_core_reset();
    desc_t d[$];
    desc_t big;
    int refused;
    int unsigned accepted_before;

    // Mid-codeblock: A drains while B is half received, and pushes go on across the reset
    d.push_back(make_desc(take_tag(), 8, 12672, 0, 12672, 0, 0, 384));
    d.push_back(make_desc(take_tag(), 8, 12672, 6144, 12672, 0, 0, 384));
    push_expect(d[0], 1);
    push_expect(d[1], 1);
    queue_codeblock(d[0], DIST_UNIFORM);
    queue_codeblock(d[1], DIST_UNIFORM, 400);
    while (beats_accepted < 792 + 300) @(posedge core_clk);
    if (words_seen == 0) fail("bench: codeblock A not draining at the reset");
    fork
      begin
        wait_fab(30);
        core_reset_pulse(CORE_RESET_CYCLES + 7);
      end
      push_around_reset(refused);
    join
    queue_codeblock(d[1], DIST_UNIFORM, 392, 0);
    after_core_reset("after the core reset mid-codeblock", 0);
    follow_up("after the core reset mid-codeblock");
    if (refused == 0) fail("no push refused around the core reset");

    // The second review's case: codeblock n lost in the FIFO, n, n+1 and n+2 pushed again, n+1 and n+2 arrive
    d.delete();
    for (int i = 0; i < 3; i++) d.push_back(random_desc(take_tag(), 200, 1500, 0, 2000));
    queue_codeblock(d[0], DIST_UNIFORM);
    wait_core(200);
    core_reset_pulse();
    after_core_reset("codeblock lost in the FIFO");
    foreach (d[i]) push_expect(d[i], 1);
    queue_codeblock(d[1], DIST_UNIFORM);
    queue_codeblock(d[2], DIST_UNIFORM);
    check_quiet("descriptors pushed again");
    if (error_desc_tag != 8'(d[0].tag) || events_expect != 7'b0001001) fail("bench: lost codeblock not set up");
    clear_events();

    // First beat offered in the first cycle after the reset ends, taken only after the sweep
    d.delete();
    d.push_back(random_desc(take_tag(), NCB_EFF_MIN, 600, 0, 1000));
    in_pause = 1;
    queue_codeblock(d[0], DIST_UNIFORM);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (CORE_RESET_CYCLES - 1) @(negedge core_clk);
    @(posedge core_clk);
    in_pause = 0;
    accepted_before = beats_accepted;
    @(negedge core_clk);
    core_rst_n = 1;
    repeat (READY_AFTER_RESET + 2) @(negedge core_clk);
    if (beats_accepted == accepted_before) fail("first beat not taken after the sweep");
    $display("first beat offered from edge E of a core reset taken %0d cycles after it",
             first_accept_cycle - core_release_cycle);
    after_core_reset("first beat at the end of the reset", 0);
    push_expect(d[0], 1);
    check_quiet("first beat at the end of the reset");
    clear_events();

    // Unwritten positions read zero after a larger codeblock in the same set, and after the sweep
    d.delete();
    d.push_back(make_desc(take_tag(), 8, 12672, 3072, 12672, 0, 0, 384));
    d.push_back(make_desc(take_tag(), 6, 6000, 0, 12000, 7000, 100, 300));
    d.push_back(make_desc(take_tag(), 4, 4000, 2000, 11000, 0, 0, 384));
    d.push_back(make_desc(take_tag(), 2, 1000, 0, 9000, 100, 1000, 200));
    send_codeblocks(d, DIST_UNIFORM, "unwritten after larger");
    clear_events();
    big = make_desc(take_tag(), 8, 12672, 0, 12672, 0, 0, 384);
    push_expect(big, 1);
    queue_codeblock(big, DIST_LARGE, 500);
    while (model_state != ACCUMULATE || model_beats_taken < 450) @(posedge core_clk);
    wait_core(100);
    core_reset_pulse();
    after_core_reset("codeblock cut by the reset");
    d.delete();
    d.push_back(make_desc(take_tag(), 2, 200, 0, 12672, 0, 0, 384));
    d.push_back(make_desc(take_tag(), 8, 400, 100, 12672, 0, 0, 384));
    d.push_back(make_desc(take_tag(), 2, 200, 6000, 12672, 0, 0, 384));
    send_codeblocks(d, DIST_UNIFORM, "unwritten after the sweep");
    clear_events();
  endtask

  static task run_fab_reset();
    desc_t d[$];
    logic [31:0] value;
    int id;
    int ids[$];
    bit error;
    logic [31:0] rdata;
    int edge_r;
    int edge_a;

    // Descriptors queued and beats waiting in the FIFO across a fabric reset
    out_ready_hold = 1;
    llr_out_ready = 0;
    for (int i = 0; i < 5; i++) d.push_back(make_desc(take_tag(), 8, 4096, 512 * i, 4096, 0, 0, 64));
    foreach (d[i]) push_expect(d[i], 1);
    foreach (d[i]) queue_codeblock(d[i], DIST_UNIFORM);
    while (stall_run < 64) @(posedge core_clk);
    reg_write(IRQ_ENABLE, 32'h7f);
    irq_enable = 7'h7f;
    push_expect(make_desc(0, 3, 9, 0, 128, 0, 0, 2), 0);
    wait_fab(2);
    if (sts_irq !== 1'b1) fail("sts_irq low with DESC_REFUSED enabled");
    fab_reset_pulse();
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a fabric reset");
    reg_read(STATUS, value);
    if (value[3:0] == 0) fail("queue empty after a fabric reset with descriptors queued");
    out_ready_hold = 0;
    check_quiet("queue kept by a fabric reset");
    clear_events();

    // Address phase sampled in every cycle from two before edge R to one after edge E, with ahb_hready
    // driven by the other slave. The write is executed after the reset unless it completed by edge R.
    other_wait_max = 0;
    for (int offset = -2; offset <= RESET_FAB_CYCLES + 1; offset++) begin
      @(negedge fab_clk);
      edge_r = int'(fab_cycle) + 6;
      edge_a = edge_r + offset;
      if (offset % 2 != 0) void'(ahb_post(1, 8'h80, 32'h0, 3'd2, 0, edge_a - 1));
      id = ahb_post(1, DESC_K0, 32'(100 + offset + 2), 3'd2, 1, edge_a);
      fab_reset_at(edge_r);
      while (!ahb_done.exists(id)) @(ahb_completed);
      if (int'(ahb_accept_cycle[id]) != edge_a) begin
        fail($sformatf("bench: address phase at edge %0d, planned %0d", ahb_accept_cycle[id], edge_a));
      end
      if (edge_a >= edge_r && int'(ahb_done_cycle[id]) <= edge_r + RESET_FAB_CYCLES) begin
        fail($sformatf("access addressed %0d cycles after edge R completed before edge E", offset));
      end
      value = int'(ahb_done_cycle[id]) <= edge_r ? 32'h0 : 32'(100 + offset + 2);
      ahb_wait(id, error, rdata);
      if (error) fail($sformatf("write addressed %0d cycles after edge R answered ERROR", offset));
      reg_expect(DESC_K0, value, $sformatf("write addressed %0d cycles after edge R", offset));
    end
    other_wait_max = 2;

    // Push in the first cycle after the reset ends: its staging write is addressed at edge E
    d.delete();
    d.push_back(random_desc(take_tag(), NCB_EFF_MIN, 800, 0, 1000));
    @(negedge fab_clk);
    edge_r = int'(fab_cycle) + 4;
    ids.push_back(ahb_post(1, DESC_TAG_QM, 32'(d[0].tag) | 32'(d[0].qm) << 8, 3'd2, 1,
                           edge_r + RESET_FAB_CYCLES));
    ids.push_back(ahb_post(1, DESC_E, 32'(d[0].e)));
    ids.push_back(ahb_post(1, DESC_K0, 32'(d[0].k0)));
    ids.push_back(ahb_post(1, DESC_NCB, 32'(d[0].ncb)));
    ids.push_back(ahb_post(1, DESC_FILLER, 32'(d[0].fs) | 32'(d[0].fl) << 16));
    ids.push_back(ahb_post(1, DESC_ZC, 32'(d[0].zc)));
    ids.push_back(ahb_post_push(d[0]));
    fab_reset_at(edge_r);
    foreach (ids[i]) begin
      ahb_wait(ids[i], error, rdata);
      if (error) fail($sformatf("access %0d of a push at the end of a fabric reset answered ERROR", i));
    end
    ids.delete();
    queue_codeblock(d[0], DIST_UNIFORM);
    check_quiet("push in the first cycle after a fabric reset");

    // A push addressed at edge R is held through the reset and refused on the cleared staging registers
    d.delete();
    d.push_back(random_desc(take_tag(), NCB_EFF_MIN, 800, 0, 1000));
    stage_desc(d[0]);
    @(negedge fab_clk);
    edge_r = int'(fab_cycle) + 4;
    id = ahb_post_push(d[0], edge_r);
    fab_reset_at(edge_r);
    ahb_wait(id, error, rdata);
    if (!error) fail("push held through a fabric reset answered OKAY");
    reg_expect(DESC_TAG_QM, 32'h0, "staging cleared by the fabric reset");
    queue_codeblock(d[0], DIST_UNIFORM);
    follow_up("push held through a fabric reset", 1);
    clear_events();

    // The block's address phase waits behind the other slave's wait states
    other_wait_max = 4;
    for (int i = 0; i < 40; i++) begin
      ids.push_back(ahb_post(random32() % 2 == 1, 8'(random32()), random32(), 3'd2, 0));
      ids.push_back(ahb_post(1, DESC_K0, 32'(i)));
      ids.push_back(ahb_post(0, DESC_K0, 32'h0));
    end
    for (int i = 0; i < ids.size(); i++) begin
      ahb_wait(ids[i], error, rdata);
      if (i % 3 != 0 && error) fail("access behind the other slave's wait states answered ERROR");
      if (i % 3 == 2 && rdata !== 32'(i / 3)) fail($sformatf("DESC_K0 reads %h, expected %h", rdata, i / 3));
    end
    ids.delete();
    other_wait_max = 2;

    // FLUSHED kept by a fabric reset, and set by a core reset that lies inside a longer fabric reset
    flushed_cases();
    follow_up("after the fabric resets", 3);
  endtask

  static task flushed_cases();
    core_reset_pulse();
    wait_core_ready("core reset before a fabric reset", 1);
    fab_reset_pulse();
    reg_expect(EVENTS, 32'h20, "FLUSHED after a fabric reset that follows a core reset");
    after_core_reset("fabric reset after a core reset", 0);
    reg_expect(EVENTS, 32'h0, "EVENTS cleared");
    fork
      fab_reset_pulse(RESET_FAB_CYCLES * 4);
      begin
        wait_fab(RESET_FAB_CYCLES);
        core_reset_pulse();
      end
    join
    after_core_reset("core reset inside a fabric reset");
  endtask

  // Push whose PUSH is addressed at edge A, with a core reset starting a given number of core cycles after
  // three fab_clk cycles before A, or a fabric reset starting offset fab_clk cycles after A
  static task push_with_reset(bit core, int offset);
    desc_t d = random_desc(take_tag(), NCB_EFF_MIN, 500, 0, 800);
    bit error;
    logic [31:0] rdata;
    int id;
    int edge_a;
    int done_cycle;
    stage_desc(d);
    @(negedge fab_clk);
    edge_a = int'(fab_cycle) + 6;
    id = ahb_post_push(d, edge_a);
    if (core) begin
      while (int'(fab_cycle) < edge_a - 3) @(negedge fab_clk);
      repeat (offset) @(negedge core_clk);
      core_reset_pulse();
    end else begin
      fab_reset_at(edge_a + offset);
    end
    while (!ahb_done.exists(id)) @(ahb_completed);
    done_cycle = int'(ahb_done_cycle[id]);
    ahb_wait(id, error, rdata);
    if (error && !core && done_cycle <= edge_a + offset) begin
      fail("push completed by edge R of a fabric reset answered ERROR");
    end
    if (!core && done_cycle > edge_a + offset && !error) fail("push held through a fabric reset answered OKAY");
    if (core) after_core_reset($sformatf("core reset at %0d of a push", offset));
    queue_codeblock(d, DIST_UNIFORM);
    follow_up($sformatf("%s reset at offset %0d of a push", core ? "core" : "fabric", offset), 1);
    clear_events();
  endtask

  static task run_resets();
    // Minimum length: together, core alone, fabric alone
    fork
      core_reset_pulse();
      fab_reset_pulse();
    join
    after_core_reset("both resets");
    follow_up("after both resets", 3);
    core_reset_pulse();
    after_core_reset("core reset alone");
    follow_up("after a core reset", 3);
    fab_reset_pulse();
    follow_up("after a fabric reset", 3);
    clear_events();

    // FLUSHED through fabric resets
    flushed_cases();

    // Reset start moved over every cycle of a push and its crossing into the core
    for (int offset = -3; offset <= 6; offset++) push_with_reset(0, offset);
    for (int offset = 0; offset <= 30; offset++) push_with_reset(1, offset);
  endtask

  static task run_small();
    desc_t list[$];
    int qm_choice[4] = '{2, 4, 6, 8};

    // The review's case (Zc = 2, E = 96) on the smallest admitted buffer, at every modulation
    for (int i = 0; i < 4; i++) list.push_back(make_desc(take_tag(), qm_choice[i], 96, 0, 128, 0, 0, 2));
    for (int i = 0; i < 120; i++) begin
      desc_t d = random_desc(take_tag(), NCB_EFF_MIN, 160, chance(30), 400);
      d.zc = 2;
      list.push_back(d);
    end
    send_codeblocks(list, DIST_SMALL, "small codeblocks");

    // Unwritten positions after a larger codeblock in the same set
    list.delete();
    list.push_back(make_desc(take_tag(), 4, 2400, 0, 2400, 0, 0, 2));
    list.push_back(make_desc(take_tag(), 2, 96, 0, 128, 0, 0, 2));
    list.push_back(make_desc(take_tag(), 6, 300, 1000, 2000, 0, 0, 2));
    list.push_back(make_desc(take_tag(), 8, 96, 20, 128, 0, 0, 2));
    list.push_back(make_desc(take_tag(), 2, 40, 0, 1200, 0, 0, 2));
    send_codeblocks(list, DIST_UNIFORM, "unwritten after larger");
  endtask

  // Each codeblock alone, its streams ending inside words. The last beat is held back until the engine has
  // emptied the FIFO, so the latency bound of the specification applies from its acceptance.
  static task run_idle();
    desc_t list[$];
    int unsigned accepted_cycle;
    int unsigned latency;
    int unsigned start;
    logic [31:0] value;
    int count;
    list.push_back(make_desc(take_tag(), 2, 12670, 0, 12672, 0, 0, 384));
    list.push_back(make_desc(take_tag(), 8, 12664, 5, 12672, 0, 0, 384));
    list.push_back(make_desc(take_tag(), 6, 1002, 17, 2000, 500, 20, 11));
    list.push_back(make_desc(take_tag(), 4, 276, 3, 128, 0, 0, 2));
    list.push_back(make_desc(take_tag(), 8, 40000, 9, 6000, 100, 50, 200));
    foreach (list[i]) begin
      wait_drained("before idle");
      wait_core(50);
      count = beats_of(list[i]);
      queue_codeblock(list[i], DIST_UNIFORM, count - 1);
      last_word_cycles.delete();
      push_expect(list[i], 1);
      while (in_queue.size() > 0 || in_offered) @(posedge core_clk);
      wait_core(512);
      if (last_word_cycles.size() != 0) fail("codeblock drained before its last beat");
      queue_codeblock(list[i], DIST_UNIFORM, 1, 0);
      while (in_queue.size() > 0 || in_offered) @(posedge core_clk);
      accepted_cycle = core_cycle;
      wait_drained("idle");
      start = fab_cycle;
      while (fab_cycle < start + 8) @(negedge fab_clk);
      reg_read(EVENTS, value);
      if (value[CB_DONE] !== 1'b1) fail("CB_DONE not set 8 fab_clk cycles after the last word");
      reg_expect(CB_COUNT, {16'h0, 16'(cb_count)}, "CB_COUNT 8 fab_clk cycles after the last word");
      clear_events();
      latency = last_word_cycles[0] - accepted_cycle;
      $display("idle: last word %0d cycles after the last beat, bound %0d: %s", latency, words_of(list[i]) + 64,
               desc_text(list[i]));
      if (latency > words_of(list[i]) + 64) begin
        fail($sformatf("last word %0d cycles after the last beat, bound W + 64 = %0d", latency,
                       words_of(list[i]) + 64));
      end
    end
  endtask

  // Codeblocks longer than their descriptors. The model's vectors give the output that the codeblock must have
  // without its extra beats.
  static int long_case[4];

  static task long_setup();
    int qm_choice[4] = '{2, 4, 6, 8};
    load_cases("modes");
    foreach (qm_choice[q]) begin
      long_case[q] = -1;
      foreach (case_desc[i]) begin
        if (long_case[q] < 0 && case_desc[i].qm == qm_choice[q] && case_beats[i] == beats_of(case_desc[i])) begin
          long_case[q] = i;
        end
      end
      if (long_case[q] < 0) fail($sformatf("bench: no complete vector at Qm %0d", qm_choice[q]));
    end
  endtask

  // Pushed and queued vector with extra beats behind it
  static task queue_long(int index, int tag, int extra);
    queue_case(index, tag);
    if (extra > 0) queue_codeblock(case_with_tag(index, tag), DIST_UNIFORM, extra, 0);
  endtask

  // The first extra beat alone, with the FIFO empty and the next descriptor queued. CB_LONG is set within
  // 128 core_clk cycles plus 8 fab_clk cycles, and sts_irq follows one fab_clk cycle later when bit 6 is enabled.
  // The remaining extra beats come after bit 6 has been cleared and must leave it clear.
  static task long_timed(int index, int extra, bit enabled, output desc_t next);
    desc_t d = case_with_tag(index, take_tag());
    logic [31:0] value;
    int unsigned seen;
    realtime bound;
    realtime rise;
    next = case_with_tag(index, take_tag());
    irq_enable = enabled ? 7'h40 : 7'h3e;
    reg_write(IRQ_ENABLE, 32'(irq_enable));
    push_expect(d, 1);
    push_expect(next, 1);
    queue_case(index, d.tag);
    wait_drained("long codeblock");
    wait_fab(12);
    clear_events();
    if (sts_irq !== 1'b0) fail("sts_irq high with EVENTS clear");

    seen = long_events;
    queue_codeblock(d, DIST_UNIFORM, 1, 0);
    while (in_queue.size() > 0 || in_offered) @(posedge core_clk);
    if (long_events != seen + 1) fail("bench: extra beat not taken as the first past a complete codeblock");
    bound = long_accept_time + 128 * period_ns + 8 * 2.5;
    if (enabled) begin
      forever begin
        @(negedge fab_clk);
        rise = $realtime - 1.25;
        if (sts_irq === 1'b1) break;
        if (rise > bound + 2.5) fail($sformatf("sts_irq not high %0.1f ns after the extra beat of codeblock %0d",
                                               rise - long_accept_time, d.tag));
      end
      $display("cb_long: sts_irq %0.1f ns (%0d core cycles) after the extra beat, bound %0.1f ns and a fab_clk cycle",
               rise - long_accept_time, int'((rise - long_accept_time) / period_ns), bound - long_accept_time);
    end else begin
      while ($realtime < bound) begin
        @(negedge fab_clk);
        if (sts_irq !== 1'b0) fail("sts_irq high with CB_LONG masked");
      end
    end
    reg_read(EVENTS, value);
    if (value !== 32'h40) fail($sformatf("EVENTS %h at the CB_LONG bound of codeblock %0d, expected 40", value, d.tag));
    if (sts_irq !== enabled) fail($sformatf("sts_irq %b with CB_LONG set and IRQ_ENABLE %h", sts_irq, irq_enable));
    reg_expect(ERROR_TAG, {16'h0, error_desc_tag, 8'(d.tag)}, "ERROR_TAG after CB_LONG");

    // Write 1 to clear
    reg_write(EVENTS, 32'h3f);
    reg_expect(EVENTS, 32'h40, "CB_LONG after writes of 1 to the other bits");
    reg_write(EVENTS, 32'h40);
    events_expect = 0;
    reg_expect(EVENTS, 32'h0, "CB_LONG after a write of 1");
    wait_fab(2);
    if (sts_irq !== 1'b0) fail("sts_irq high after CB_LONG was cleared");

    if (extra > 1) queue_codeblock(d, DIST_UNIFORM, extra - 1, 0);
    check_quiet($sformatf("%0d extra beats after CB_LONG", extra - 1));
  endtask

  // ERROR_TAG as before a core reset, with no tagged event near it
  static task long_tags_kept(string what);
    reg_expect(ERROR_TAG, {16'h0, error_desc_tag, error_cb_tag}, what);
    error_cb_unknown = 0;
    error_desc_unknown = 0;
  endtask

  static task run_cb_long();
    desc_t d[$];
    desc_t next;
    logic [31:0] value;
    int v;
    int unsigned seen;
    in_gap_pct = 5;
    long_setup();

    // Beats with no codeblock bound since the power-up resets
    queue_codeblock(make_desc(take_tag(), 2, 8, 0, 128, 0, 0, 2), DIST_UNIFORM, 6, 0);
    check_quiet("beats with nothing bound");

    // Every modulation: one extra beat timed, then many extra beats with a first beat right behind them, then many
    // extra beats timed. Bit 6 of IRQ_ENABLE alternates between set and clear.
    foreach (long_case[q]) begin
      v = long_case[q];
      long_timed(v, 1, q % 2 == 0, next);
      d.delete();
      d.push_back(case_with_tag(v, take_tag()));
      push_expect(d[0], 1);
      queue_long(v, next.tag, random_range(2, 150));
      queue_long(v, d[0].tag, 1);
      check_quiet($sformatf("extra beats then a first beat at Qm %0d", case_desc[v].qm));
      clear_events();
      long_timed(v, random_range(20, 140), q % 2 != 0, next);
      queue_case(v, next.tag);
      check_quiet($sformatf("codeblock after extra beats at Qm %0d", case_desc[v].qm));
      clear_events();
    end
    reg_write(IRQ_ENABLE, 32'h0);
    irq_enable = 0;

    // Tag rule at a first beat after extra beats: a descriptor without codeblock is discarded, and a codeblock
    // older than the head right after one extra beat is dropped with its beats
    d.delete();
    for (int i = 0; i < 3; i++) d.push_back(case_with_tag(long_case[i], take_tag()));
    foreach (d[i]) push_expect(d[i], 1);
    queue_long(long_case[0], d[0].tag, 3);
    queue_long(long_case[2], d[2].tag, 0);
    check_quiet("extra beats then a newer tag");
    if (events_expect != 7'b1001001 || error_cb_tag != 8'(d[0].tag) || error_desc_tag != 8'(d[1].tag)) begin
      fail("bench: extra beats then a newer tag not set up");
    end
    clear_events();
    d.delete();
    for (int i = 0; i < 2; i++) d.push_back(case_with_tag(long_case[3], take_tag()));
    foreach (d[i]) push_expect(d[i], 1);
    queue_long(long_case[3], d[0].tag, 1);
    queue_codeblock(make_desc(d[0].tag - 5, 8, 1024, 0, 128, 0, 0, 2), DIST_UNIFORM, 90);
    queue_long(long_case[3], d[1].tag, 0);
    check_quiet("one extra beat then an older tag");
    if (events_expect != 7'b1000101 || error_cb_tag != 8'(d[0].tag - 5)) fail("bench: older tag not set up");
    clear_events();

    // Codeblocks of one beat, whose first beat is also the last
    d.delete();
    for (int i = 0; i < 3; i++) d.push_back(make_desc(take_tag(), 8, 16, 3 * i, 128, 0, 0, 2));
    foreach (d[i]) push_expect(d[i], 1);
    queue_codeblock(d[0], DIST_UNIFORM, 3);
    queue_codeblock(d[1], DIST_UNIFORM, 1);
    queue_codeblock(d[2], DIST_UNIFORM, 2);
    check_quiet("codeblocks of one beat");
    if (error_cb_tag != 8'(d[2].tag)) fail("bench: codeblocks of one beat not set up");
    clear_events();

    // CB_SHORT then CB_LONG, and CB_LONG then CB_SHORT: ERROR_TAG ends with the later one
    d.delete();
    d.push_back(random_desc(take_tag(), 400, 1200, 0, 1600));
    d.push_back(case_with_tag(long_case[1], take_tag()));
    d.push_back(case_with_tag(long_case[2], take_tag()));
    d.push_back(random_desc(take_tag(), 400, 1200, 0, 1600));
    d.push_back(case_with_tag(long_case[0], take_tag()));
    d[0].e = 400 / d[0].qm * d[0].qm;
    d[3].e = 400 / d[3].qm * d[3].qm;
    foreach (d[i]) push_expect(d[i], 1);
    queue_codeblock(d[0], DIST_UNIFORM, beats_of(d[0]) / 2);
    queue_long(long_case[1], d[1].tag, 4);
    check_quiet("short then long");
    if (events_expect != 7'b1010001 || error_cb_tag != 8'(d[1].tag)) fail("bench: short then long not set up");
    clear_events();
    queue_long(long_case[2], d[2].tag, 2);
    queue_codeblock(d[3], DIST_UNIFORM, beats_of(d[3]) / 2);
    queue_long(long_case[0], d[4].tag, 0);
    check_quiet("long then short");
    if (events_expect != 7'b1010001 || error_cb_tag != 8'(d[3].tag)) fail("bench: long then short not set up");
    clear_events();

    // A dropped codeblock's beats right after a complete codeblock raise nothing, however many they are
    d.delete();
    for (int i = 0; i < 2; i++) d.push_back(case_with_tag(long_case[i], take_tag()));
    foreach (d[i]) push_expect(d[i], 1);
    queue_long(long_case[0], d[0].tag, 0);
    queue_codeblock(make_desc(d[0].tag - 3, 2, 16, 0, 128, 0, 0, 2), DIST_UNIFORM, 160);
    queue_long(long_case[1], d[1].tag, 0);
    check_quiet("dropped codeblock after a complete one");
    if (events_expect != 7'b0000101) fail("bench: dropped codeblock not set up");
    clear_events();

    // A first beat that waits for its descriptor ends the codeblock before it, and the extra beats behind it
    // are its own
    d.delete();
    for (int i = 0; i < 2; i++) d.push_back(case_with_tag(long_case[3], take_tag()));
    push_expect(d[0], 1);
    queue_long(long_case[3], d[0].tag, 0);
    queue_long(long_case[3], d[1].tag, 3);
    while (in_queue.size() > 0 || in_offered) @(posedge core_clk);
    wait_core(400);
    reg_read(EVENTS, value);
    if (value[CB_LONG] !== 1'b0) fail("CB_LONG from beats behind a first beat that waits for its descriptor");
    push_expect(d[1], 1);
    check_quiet("first beat waiting after a complete codeblock");
    if (events_expect != 7'b1000001 || error_cb_tag != 8'(d[1].tag)) fail("bench: waiting first beat not set up");
    clear_events();

    // Fabric reset: EVENTS bit 6, IRQ_ENABLE bit 6 and ERROR_TAG cleared, sts_irq low
    d.delete();
    for (int i = 0; i < 2; i++) d.push_back(case_with_tag(long_case[i + 2], take_tag()));
    push_expect(d[0], 1);
    queue_long(long_case[2], d[0].tag, 2);
    check_quiet("long codeblock before a fabric reset");
    reg_write(EVENTS, 32'h3f);
    events_expect = 7'h40;
    reg_write(IRQ_ENABLE, 32'h40);
    irq_enable = 7'h40;
    reg_expect(IRQ_ENABLE, 32'h40, "IRQ_ENABLE bit 6");
    wait_fab(2);
    if (sts_irq !== 1'b1) fail("sts_irq low with CB_LONG enabled");
    fab_reset_pulse();
    reg_expect(EVENTS, 32'h0, "EVENTS after a fabric reset");
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a fabric reset");
    reg_expect(ERROR_TAG, 32'h0, "ERROR_TAG after a fabric reset");
    if (sts_irq !== 1'b0) fail("sts_irq high after a fabric reset");

    // The core keeps its state through a fabric reset, so an extra beat after it still reports
    push_expect(d[1], 1);
    queue_case(long_case[3], d[1].tag);
    wait_drained("complete codeblock before a fabric reset");
    wait_fab(12);
    fab_reset_pulse();
    queue_codeblock(d[1], DIST_UNIFORM, 1, 0);
    check_quiet("extra beat after a fabric reset");
    if (events_expect != 7'b1000000 || error_cb_tag != 8'(d[1].tag)) fail("bench: fabric reset case not set up");
    clear_events();

    // Core reset: EVENTS bit 6, IRQ_ENABLE bit 6, ERROR_TAG and sts_irq kept
    d.delete();
    d.push_back(case_with_tag(long_case[1], take_tag()));
    push_expect(d[0], 1);
    queue_long(long_case[1], d[0].tag, 5);
    check_quiet("long codeblock before a core reset");
    reg_write(EVENTS, 32'h3f);
    events_expect = 7'h40;
    reg_write(IRQ_ENABLE, 32'h40);
    irq_enable = 7'h40;
    wait_fab(2);
    if (sts_irq !== 1'b1) fail("sts_irq low with CB_LONG enabled");
    core_reset_pulse();
    wait_core_ready("core reset with CB_LONG set", 1);
    reg_expect(EVENTS, 32'h60, "EVENTS after a core reset");
    reg_expect(IRQ_ENABLE, 32'h40, "IRQ_ENABLE after a core reset");
    long_tags_kept("ERROR_TAG after a core reset");
    if (sts_irq !== 1'b1) fail("sts_irq low after a core reset with CB_LONG set and enabled");
    clear_events();
    reg_write(IRQ_ENABLE, 32'h0);
    irq_enable = 0;

    // Extra beats across a core reset: the first, before it, reports, and none of the others, before or after it
    d.delete();
    d.push_back(case_with_tag(long_case[0], take_tag()));
    push_expect(d[0], 1);
    queue_long(long_case[0], d[0].tag, 1);
    check_quiet("long codeblock before extra beats across a core reset");
    clear_events();
    queue_codeblock(d[0], DIST_UNIFORM, 400, 0);
    seen = beats_accepted;
    while (beats_accepted < seen + 20) @(posedge core_clk);
    core_reset_pulse();
    if (in_queue.size() < 100) fail("bench: too few extra beats left after the core reset");
    wait_drained("extra beats after a core reset");
    wait_fab(48);
    reg_expect(EVENTS, 32'h20, "extra beats across a core reset");
    long_tags_kept("ERROR_TAG after extra beats across a core reset");
    clear_events();

    // A complete codeblock whose extra beats come only after a core reset
    d.delete();
    for (int i = 0; i < 2; i++) d.push_back(case_with_tag(long_case[2 * i + 1], take_tag()));
    push_expect(d[0], 1);
    queue_case(long_case[1], d[0].tag);
    wait_drained("complete codeblock before a core reset");
    wait_fab(12);
    clear_events();
    core_reset_pulse();
    after_core_reset("complete codeblock before a core reset");
    long_tags_kept("ERROR_TAG after a core reset");
    queue_codeblock(d[0], DIST_UNIFORM, 12, 0);
    check_quiet("extra beats only after a core reset");
    push_expect(d[1], 1);
    queue_long(long_case[3], d[1].tag, 7);
    check_quiet("long codeblock after a core reset");
    if (error_cb_tag != 8'(d[1].tag)) fail("bench: long codeblock after a core reset not set up");
    $display("cb_long: %0d CB_LONG events, %0d vectors compared", long_events, case_checked);
  endtask

  // Directed throughput sweep, not part of the regular runs: each line "Qm E k0 Ncb filler_start filler_len Zc" of
  // the file that +sweep= names is measured like the workload's codeblocks (FIFO filled first, then the push) and
  // checked against the scoreboard. Each result is printed as "SWEEP line rate descriptor".
  static task run_sweep();
    string path;
    string text;
    int fd;
    int fields;
    int qm, e, k0, ncb, fs, fl, zc;
    desc_t list[$];
    real rate;
    if (!$value$plusargs("sweep=%s", path)) fail("sweep: no +sweep=FILE given");
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("sweep: cannot read %s", path));
    while ($fgets(text, fd) > 0) begin
      fields = $sscanf(text, "%d %d %d %d %d %d %d", qm, e, k0, ncb, fs, fl, zc);
      if (fields != 7) fail($sformatf("sweep: line %0d of %s has %0d fields", list.size() + 1, path, fields));
      list.push_back(make_desc(0, qm, e, k0, ncb, fs, fl, zc));
      if (!desc_accepted(list[$])) fail($sformatf("sweep: line %0d is refused by the push rules: %s", list.size(),
                                                  desc_text(list[$])));
    end
    $fclose(fd);
    if (list.size() == 0) fail($sformatf("sweep: no descriptor in %s", path));
    foreach (list[i]) begin
      list[i].tag = take_tag();
      measure_codeblock(list[i], DIST_UNIFORM, rate);
      $display("SWEEP %0d %0.3f %s", i + 1, rate, desc_text(list[i]));
    end
    $display("sweep: %0d descriptors measured", list.size());
  endtask
