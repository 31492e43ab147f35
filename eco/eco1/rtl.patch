diff -ruN a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -1,7 +1,9 @@
 // Register block on cfg_clk: AXI4-Lite slave, descriptor staging and commit, interrupt status.
 // A write is taken when address and data are both valid and no response is waiting, and a read when its address
 // is valid and no read data is waiting. Both answer one cycle later. Core state and counters are read directly
-// over the timed 1 ns crossing, and events cross as toggles in both directions.
+// over the timed 1 ns crossing, and events cross as toggles in both directions. The non-finite result
+// event is a pending bit and a row on the core side, read over the same crossing and answered with an
+// acknowledge toggle.
 module cfg_regs
   import diaspore_pkg::*;
 (
@@ -42,6 +44,9 @@
   input  logic [31:0] load_cycles,
   input  logic        load_done_toggle,
   input  logic        pass_done_toggle,
+  input  logic        nonfinite_pending,
+  input  logic [23:0] nonfinite_row,
+  output logic        nonfinite_ack,
 
   output logic        commit_toggle,
   output logic [23:0] pass_chunks,
@@ -61,6 +66,7 @@
   localparam logic [9:0] RESULTS_EMITTED = 10'h009;
   localparam logic [9:0] RESULT_STALL_CYCLES = 10'h00A;
   localparam logic [9:0] LOAD_CYCLES = 10'h00B;
+  localparam logic [9:0] NONFINITE_ROW = 10'h00C;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -80,11 +86,15 @@
   logic [1:0]  rresp_next;
   logic        rdata_clk;
 
-  logic [1:0]  ctrl_q;
+  logic [2:0]  ctrl_q;
   logic        ctrl_clk;
-  logic [1:0]  irq_status_q;
-  logic [1:0]  irq_event;
-  logic [1:0]  irq_clear;
+  logic [2:0]  irq_status_q;
+  logic [2:0]  irq_event;
+  logic [2:0]  irq_clear;
+  logic        nonfinite_take;
+  logic        nonfinite_ack_q;
+  logic        nonfinite_row_clk;
+  logic [23:0] nonfinite_row_q;
   logic        irq_q;
   logic [2:0]  chunks_clk;
   logic [2:0]  start_row_clk;
@@ -135,7 +145,7 @@
   assign commit_ok = ~pending & (load_rows <= 9'd256) & ~core_rst;
 
   always_comb begin
-    if (write_index > LOAD_CYCLES) begin
+    if (write_index > NONFINITE_ROW) begin
       bresp_next = DECERR;
     end else if ((write_index == COMMIT) & ~commit_ok) begin
       bresp_next = SLVERR;
@@ -167,7 +177,7 @@
     if (rst) begin
       ctrl_q <= '0;
     end else begin
-      ctrl_q <= axi_wdata[1:0];
+      ctrl_q <= axi_wdata[2:0];
     end
   end
 
@@ -259,7 +269,38 @@
 
   assign irq_event[0] = (load_done_toggle != load_seen_q) & ~rst & ~core_rst;
   assign irq_event[1] = (pass_done_toggle != pass_seen_q) & ~rst & ~core_rst;
-  assign irq_clear = {2{write_fire & (write_index == IRQ_STATUS) & axi_wstrb[0]}} & axi_wdata[1:0];
+  assign irq_event[2] = nonfinite_take;
+  assign irq_clear = {3{write_fire & (write_index == IRQ_STATUS) & axi_wstrb[0]}} & axi_wdata[2:0];
+
+  // non-finite result
+  // The row is copied only when the status bit is clear or being cleared at this edge, so NONFINITE_ROW keeps
+  // the first event after a clear.
+  assign nonfinite_take = nonfinite_pending & ~rst & ~core_rst;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      nonfinite_ack_q <= 1'b0;
+    end else if (nonfinite_take) begin
+      nonfinite_ack_q <= ~nonfinite_ack_q;
+    end
+  end
+
+  assign nonfinite_ack = nonfinite_ack_q;
+
+  clock_gate u_gate_nonfinite_row (
+    .clk         (clk),
+    .enable      (rst | (nonfinite_take & (~irq_status_q[2] | irq_clear[2]))),
+    .test_enable (scan_en),
+    .gated_clk   (nonfinite_row_clk)
+  );
+
+  always_ff @(posedge nonfinite_row_clk) begin
+    if (rst) begin
+      nonfinite_row_q <= '0;
+    end else begin
+      nonfinite_row_q <= nonfinite_row;
+    end
+  end
 
   // interrupt status, a new event wins over the clear
   always_ff @(posedge clk) begin
@@ -280,9 +321,9 @@
     rdata_next = '0;
     case (read_index)
       ID: rdata_next = {24'h535041, 8'(LANES)};
-      CTRL: rdata_next = {30'd0, ctrl_q};
+      CTRL: rdata_next = {29'd0, ctrl_q};
       STATUS: rdata_next = {16'd0, fifo_level, 4'd0, core_rst, core_pass_open, core_loading, pending};
-      IRQ_STATUS: rdata_next = {30'd0, irq_status_q};
+      IRQ_STATUS: rdata_next = {29'd0, irq_status_q};
       PASS_CHUNKS: rdata_next = {8'd0, pass_chunks};
       START_ROW: rdata_next = {8'd0, start_row};
       LOAD_ROWS: rdata_next = {23'd0, load_rows};
@@ -291,6 +332,7 @@
       RESULTS_EMITTED: rdata_next = results_emitted;
       RESULT_STALL_CYCLES: rdata_next = result_stall_cycles;
       LOAD_CYCLES: rdata_next = load_cycles;
+      NONFINITE_ROW: rdata_next = irq_status_q[2] ? {1'b1, 7'd0, nonfinite_row_q} : '0;
       default: rresp_next = DECERR;
     endcase
   end
diff -ruN a/rtl/datapath.sv b/rtl/datapath.sv
--- a/rtl/datapath.sv
+++ b/rtl/datapath.sv
@@ -15,7 +15,9 @@
   output logic                         res_valid,
   output logic                         split_hold_next,
   output logic                         pass_done,
-  output logic [2:0]                   results_count
+  output logic [2:0]                   results_count,
+  output logic                         nonfinite,
+  output logic [ROW_BITS-1:0]          nonfinite_row
 );
 
   localparam int MUL_DEPTH = 4;
@@ -134,7 +136,9 @@
     .res_valid       (res_valid),
     .split_hold_next (split_hold_next),
     .pass_done       (pass_done),
-    .results_count   (results_count)
+    .results_count   (results_count),
+    .nonfinite       (nonfinite),
+    .nonfinite_row   (nonfinite_row)
   );
 
 endmodule
diff -ruN a/rtl/diaspore_spmm.sv b/rtl/diaspore_spmm.sv
--- a/rtl/diaspore_spmm.sv
+++ b/rtl/diaspore_spmm.sv
@@ -86,6 +86,11 @@
   logic                           split_hold_next;
   logic                           pass_done;
   logic [2:0]                     results_count;
+  logic                           beat_nonfinite;
+  logic [ROW_BITS-1:0]            beat_nonfinite_row;
+  logic                           nonfinite_pending;
+  logic [ROW_BITS-1:0]            nonfinite_row;
+  logic                           nonfinite_ack;
 
   logic [31:0]                    chunks_accepted;
   logic [31:0]                    results_emitted;
@@ -214,11 +219,26 @@
     .res_valid       (datapath_res_valid),
     .split_hold_next (split_hold_next),
     .pass_done       (pass_done),
-    .results_count   (results_count)
+    .results_count   (results_count),
+    .nonfinite       (beat_nonfinite),
+    .nonfinite_row   (beat_nonfinite_row)
   );
 
   assign res_valid = datapath_res_valid & ~core_rst_q;
 
+  // non-finite results, taken from every beat that leaves
+  nonfinite_event u_nonfinite_event (
+    .clk            (core_clk),
+    .rst            (core_rst_q),
+    .cfg_rst        (cfg_rst_q),
+    .scan_en        (scan_en),
+    .beat_nonfinite (res_valid & beat_nonfinite),
+    .beat_row       (beat_nonfinite_row),
+    .ack_toggle     (nonfinite_ack),
+    .pending        (nonfinite_pending),
+    .row            (nonfinite_row)
+  );
+
   // counters and events for the register block
   core_counters u_core_counters (
     .clk                 (core_clk),
@@ -282,6 +302,9 @@
     .load_cycles         (load_cycles),
     .load_done_toggle    (load_done_toggle),
     .pass_done_toggle    (pass_done_toggle),
+    .nonfinite_pending   (nonfinite_pending),
+    .nonfinite_row       (nonfinite_row),
+    .nonfinite_ack       (nonfinite_ack),
     .commit_toggle       (commit_toggle),
     .pass_chunks         (stage_chunks),
     .start_row           (stage_start_row),
diff -ruN a/rtl/nonfinite_event.sv b/rtl/nonfinite_event.sv
--- a/rtl/nonfinite_event.sv
+++ b/rtl/nonfinite_event.sv
@@ -0,0 +1,62 @@
+// Non-finite result event on the core side, taken by the register block.
+// Pending is set by every non-finite beat that leaves the result register and cleared when the cfg side's
+// acknowledge toggle changes, with a new event winning over the clear. The row register takes the event's
+// row while pending is clear or being cleared, so it always holds the newest event that the cfg side has
+// not yet taken. Both are read by the cfg side over the timed 1 ns crossing.
+module nonfinite_event
+  import diaspore_pkg::*;
+(
+  input  logic                clk,
+  input  logic                rst,
+  input  logic                cfg_rst,
+  input  logic                scan_en,
+  input  logic                beat_nonfinite,
+  input  logic [ROW_BITS-1:0] beat_row,
+  input  logic                ack_toggle,
+  output logic                pending,
+  output logic [ROW_BITS-1:0] row
+);
+
+  logic ack_seen_q;
+  logic ack;
+  logic capture;
+  logic row_clk;
+
+  // acknowledge from cfg_clk
+  always_ff @(posedge clk) begin
+    ack_seen_q <= ack_toggle;
+  end
+
+  assign ack = ack_toggle != ack_seen_q;
+
+  // pending event
+  // A cfg reset clears it too, so that no event from before that reset is reported after it.
+  always_ff @(posedge clk) begin
+    if (rst | cfg_rst) begin
+      pending <= 1'b0;
+    end else if (beat_nonfinite) begin
+      pending <= 1'b1;
+    end else if (ack) begin
+      pending <= 1'b0;
+    end
+  end
+
+  // row of the newest event not yet taken
+  assign capture = beat_nonfinite & (~pending | ack) & ~cfg_rst;
+
+  clock_gate u_row_gate (
+    .clk         (clk),
+    .enable      (rst | capture),
+    .test_enable (scan_en),
+    .gated_clk   (row_clk)
+  );
+
+  always_ff @(posedge row_clk) begin
+    if (rst) begin
+      row <= '0;
+    end else begin
+      row <= beat_row;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/result.sv b/rtl/result.sv
--- a/rtl/result.sv
+++ b/rtl/result.sv
@@ -4,7 +4,9 @@
 // s_(i-1). The closed rows are packed from slot 0 up, and the result register holds exactly the beat
 // on the port, so res_data comes straight from flops. At two lanes a chunk that closes three or four
 // rows loads its first two into the result register and the rest into a second-beat register, and
-// split_hold_next holds the pipeline until the first beat has gone.
+// split_hold_next holds the pipeline until the first beat has gone. Beside the result register sit a
+// mask of its non-finite slots and the row of the lowest one, taken from the same slots with the same
+// enable, so that the flops that drive res_data get no new load.
 module result
   import diaspore_pkg::*;
 (
@@ -21,7 +23,9 @@
   output logic                              res_valid,
   output logic                              split_hold_next,
   output logic                              pass_done,
-  output logic [2:0]                        results_count
+  output logic [2:0]                        results_count,
+  output logic                              nonfinite,
+  output logic [ROW_BITS-1:0]               nonfinite_row
 );
 
   // row numbers of the slots
@@ -172,6 +176,47 @@
     end
   end
 
+  // non-finite slots of the next beat
+  // The rows of the first beat come late from the row adders, so each beat is judged on its own and hold_q
+  // picks the result last, leaving only a select behind the rows.
+  logic [SLOTS-1:0]    first_nonfinite;
+  logic [SLOTS-1:0]    second_nonfinite;
+  logic [ROW_BITS-1:0] first_nonfinite_row;
+  logic [ROW_BITS-1:0] second_nonfinite_row;
+  logic [SLOTS-1:0]    next_nonfinite;
+  logic [ROW_BITS-1:0] next_nonfinite_row;
+  logic [SLOTS-1:0]    nonfinite_q;
+  logic [ROW_BITS-1:0] nonfinite_row_q;
+
+  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_nonfinite
+    assign first_nonfinite[slot] = first_beat[slot][SLOT_BITS-1] & (&first_beat[slot][30:23]);
+    assign second_nonfinite[slot] = second_q[slot][SLOT_BITS-1] & (&second_q[slot][30:23]);
+  end
+
+  always_comb begin
+    first_nonfinite_row = '0;
+    second_nonfinite_row = '0;
+    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
+      if (first_nonfinite[slot]) begin
+        first_nonfinite_row = first_beat[slot][SLOT_BITS-2 -: ROW_BITS];
+      end
+      if (second_nonfinite[slot]) begin
+        second_nonfinite_row = second_q[slot][SLOT_BITS-2 -: ROW_BITS];
+      end
+    end
+  end
+
+  assign next_nonfinite = hold_q ? second_nonfinite : first_nonfinite;
+  assign next_nonfinite_row = hold_q ? second_nonfinite_row : first_nonfinite_row;
+
+  always_ff @(posedge beat_clk) begin
+    nonfinite_q <= next_nonfinite & {SLOTS{~rst}};
+    nonfinite_row_q <= next_nonfinite_row;
+  end
+
+  assign nonfinite = |nonfinite_q;
+  assign nonfinite_row = nonfinite_row_q;
+
   // port
   // The lane field of an odd slot at two lanes is its valid bit, and every other lane bit is zero.
   for (genvar slot = 0; slot < SLOTS; slot++) begin : g_port
