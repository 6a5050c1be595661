diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -41,6 +41,7 @@
   input  logic        fab_cb_dropped,
   input  logic        fab_desc_dropped,
   input  logic        fab_cb_short,
+  input  logic        fab_cb_long,
   input  logic [7:0]  fab_cb_tag,
   input  logic [7:0]  fab_desc_tag,
   input  logic [15:0] fab_cb_count
@@ -113,9 +114,9 @@
   logic [14:0] filler_end;
 
   // Status and events
-  logic [4:0] events;
+  logic [5:0] events;
   logic flushed;
-  logic [5:0] irq_enable;
+  logic [6:0] irq_enable;
   logic [7:0] error_cb_tag;
   logic [7:0] error_desc_tag;
   logic [15:0] count_base;
@@ -123,7 +124,7 @@
   logic busy_q;
   logic core_ready;
   logic [31:0] status_word;
-  logic [5:0] events_word;
+  logic [6:0] events_word;
 
   // Bus capture
   assign address_phase = ahb_hsel & ahb_htrans[1];
@@ -332,6 +333,7 @@
       events[2] <= fab_cb_dropped | (events[2] & ~(write_events & ahb_hwdata[2]));
       events[3] <= fab_desc_dropped | (events[3] & ~(write_events & ahb_hwdata[3]));
       events[4] <= fab_cb_short | (events[4] & ~(write_events & ahb_hwdata[4]));
+      events[5] <= fab_cb_long | (events[5] & ~(write_events & ahb_hwdata[6]));
     end
   end
 
@@ -341,7 +343,8 @@
     flushed <= fab_core_reset | (flushed & ~(write_events & ahb_hwdata[5]));
   end
 
-  assign events_word = {flushed, events};
+  // CB_LONG came after FLUSHED and takes the next free bit
+  assign events_word = {events[5], flushed, events[4:0]};
 
   // Status outputs, held low from the first cycle of a fabric reset
   assign sts_irq = irq_q & ~fab_rst;
@@ -369,9 +372,9 @@
     end
     else begin
       if (write_irq_enable) begin
-        irq_enable <= ahb_hwdata[5:0];
+        irq_enable <= ahb_hwdata[6:0];
       end
-      if (fab_cb_dropped || fab_cb_short) begin
+      if (fab_cb_dropped || fab_cb_short || fab_cb_long) begin
         error_cb_tag <= fab_cb_tag;
       end
       if (fab_desc_dropped) begin
@@ -396,8 +399,8 @@
         DESC_FILLER: ahb_hrdata = {2'd0, stage_filler_len, 2'd0, stage_filler_start};
         DESC_ZC: ahb_hrdata = {23'd0, stage_zc};
         STATUS: ahb_hrdata = status_word;
-        EVENTS: ahb_hrdata = {26'd0, events_word};
-        IRQ_ENABLE: ahb_hrdata = {26'd0, irq_enable};
+        EVENTS: ahb_hrdata = {25'd0, events_word};
+        IRQ_ENABLE: ahb_hrdata = {25'd0, irq_enable};
         ERROR_TAG: ahb_hrdata = {16'd0, error_desc_tag, error_cb_tag};
         CB_COUNT: ahb_hrdata = {16'd0, fab_cb_count - count_base};
         default: ahb_hrdata = '0;
diff -ruN a/rtl/cb_ctrl.sv b/rtl/cb_ctrl.sv
--- a/rtl/cb_ctrl.sv
+++ b/rtl/cb_ctrl.sv
@@ -3,7 +3,8 @@
 // A first beat is held at the input until its tag has been compared with the head descriptor, and a mismatch drops
 // whichever side is older. A match pops the descriptor, loads the address generators in five cycles and then takes
 // one beat a cycle while every gather buffer has room. The two sets take turns, and a set is drained once no word of
-// it is left in the gather buffers or on the bank side. After a core reset we sweep zero into both sets first.
+// it is left in the gather buffers or on the bank side. After a core reset we sweep zero into both sets first. Beats
+// that follow a complete codeblock before the next first beat are discarded, and the first of them reports CB_LONG.
 module cb_ctrl (
   input  logic        clk,
   input  logic        rst,
@@ -86,6 +87,7 @@
   output logic        ev_cb_dropped,
   output logic        ev_desc_dropped,
   output logic        ev_cb_short,
+  output logic        ev_cb_long,
   output logic [7:0]  ev_tag,
   output logic        core_busy,
   output logic        core_ready
@@ -132,6 +134,8 @@
   logic         first_waiting;
   logic         binding;
   logic         short_close;
+  logic         long_armed;
+  logic         long_beat;
   logic         codeblock_end;
   logic         started;
   logic         loading;
@@ -181,6 +185,7 @@
   assign binding = (state == CHECK) && match && (setup_state == SETUP_DONE) && (set_state[!acc_set] == SET_FREE);
   assign short_close = (state == RUN) && started && beat_valid && beat_first;
   assign codeblock_end = take && last_beat;
+  assign long_beat = core_ready && (state == IDLE) && long_armed && beat_valid && !beat_first;
 
   // Input handshake
   always_comb begin
@@ -227,6 +232,9 @@
             drop_desc <= desc_older;
             drop_cb <= !tag_match && !desc_older;
           end
+          if (long_beat) begin
+            holdoff <= 2'd2;
+          end
         end
         CHECK: begin
           if (drop_desc || drop_cb) begin
@@ -281,6 +289,19 @@
     end
   end
 
+  // A complete codeblock stays open to CB_LONG until the next first beat
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      long_armed <= 1'b0;
+    end
+    else if (codeblock_end) begin
+      long_armed <= 1'b1;
+    end
+    else if (long_beat || (beat_valid && beat_first)) begin
+      long_armed <= 1'b0;
+    end
+  end
+
   assign desc_pop = (state == CHECK) && (drop_desc || binding);
   assign flush = short_close;
 
@@ -594,6 +615,7 @@
       ev_cb_dropped <= 1'b0;
       ev_desc_dropped <= 1'b0;
       ev_cb_short <= 1'b0;
+      ev_cb_long <= 1'b0;
       ev_tag <= '0;
       done_pending <= 1'b0;
       done_tag <= '0;
@@ -604,6 +626,7 @@
       ev_cb_dropped <= (state == CHECK) && drop_cb;
       ev_desc_dropped <= (state == CHECK) && drop_desc;
       ev_cb_short <= short_close;
+      ev_cb_long <= long_beat;
       if (done_spacing != 2'd0) begin
         done_spacing <= done_spacing - 2'd1;
       end
@@ -617,7 +640,7 @@
       else if ((state == CHECK) && drop_desc) begin
         ev_tag <= desc_tag;
       end
-      else if (short_close) begin
+      else if (short_close || long_beat) begin
         ev_tag <= set_tag[acc_set];
       end
       else if (done_pending) begin
diff -ruN a/rtl/event_sync.sv b/rtl/event_sync.sv
--- a/rtl/event_sync.sv
+++ b/rtl/event_sync.sv
@@ -3,7 +3,7 @@
 // Codeblocks done are counted in the core and the count crosses as a 16-bit
 // Gray code, so the fabric side sees the exact count however close together
 // completions come. Events with a tag go into one of two eight-entry core
-// buffers, one for dropped and short codeblocks and one for dropped
+// buffers, one for dropped, short and long codeblocks and one for dropped
 // descriptors, whose 3-bit Gray write counts cross through sync_2ff. The
 // fabric side reads the entries that a count change uncovers, which were
 // written before the count moved and are not written again for eight more
@@ -15,6 +15,7 @@
   input  logic        ev_cb_dropped,
   input  logic        ev_desc_dropped,
   input  logic        ev_cb_short,
+  input  logic        ev_cb_long,
   input  logic [7:0]  ev_tag,
   input  logic        core_busy,
   input  logic        core_ready,
@@ -27,6 +28,7 @@
   output logic        fab_cb_dropped,
   output logic        fab_desc_dropped,
   output logic        fab_cb_short,
+  output logic        fab_cb_long,
   output logic [7:0]  fab_cb_tag,
   output logic [7:0]  fab_desc_tag,
   output logic [15:0] fab_cb_count
@@ -59,6 +61,7 @@
   logic [2:0] cb_fresh;
   logic cb_any_dropped;
   logic cb_any_short;
+  logic cb_any_long;
   logic [2:0] desc_gray_fab;
   logic [2:0] desc_count_fab;
   logic [2:0] desc_count_last;
@@ -119,7 +122,7 @@
   end
 
   // Event buffers
-  assign cb_event = ev_cb_dropped | ev_cb_short;
+  assign cb_event = ev_cb_dropped | ev_cb_short | ev_cb_long;
   assign cb_count_next = cb_count + 3'd1;
   assign desc_count_next = desc_count + 3'd1;
 
@@ -143,8 +146,9 @@
   end
 
   always_ff @(posedge core_clk) begin
+    // Kind in bits 9:8: dropped 01, short 10, long 11
     if (cb_event) begin
-      cb_entries[cb_count] <= {ev_cb_short, ev_cb_dropped, ev_tag};
+      cb_entries[cb_count] <= {ev_cb_short | ev_cb_long, ev_cb_dropped | ev_cb_long, ev_tag};
     end
     if (ev_desc_dropped) begin
       desc_entries[desc_count] <= ev_tag;
@@ -176,10 +180,12 @@
   always_comb begin
     cb_any_dropped = 1'b0;
     cb_any_short = 1'b0;
+    cb_any_long = 1'b0;
     for (int i = 0; i < 8; i++) begin
       if (3'(i) < cb_fresh) begin
-        cb_any_dropped = cb_any_dropped | cb_entries[3'(cb_count_last + 3'(i))][8];
-        cb_any_short = cb_any_short | cb_entries[3'(cb_count_last + 3'(i))][9];
+        cb_any_dropped = cb_any_dropped | (cb_entries[3'(cb_count_last + 3'(i))][9:8] == 2'b01);
+        cb_any_short = cb_any_short | (cb_entries[3'(cb_count_last + 3'(i))][9:8] == 2'b10);
+        cb_any_long = cb_any_long | (cb_entries[3'(cb_count_last + 3'(i))][9:8] == 2'b11);
       end
     end
   end
@@ -195,6 +201,7 @@
     desc_count_last <= desc_count_fab;
     fab_cb_dropped <= cb_any_dropped & ~fab_core_reset;
     fab_cb_short <= cb_any_short & ~fab_core_reset;
+    fab_cb_long <= cb_any_long & ~fab_core_reset;
     fab_desc_dropped <= (desc_count_fab != desc_count_last) & ~fab_core_reset;
   end
 
diff -ruN a/rtl/pusch_drm.sv b/rtl/pusch_drm.sv
--- a/rtl/pusch_drm.sv
+++ b/rtl/pusch_drm.sv
@@ -166,6 +166,7 @@
   logic         ev_cb_dropped;
   logic         ev_desc_dropped;
   logic         ev_cb_short;
+  logic         ev_cb_long;
   logic [7:0]   ev_tag;
   logic         core_busy;
   logic         core_ready;
@@ -305,6 +306,7 @@
     .ev_cb_dropped      (ev_cb_dropped),
     .ev_desc_dropped    (ev_desc_dropped),
     .ev_cb_short        (ev_cb_short),
+    .ev_cb_long         (ev_cb_long),
     .ev_tag             (ev_tag),
     .core_busy          (core_busy),
     .core_ready         (core_ready)
@@ -523,6 +525,7 @@
   logic         fab_cb_dropped;
   logic         fab_desc_dropped;
   logic         fab_cb_short;
+  logic         fab_cb_long;
   logic [7:0]   fab_cb_tag;
   logic [7:0]   fab_desc_tag;
   logic         fab_core_busy;
@@ -536,6 +539,7 @@
     .ev_cb_dropped    (ev_cb_dropped),
     .ev_desc_dropped  (ev_desc_dropped),
     .ev_cb_short      (ev_cb_short),
+    .ev_cb_long       (ev_cb_long),
     .ev_tag           (ev_tag),
     .core_busy        (core_busy),
     .core_ready       (core_ready),
@@ -547,6 +551,7 @@
     .fab_cb_dropped   (fab_cb_dropped),
     .fab_desc_dropped (fab_desc_dropped),
     .fab_cb_short     (fab_cb_short),
+    .fab_cb_long      (fab_cb_long),
     .fab_cb_tag       (fab_cb_tag),
     .fab_desc_tag     (fab_desc_tag),
     .fab_cb_count     (fab_cb_count)
@@ -578,6 +583,7 @@
     .fab_cb_dropped   (fab_cb_dropped),
     .fab_desc_dropped (fab_desc_dropped),
     .fab_cb_short     (fab_cb_short),
+    .fab_cb_long      (fab_cb_long),
     .fab_cb_tag       (fab_cb_tag),
     .fab_desc_tag     (fab_desc_tag),
     .fab_cb_count     (fab_cb_count)
