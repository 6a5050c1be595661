diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -36,7 +36,8 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": ["+test=workload", "+test=modes", "+test=repeat", "+test=backpressure", "+test=desc_errors",
-                 "+test=tags", "+test=core_reset", "+test=fab_reset", "+test=resets", "+test=small", "+test=idle"]
+                 "+test=tags", "+test=core_reset", "+test=fab_reset", "+test=resets", "+test=small", "+test=idle",
+                 "+test=cb_long"]
   },
   "spec": "doc/specification.rst",
   "model": "model/drm.py",
diff -ruN a/tb/pusch_drm_tb.sv b/tb/pusch_drm_tb.sv
--- a/tb/pusch_drm_tb.sv
+++ b/tb/pusch_drm_tb.sv
@@ -35,7 +35,8 @@
   localparam int DESC_DROPPED = 3;
   localparam int CB_SHORT = 4;
   localparam int FLUSHED = 5;
-  localparam logic [5:0] CORE_EVENTS = 6'b011101;
+  localparam int CB_LONG = 6;
+  localparam logic [6:0] CORE_EVENTS = 7'b1011101;
 
   // LLR distributions
   localparam int DIST_UNIFORM = 0;
@@ -204,14 +205,14 @@
   int other_wait_max;
 
   // Register view expected at the next quiet check
-  logic [5:0] events_expect;
-  logic [5:0] events_unknown;
+  logic [6:0] events_expect;
+  logic [6:0] events_unknown;
   logic [7:0] error_cb_tag;
   logic [7:0] error_desc_tag;
   bit error_cb_unknown;
   bit error_desc_unknown;
   int unsigned cb_count;
-  logic [5:0] irq_enable;
+  logic [6:0] irq_enable;
   realtime core_reset_time;
 
   // Tag-rule model of the core, fed in the order in which the core sees pushes and beats
@@ -232,6 +233,10 @@
   int model_beats_needed;
   int model_beats_taken;
   int model_cursor[8];
+  bit model_long_armed;
+  logic [7:0] model_long_tag;
+  int unsigned long_events;
+  realtime long_accept_time;
   int sum_positive[NCB_MAX];
   int sum_negative[NCB_MAX];
 
@@ -397,6 +402,9 @@
         events_expect[CB_SHORT] = 1'b1;
         error_cb_tag = d.tag[7:0];
         error_cb_unknown = 0;
+      end else begin
+        model_long_armed = 1;
+        model_long_tag = d.tag[7:0];
       end
       for (int k = 0; k < words; k++) begin
         expect_t x;
@@ -458,11 +466,14 @@
           end
         end else if (!b.first) begin
           void'(model_beats.pop_front());
+          if (model_long_armed) model_long();
         end else if (model_queue.size() == 0) begin
+          model_long_armed = 0;
           return;
         end else begin
           desc_t head = model_queue[0];
           int distance = (int'(b.tag) - head.tag) & 255;
+          model_long_armed = 0;
           if (distance == 0) begin
             void'(model_queue.pop_front());
             void'(model_beats.pop_front());
@@ -490,6 +501,16 @@
       end
     endfunction
 
+    // First beat without llr_in_first after a complete codeblock
+    static function void model_long();
+      events_expect[CB_LONG] = 1'b1;
+      error_cb_tag = model_long_tag;
+      error_cb_unknown = 0;
+      model_long_armed = 0;
+      long_events++;
+      long_accept_time = $realtime;
+    endfunction
+
     static function void model_push(desc_t d);
       model_queue.push_back(d);
       model_advance();
@@ -504,6 +525,7 @@
       model_queue.delete();
       model_beats.delete();
       model_state = DISCARD;
+      model_long_armed = 0;
       expect_words.delete();
       cb_count = 0;
       core_reset_time = $realtime;
@@ -659,8 +681,8 @@
     endfunction
 
     static function void fabric_reset_begin();
-      events_expect = events_expect & (6'b1 << FLUSHED);
-      events_unknown = events_unknown & (6'b1 << FLUSHED);
+      events_expect = events_expect & (7'b1 << FLUSHED);
+      events_unknown = events_unknown & (7'b1 << FLUSHED);
       error_cb_tag = 0;
       error_desc_tag = 0;
       error_cb_unknown = 0;
@@ -972,7 +994,7 @@
     // Settled registers once the block has gone quiet
     static task check_quiet(string what);
       logic [31:0] value;
-      logic [5:0] known;
+      logic [6:0] known;
       int level;
       bit busy;
       wait_drained(what);
@@ -986,7 +1008,7 @@
       end
       reg_read(EVENTS, value);
       known = ~events_unknown;
-      if ((value[5:0] & known) !== (events_expect & known) || value[31:6] !== 0) begin
+      if ((value[6:0] & known) !== (events_expect & known) || value[31:7] !== 0) begin
         fail($sformatf("%s: EVENTS %h, expected %h (bits %h not judged)", what, value, events_expect,
                        events_unknown));
       end
@@ -1004,7 +1026,7 @@
     endtask
 
     static task clear_events();
-      reg_write(EVENTS, 32'h3f);
+      reg_write(EVENTS, 32'h7f);
       events_expect = 0;
       events_unknown = 0;
     endtask
@@ -1159,6 +1181,8 @@
     out_streak = 0;
     wait_states = 0;
     model_state = DISCARD;
+    model_long_armed = 0;
+    long_events = 0;
     case_checked = 0;
     test = "workload";
     seed = 1;
@@ -1183,6 +1207,7 @@
       "resets": steps::run_resets();
       "small": steps::run_small();
       "idle": steps::run_idle();
+      "cb_long": steps::run_cb_long();
       "sweep": steps::run_sweep();
       default: fail($sformatf("unknown test %s", test));
     endcase
diff -ruN a/tb/pusch_drm_tb_runs.svh b/tb/pusch_drm_tb_runs.svh
--- a/tb/pusch_drm_tb_runs.svh
+++ b/tb/pusch_drm_tb_runs.svh
@@ -390,19 +390,19 @@
 
     // Interrupt from a refusal, masked, and cleared by writing one
     reg_write(IRQ_ENABLE, 32'hffffffff);
-    irq_enable = 6'h3f;
-    reg_expect(IRQ_ENABLE, 32'h3f, "IRQ_ENABLE width");
+    irq_enable = 7'h7f;
+    reg_expect(IRQ_ENABLE, 32'h7f, "IRQ_ENABLE width");
     wait_fab(4);
     if (sts_irq !== 1'b0) fail("sts_irq with no event");
     push_expect(bad[0], 0);
     wait_fab(2);
     if (sts_irq !== 1'b1) fail("sts_irq low after a refusal with the interrupt enabled");
-    reg_write(IRQ_ENABLE, 32'h3d);
-    irq_enable = 6'h3d;
+    reg_write(IRQ_ENABLE, 32'h7d);
+    irq_enable = 7'h7d;
     wait_fab(2);
     if (sts_irq !== 1'b0) fail("sts_irq high with DESC_REFUSED masked");
-    reg_write(IRQ_ENABLE, 32'h3f);
-    irq_enable = 6'h3f;
+    reg_write(IRQ_ENABLE, 32'h7f);
+    irq_enable = 7'h7f;
     clear_events();
     wait_fab(2);
     if (sts_irq !== 1'b0) fail("sts_irq high after EVENTS was cleared");
@@ -480,7 +480,7 @@
     queue_codeblock(d[1], DIST_UNIFORM);
     queue_codeblock(d[2], DIST_UNIFORM);
     check_quiet("missing codeblock");
-    if (error_desc_tag != 8'(base) || events_expect != 6'b001001) fail("bench: missing codeblock not set up");
+    if (error_desc_tag != 8'(base) || events_expect != 7'b0001001) fail("bench: missing codeblock not set up");
     clear_events();
 
     // Refused push whose beats still arrive: the codeblock is older than the next descriptor and dropped
@@ -493,7 +493,7 @@
     queue_codeblock(d[0], DIST_UNIFORM);
     queue_codeblock(d[1], DIST_UNIFORM);
     check_quiet("refused push with beats");
-    if (error_cb_tag != 8'(d[0].tag) || events_expect != 6'b000111) fail("bench: dropped codeblock not set up");
+    if (error_cb_tag != 8'(d[0].tag) || events_expect != 7'b0000111) fail("bench: dropped codeblock not set up");
     clear_events();
 
     // A first beat that arrives early closes the codeblock short
@@ -506,7 +506,7 @@
     queue_codeblock(d[0], DIST_UNIFORM, beats_of(d[0]) / 2);
     queue_codeblock(d[1], DIST_UNIFORM);
     check_quiet("short codeblock");
-    if (error_cb_tag != 8'(d[0].tag) || events_expect != 6'b010001) fail("bench: short codeblock not set up");
+    if (error_cb_tag != 8'(d[0].tag) || events_expect != 7'b0010001) fail("bench: short codeblock not set up");
     clear_events();
 
     // Short close with a single beat, right behind a drop
@@ -567,7 +567,7 @@
     if (error_cb_tag != 8'(d[1].tag)) fail("bench: distance 128 not set up");
     clear_events();
 
-    // Beats without a first beat after a complete codeblock are discarded
+    // Beats without a first beat after a complete codeblock are discarded, and the first of them reports CB_LONG
     d.delete();
     d.push_back(random_desc(take_tag(), NCB_EFF_MIN, 600, 0, 1000));
     d.push_back(random_desc(take_tag(), NCB_EFF_MIN, 600, 0, 1000));
@@ -577,6 +577,7 @@
     queue_codeblock(d[0], DIST_UNIFORM, 5, 0);
     queue_codeblock(d[1], DIST_UNIFORM);
     check_quiet("stray beats");
+    if (error_cb_tag != 8'(d[0].tag) || events_expect != 7'b1000001) fail("bench: stray beats not set up");
     clear_events();
   endtask
 
@@ -637,7 +638,7 @@
     queue_codeblock(d[1], DIST_UNIFORM);
     queue_codeblock(d[2], DIST_UNIFORM);
     check_quiet("descriptors pushed again");
-    if (error_desc_tag != 8'(d[0].tag) || events_expect != 6'b001001) fail("bench: lost codeblock not set up");
+    if (error_desc_tag != 8'(d[0].tag) || events_expect != 7'b0001001) fail("bench: lost codeblock not set up");
     clear_events();
 
     // First beat offered in the first cycle after the reset ends, taken only after the sweep
@@ -702,8 +703,8 @@
     foreach (d[i]) push_expect(d[i], 1);
     foreach (d[i]) queue_codeblock(d[i], DIST_UNIFORM);
     while (stall_run < 64) @(posedge core_clk);
-    reg_write(IRQ_ENABLE, 32'h3f);
-    irq_enable = 6'h3f;
+    reg_write(IRQ_ENABLE, 32'h7f);
+    irq_enable = 7'h7f;
     push_expect(make_desc(0, 3, 9, 0, 128, 0, 0, 2), 0);
     wait_fab(2);
     if (sts_irq !== 1'b1) fail("sts_irq low with DESC_REFUSED enabled");
@@ -936,6 +937,301 @@
     end
   endtask
 
+  // Codeblocks longer than their descriptors. The model's vectors give the output that the codeblock must have
+  // without its extra beats.
+  static int long_case[4];
+
+  static task long_setup();
+    int qm_choice[4] = '{2, 4, 6, 8};
+    load_cases("modes");
+    foreach (qm_choice[q]) begin
+      long_case[q] = -1;
+      foreach (case_desc[i]) begin
+        if (long_case[q] < 0 && case_desc[i].qm == qm_choice[q] && case_beats[i] == beats_of(case_desc[i])) begin
+          long_case[q] = i;
+        end
+      end
+      if (long_case[q] < 0) fail($sformatf("bench: no complete vector at Qm %0d", qm_choice[q]));
+    end
+  endtask
+
+  // Pushed and queued vector with extra beats behind it
+  static task queue_long(int index, int tag, int extra);
+    queue_case(index, tag);
+    if (extra > 0) queue_codeblock(case_with_tag(index, tag), DIST_UNIFORM, extra, 0);
+  endtask
+
+  // The first extra beat alone, with the FIFO empty and the next descriptor queued. CB_LONG is set within
+  // 128 core_clk cycles plus 8 fab_clk cycles, and sts_irq follows one fab_clk cycle later when bit 6 is enabled.
+  // The remaining extra beats come after bit 6 has been cleared and must leave it clear.
+  static task long_timed(int index, int extra, bit enabled, output desc_t next);
+    desc_t d = case_with_tag(index, take_tag());
+    logic [31:0] value;
+    int unsigned seen;
+    realtime bound;
+    realtime rise;
+    next = case_with_tag(index, take_tag());
+    irq_enable = enabled ? 7'h40 : 7'h3e;
+    reg_write(IRQ_ENABLE, 32'(irq_enable));
+    push_expect(d, 1);
+    push_expect(next, 1);
+    queue_case(index, d.tag);
+    wait_drained("long codeblock");
+    wait_fab(12);
+    clear_events();
+    if (sts_irq !== 1'b0) fail("sts_irq high with EVENTS clear");
+
+    seen = long_events;
+    queue_codeblock(d, DIST_UNIFORM, 1, 0);
+    while (in_queue.size() > 0 || in_offered) @(posedge core_clk);
+    if (long_events != seen + 1) fail("bench: extra beat not taken as the first past a complete codeblock");
+    bound = long_accept_time + 128 * period_ns + 8 * 2.5;
+    if (enabled) begin
+      forever begin
+        @(negedge fab_clk);
+        rise = $realtime - 1.25;
+        if (sts_irq === 1'b1) break;
+        if (rise > bound + 2.5) fail($sformatf("sts_irq not high %0.1f ns after the extra beat of codeblock %0d",
+                                               rise - long_accept_time, d.tag));
+      end
+      $display("cb_long: sts_irq %0.1f ns (%0d core cycles) after the extra beat, bound %0.1f ns and a fab_clk cycle",
+               rise - long_accept_time, int'((rise - long_accept_time) / period_ns), bound - long_accept_time);
+    end else begin
+      while ($realtime < bound) begin
+        @(negedge fab_clk);
+        if (sts_irq !== 1'b0) fail("sts_irq high with CB_LONG masked");
+      end
+    end
+    reg_read(EVENTS, value);
+    if (value !== 32'h40) fail($sformatf("EVENTS %h at the CB_LONG bound of codeblock %0d, expected 40", value, d.tag));
+    if (sts_irq !== enabled) fail($sformatf("sts_irq %b with CB_LONG set and IRQ_ENABLE %h", sts_irq, irq_enable));
+    reg_expect(ERROR_TAG, {16'h0, error_desc_tag, 8'(d.tag)}, "ERROR_TAG after CB_LONG");
+
+    // Write 1 to clear
+    reg_write(EVENTS, 32'h3f);
+    reg_expect(EVENTS, 32'h40, "CB_LONG after writes of 1 to the other bits");
+    reg_write(EVENTS, 32'h40);
+    events_expect = 0;
+    reg_expect(EVENTS, 32'h0, "CB_LONG after a write of 1");
+    wait_fab(2);
+    if (sts_irq !== 1'b0) fail("sts_irq high after CB_LONG was cleared");
+
+    if (extra > 1) queue_codeblock(d, DIST_UNIFORM, extra - 1, 0);
+    check_quiet($sformatf("%0d extra beats after CB_LONG", extra - 1));
+  endtask
+
+  // ERROR_TAG as before a core reset, with no tagged event near it
+  static task long_tags_kept(string what);
+    reg_expect(ERROR_TAG, {16'h0, error_desc_tag, error_cb_tag}, what);
+    error_cb_unknown = 0;
+    error_desc_unknown = 0;
+  endtask
+
+  static task run_cb_long();
+    desc_t d[$];
+    desc_t next;
+    logic [31:0] value;
+    int v;
+    int unsigned seen;
+    in_gap_pct = 5;
+    long_setup();
+
+    // Beats with no codeblock bound since the power-up resets
+    queue_codeblock(make_desc(take_tag(), 2, 8, 0, 128, 0, 0, 2), DIST_UNIFORM, 6, 0);
+    check_quiet("beats with nothing bound");
+
+    // Every modulation: one extra beat timed, then many extra beats with a first beat right behind them, then many
+    // extra beats timed. Bit 6 of IRQ_ENABLE alternates between set and clear.
+    foreach (long_case[q]) begin
+      v = long_case[q];
+      long_timed(v, 1, q % 2 == 0, next);
+      d.delete();
+      d.push_back(case_with_tag(v, take_tag()));
+      push_expect(d[0], 1);
+      queue_long(v, next.tag, random_range(2, 150));
+      queue_long(v, d[0].tag, 1);
+      check_quiet($sformatf("extra beats then a first beat at Qm %0d", case_desc[v].qm));
+      clear_events();
+      long_timed(v, random_range(20, 140), q % 2 != 0, next);
+      queue_case(v, next.tag);
+      check_quiet($sformatf("codeblock after extra beats at Qm %0d", case_desc[v].qm));
+      clear_events();
+    end
+    reg_write(IRQ_ENABLE, 32'h0);
+    irq_enable = 0;
+
+    // Tag rule at a first beat after extra beats: a descriptor without codeblock is discarded, and a codeblock
+    // older than the head right after one extra beat is dropped with its beats
+    d.delete();
+    for (int i = 0; i < 3; i++) d.push_back(case_with_tag(long_case[i], take_tag()));
+    foreach (d[i]) push_expect(d[i], 1);
+    queue_long(long_case[0], d[0].tag, 3);
+    queue_long(long_case[2], d[2].tag, 0);
+    check_quiet("extra beats then a newer tag");
+    if (events_expect != 7'b1001001 || error_cb_tag != 8'(d[0].tag) || error_desc_tag != 8'(d[1].tag)) begin
+      fail("bench: extra beats then a newer tag not set up");
+    end
+    clear_events();
+    d.delete();
+    for (int i = 0; i < 2; i++) d.push_back(case_with_tag(long_case[3], take_tag()));
+    foreach (d[i]) push_expect(d[i], 1);
+    queue_long(long_case[3], d[0].tag, 1);
+    queue_codeblock(make_desc(d[0].tag - 5, 8, 1024, 0, 128, 0, 0, 2), DIST_UNIFORM, 90);
+    queue_long(long_case[3], d[1].tag, 0);
+    check_quiet("one extra beat then an older tag");
+    if (events_expect != 7'b1000101 || error_cb_tag != 8'(d[0].tag - 5)) fail("bench: older tag not set up");
+    clear_events();
+
+    // Codeblocks of one beat, whose first beat is also the last
+    d.delete();
+    for (int i = 0; i < 3; i++) d.push_back(make_desc(take_tag(), 8, 16, 3 * i, 128, 0, 0, 2));
+    foreach (d[i]) push_expect(d[i], 1);
+    queue_codeblock(d[0], DIST_UNIFORM, 3);
+    queue_codeblock(d[1], DIST_UNIFORM, 1);
+    queue_codeblock(d[2], DIST_UNIFORM, 2);
+    check_quiet("codeblocks of one beat");
+    if (error_cb_tag != 8'(d[2].tag)) fail("bench: codeblocks of one beat not set up");
+    clear_events();
+
+    // CB_SHORT then CB_LONG, and CB_LONG then CB_SHORT: ERROR_TAG ends with the later one
+    d.delete();
+    d.push_back(random_desc(take_tag(), 400, 1200, 0, 1600));
+    d.push_back(case_with_tag(long_case[1], take_tag()));
+    d.push_back(case_with_tag(long_case[2], take_tag()));
+    d.push_back(random_desc(take_tag(), 400, 1200, 0, 1600));
+    d.push_back(case_with_tag(long_case[0], take_tag()));
+    d[0].e = 400 / d[0].qm * d[0].qm;
+    d[3].e = 400 / d[3].qm * d[3].qm;
+    foreach (d[i]) push_expect(d[i], 1);
+    queue_codeblock(d[0], DIST_UNIFORM, beats_of(d[0]) / 2);
+    queue_long(long_case[1], d[1].tag, 4);
+    check_quiet("short then long");
+    if (events_expect != 7'b1010001 || error_cb_tag != 8'(d[1].tag)) fail("bench: short then long not set up");
+    clear_events();
+    queue_long(long_case[2], d[2].tag, 2);
+    queue_codeblock(d[3], DIST_UNIFORM, beats_of(d[3]) / 2);
+    queue_long(long_case[0], d[4].tag, 0);
+    check_quiet("long then short");
+    if (events_expect != 7'b1010001 || error_cb_tag != 8'(d[3].tag)) fail("bench: long then short not set up");
+    clear_events();
+
+    // A dropped codeblock's beats right after a complete codeblock raise nothing, however many they are
+    d.delete();
+    for (int i = 0; i < 2; i++) d.push_back(case_with_tag(long_case[i], take_tag()));
+    foreach (d[i]) push_expect(d[i], 1);
+    queue_long(long_case[0], d[0].tag, 0);
+    queue_codeblock(make_desc(d[0].tag - 3, 2, 16, 0, 128, 0, 0, 2), DIST_UNIFORM, 160);
+    queue_long(long_case[1], d[1].tag, 0);
+    check_quiet("dropped codeblock after a complete one");
+    if (events_expect != 7'b0000101) fail("bench: dropped codeblock not set up");
+    clear_events();
+
+    // A first beat that waits for its descriptor ends the codeblock before it, and the extra beats behind it
+    // are its own
+    d.delete();
+    for (int i = 0; i < 2; i++) d.push_back(case_with_tag(long_case[3], take_tag()));
+    push_expect(d[0], 1);
+    queue_long(long_case[3], d[0].tag, 0);
+    queue_long(long_case[3], d[1].tag, 3);
+    while (in_queue.size() > 0 || in_offered) @(posedge core_clk);
+    wait_core(400);
+    reg_read(EVENTS, value);
+    if (value[CB_LONG] !== 1'b0) fail("CB_LONG from beats behind a first beat that waits for its descriptor");
+    push_expect(d[1], 1);
+    check_quiet("first beat waiting after a complete codeblock");
+    if (events_expect != 7'b1000001 || error_cb_tag != 8'(d[1].tag)) fail("bench: waiting first beat not set up");
+    clear_events();
+
+    // Fabric reset: EVENTS bit 6, IRQ_ENABLE bit 6 and ERROR_TAG cleared, sts_irq low
+    d.delete();
+    for (int i = 0; i < 2; i++) d.push_back(case_with_tag(long_case[i + 2], take_tag()));
+    push_expect(d[0], 1);
+    queue_long(long_case[2], d[0].tag, 2);
+    check_quiet("long codeblock before a fabric reset");
+    reg_write(EVENTS, 32'h3f);
+    events_expect = 7'h40;
+    reg_write(IRQ_ENABLE, 32'h40);
+    irq_enable = 7'h40;
+    reg_expect(IRQ_ENABLE, 32'h40, "IRQ_ENABLE bit 6");
+    wait_fab(2);
+    if (sts_irq !== 1'b1) fail("sts_irq low with CB_LONG enabled");
+    fab_reset_pulse();
+    reg_expect(EVENTS, 32'h0, "EVENTS after a fabric reset");
+    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a fabric reset");
+    reg_expect(ERROR_TAG, 32'h0, "ERROR_TAG after a fabric reset");
+    if (sts_irq !== 1'b0) fail("sts_irq high after a fabric reset");
+
+    // The core keeps its state through a fabric reset, so an extra beat after it still reports
+    push_expect(d[1], 1);
+    queue_case(long_case[3], d[1].tag);
+    wait_drained("complete codeblock before a fabric reset");
+    wait_fab(12);
+    fab_reset_pulse();
+    queue_codeblock(d[1], DIST_UNIFORM, 1, 0);
+    check_quiet("extra beat after a fabric reset");
+    if (events_expect != 7'b1000000 || error_cb_tag != 8'(d[1].tag)) fail("bench: fabric reset case not set up");
+    clear_events();
+
+    // Core reset: EVENTS bit 6, IRQ_ENABLE bit 6, ERROR_TAG and sts_irq kept
+    d.delete();
+    d.push_back(case_with_tag(long_case[1], take_tag()));
+    push_expect(d[0], 1);
+    queue_long(long_case[1], d[0].tag, 5);
+    check_quiet("long codeblock before a core reset");
+    reg_write(EVENTS, 32'h3f);
+    events_expect = 7'h40;
+    reg_write(IRQ_ENABLE, 32'h40);
+    irq_enable = 7'h40;
+    wait_fab(2);
+    if (sts_irq !== 1'b1) fail("sts_irq low with CB_LONG enabled");
+    core_reset_pulse();
+    wait_core_ready("core reset with CB_LONG set", 1);
+    reg_expect(EVENTS, 32'h60, "EVENTS after a core reset");
+    reg_expect(IRQ_ENABLE, 32'h40, "IRQ_ENABLE after a core reset");
+    long_tags_kept("ERROR_TAG after a core reset");
+    if (sts_irq !== 1'b1) fail("sts_irq low after a core reset with CB_LONG set and enabled");
+    clear_events();
+    reg_write(IRQ_ENABLE, 32'h0);
+    irq_enable = 0;
+
+    // Extra beats across a core reset: the first, before it, reports, and none of the others, before or after it
+    d.delete();
+    d.push_back(case_with_tag(long_case[0], take_tag()));
+    push_expect(d[0], 1);
+    queue_long(long_case[0], d[0].tag, 1);
+    check_quiet("long codeblock before extra beats across a core reset");
+    clear_events();
+    queue_codeblock(d[0], DIST_UNIFORM, 400, 0);
+    seen = beats_accepted;
+    while (beats_accepted < seen + 20) @(posedge core_clk);
+    core_reset_pulse();
+    if (in_queue.size() < 100) fail("bench: too few extra beats left after the core reset");
+    wait_drained("extra beats after a core reset");
+    wait_fab(48);
+    reg_expect(EVENTS, 32'h20, "extra beats across a core reset");
+    long_tags_kept("ERROR_TAG after extra beats across a core reset");
+    clear_events();
+
+    // A complete codeblock whose extra beats come only after a core reset
+    d.delete();
+    for (int i = 0; i < 2; i++) d.push_back(case_with_tag(long_case[2 * i + 1], take_tag()));
+    push_expect(d[0], 1);
+    queue_case(long_case[1], d[0].tag);
+    wait_drained("complete codeblock before a core reset");
+    wait_fab(12);
+    clear_events();
+    core_reset_pulse();
+    after_core_reset("complete codeblock before a core reset");
+    long_tags_kept("ERROR_TAG after a core reset");
+    queue_codeblock(d[0], DIST_UNIFORM, 12, 0);
+    check_quiet("extra beats only after a core reset");
+    push_expect(d[1], 1);
+    queue_long(long_case[3], d[1].tag, 7);
+    check_quiet("long codeblock after a core reset");
+    if (error_cb_tag != 8'(d[1].tag)) fail("bench: long codeblock after a core reset not set up");
+    $display("cb_long: %0d CB_LONG events, %0d vectors compared", long_events, case_checked);
+  endtask
+
   // Directed throughput sweep, not part of the regular runs: each line "Qm E k0 Ncb filler_start filler_len Zc" of
   // the file that +sweep= names is measured like the workload's codeblocks (FIFO filled first, then the push) and
   // checked against the scoreboard. Each result is printed as "SWEEP line rate descriptor".
