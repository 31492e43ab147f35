--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -91,6 +91,7 @@
   logic [2:0]  irq_status_q;
   logic [2:0]  irq_event;
   logic [2:0]  irq_clear;
+  logic        irq_write;
   logic        nonfinite_take;
   logic        nonfinite_ack_q;
   logic        nonfinite_row_clk;
@@ -175,7 +176,7 @@
 
   always_ff @(posedge ctrl_clk) begin
     if (rst) begin
-      ctrl_q <= '0;
+      ctrl_q <= 3'b111;
     end else begin
       ctrl_q <= axi_wdata[2:0];
     end
@@ -270,7 +271,8 @@
   assign irq_event[0] = (load_done_toggle != load_seen_q) & ~rst & ~core_rst;
   assign irq_event[1] = (pass_done_toggle != pass_seen_q) & ~rst & ~core_rst;
   assign irq_event[2] = nonfinite_take;
-  assign irq_clear = {3{write_fire & (write_index == IRQ_STATUS) & axi_wstrb[0]}} & axi_wdata[2:0];
+  assign irq_write = write_fire & (write_index == IRQ_STATUS) & axi_wstrb[0];
+  assign irq_clear = {3{irq_write}} & axi_wdata[2:0];
 
   // non-finite result
   // The row is copied only when the status bit is clear or being cleared at this edge, so NONFINITE_ROW keeps
@@ -303,13 +305,15 @@
   end
 
   // interrupt status, a new event wins over the clear
+  // irq drops for one cycle after every write to IRQ_STATUS, so that the
+  // collector sees a new rising edge while an enabled bit stays set.
   always_ff @(posedge clk) begin
     if (rst) begin
       irq_status_q <= '0;
       irq_q <= 1'b0;
     end else begin
       irq_status_q <= irq_event | (irq_status_q & ~irq_clear);
-      irq_q <= |(irq_status_q & ctrl_q);
+      irq_q <= |(irq_status_q & ctrl_q) & ~irq_write;
     end
   end
 
