--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -126,6 +126,12 @@
   logic irq_q;
   logic busy_q;
   logic queued_q;
+  logic busy_next;
+  logic busy_hold1;
+  logic busy_hold2_n;
+  logic busy_hold3;
+  logic busy_hold4_n;
+  logic busy_held;
   logic core_ready;
   logic [31:0] status_word;
   logic [6:0] events_word;
@@ -401,22 +407,43 @@
     queued_q <= (queue_level != 4'd0);
   end
 
+  // Busy's sources: the queue level, its one-cycle hold and the core's busy, all cleared by a fabric reset
+  assign busy_next = ~fab_rst & ((queue_level != 4'd0) | queued_q | fab_core_busy);
+
+  // Busy is held four cycles more after its sources fall, so that the completion's count, which may reach this
+  // side a cycle after the core's busy, has set its event and the interrupt before busy falls (specification,
+  // section Release 2.2). The four stages alternate in polarity: each takes the inverted output of the one before,
+  // as the flip-flops give it. The fabric's view of a core reset ends the hold at once. A fabric reset lasts at
+  // least 16 cycles, so the stages are clear before it ends.
+  always_ff @(posedge fab_clk) begin
+    busy_hold1 <= busy_next;
+    busy_hold2_n <= ~busy_hold1;
+    busy_hold3 <= ~busy_hold2_n;
+    busy_hold4_n <= ~busy_hold3;
+  end
+
+  assign busy_held = ~fab_core_reset & (busy_hold1 | ~busy_hold2_n | busy_hold3 | ~busy_hold4_n);
+
   // Control registers
   always_ff @(posedge fab_clk) begin
     if (fab_rst) begin
       irq_enable <= '0;
       irq_q <= 1'b0;
-      busy_q <= 1'b0;
     end
     else begin
       if (write_irq_enable) begin
         irq_enable <= ahb_hwdata[6:0];
       end
       irq_q <= |(events_word & irq_enable);
-      busy_q <= (queue_level != 4'd0) | queued_q | fab_core_busy;
     end
   end
 
+  // In a fabric reset busy_q may stay high for up to four cycles from the hold, but sts_busy and STATUS are held
+  // low throughout the reset
+  always_ff @(posedge fab_clk) begin
+    busy_q <= busy_next | busy_held;
+  end
+
   // Read data
   assign status_word = {25'd0, sts_busy, core_ready, queue_full, queue_level};
 
