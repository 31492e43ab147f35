--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -93,6 +93,10 @@
   logic [2:0]  irq_clear;
   logic        irq_write;
   logic        nonfinite_take;
+  logic        status_pending;
+  logic        status_loading;
+  logic        status_pass_open;
+  logic [7:0]  status_level;
   logic        nonfinite_ack_q;
   logic        nonfinite_row_clk;
   logic [23:0] nonfinite_row_q;
@@ -319,6 +323,16 @@
 
   assign irq = irq_q;
 
+  // core state of STATUS
+  // The core's registers clear at the edge that ends the first cycle of a
+  // core reset, which is also the edge at which a read samples them, so
+  // they are masked with core in reset. The commit in flight is not, since
+  // a COMMIT answered OKAY just before the reset still reads as pending.
+  assign status_pending = commit_flight_q | (core_pending & ~core_rst);
+  assign status_loading = core_loading & ~core_rst;
+  assign status_pass_open = core_pass_open & ~core_rst;
+  assign status_level = fifo_level & {8{~core_rst}};
+
   // read data
   always_comb begin
     rresp_next = OKAY;
@@ -326,7 +340,7 @@
     case (read_index)
       ID: rdata_next = {24'h535041, 8'(LANES)};
       CTRL: rdata_next = {29'd0, ctrl_q};
-      STATUS: rdata_next = {16'd0, fifo_level, 4'd0, core_rst, core_pass_open, core_loading, pending};
+      STATUS: rdata_next = {16'd0, status_level, 4'd0, core_rst, status_pass_open, status_loading, status_pending};
       IRQ_STATUS: rdata_next = {29'd0, irq_status_q};
       PASS_CHUNKS: rdata_next = {8'd0, pass_chunks};
       START_ROW: rdata_next = {8'd0, start_row};
