--- a/tb/diaspore_spmm_tb.sv
+++ b/tb/diaspore_spmm_tb.sv
@@ -68,6 +68,7 @@
   localparam int RES_SWEEP = 3;
 
   localparam logic [31:0] ID_PREFIX = 32'h5350_4100;
+  localparam logic [2:0] CTRL_RESET = 3'b111;
 
   // ---------------------------------------------------------------------------
   // DUT ports
@@ -687,6 +688,21 @@
   bit ctrl_enabled;
   int irq_high_cycle;
 
+  // irq as the interrupt collector sees it, one entry per cfg cycle
+  bit irq_trace [0:255];
+  int irq_rises;
+  int irq_last_rise;
+  bit irq_before;
+
+  // the first read accepted after a cfg reset must be of CTRL
+  bit ctrl_read_owed;
+  bit ctrl_read_open;
+  int cfg_rst_low_cycle;
+
+  // a request that lives only while the cfg reset lasts, and the cfg cycles in which a write is offered
+  bit wr_in_reset_only;
+  int wr_offered;
+
   // sample points for the assertions, just before the edges they judge
   logic core_sample_clk;
   logic cfg_sample_clk;
@@ -1052,8 +1068,8 @@
   // A cycle model of the pending bit and row register of the core, the cfg side's IRQ_STATUS[2],
   // NONFINITE_ROW, CTRL and the acknowledge toggle, and of the load-done and pass-done toggles and
   // IRQ_STATUS[1:0]. It is fed by the beats at the result port, the fill rows and the transfers on the AXI
-  // bus, and judges every read of IRQ_STATUS and NONFINITE_ROW and, in every cfg cycle, irq under any
-  // CTRL. Each step takes the values of one core cycle and applies the edge that ends it.
+  // bus, and judges every read of IRQ_STATUS, NONFINITE_ROW and CTRL and, in every cfg cycle, irq under
+  // any CTRL. Each step takes the values of one core cycle and applies the edge that ends it.
 
   bit          nonfinite_synced;
   bit          nonfinite_pending;
@@ -1091,6 +1107,7 @@
   bit          irq_expected;
   logic [2:0]  irq_from_ctrl;
   logic [2:0]  irq_from_status;
+  bit          irq_from_write;
 
   function automatic bit nonfinite_address(input logic [11:0] addr, input logic [11:0] register);
     return addr[11:2] == register[11:2];
@@ -1110,6 +1127,7 @@
     logic [1:0] toggles;
     logic [1:0] done_events;
     logic [1:0] done_clear;
+    bit status_write;
     bit flip;
 
     word = res_valid === 1'b1 ? nonfinite_word(res_data) : '0;
@@ -1162,9 +1180,12 @@
     if (nonfinite_synced && cfg_armed && !nonfinite_irq_term && nonfinite_irq_exact && irq !== 1'b0)
       fail($sformatf("irq %b with CTRL %b and IRQ_STATUS[2] %b in the cfg cycle before", irq, nonfinite_ctrl,
                      nonfinite_status));
-    if (nonfinite_synced && cfg_armed && irq !== irq_expected)
+    if (nonfinite_synced && cfg_armed && irq !== irq_expected && !irq_from_write)
       fail($sformatf("irq %b with CTRL %b and IRQ_STATUS %b in the cfg cycle before", irq, irq_from_ctrl,
                      irq_from_status));
+    if (nonfinite_synced && cfg_armed && irq !== irq_expected && irq_from_write)
+      fail($sformatf("irq %b with CTRL %b and IRQ_STATUS %b in the cfg cycle before, which took a W1C", irq,
+                     irq_from_ctrl, irq_from_status));
     if (nonfinite_read_open && axi_rvalid === 1'b1 && axi_rready) begin
       nonfinite_read_open = 1'b0;
       nonfinite_reads++;
@@ -1174,14 +1195,19 @@
         fail($sformatf("IRQ_STATUS read %h, the crossing model has bit 2 %b", axi_rdata, nonfinite_read_value[2]));
       if (nonfinite_address(nonfinite_read_addr, REG_IRQ_STATUS) && axi_rdata !== nonfinite_read_value)
         fail($sformatf("IRQ_STATUS read %h, the crossing model %h", axi_rdata, nonfinite_read_value));
+      if (nonfinite_address(nonfinite_read_addr, REG_CTRL) && axi_rdata !== nonfinite_read_value)
+        fail($sformatf("CTRL read %h, the model %h", axi_rdata, nonfinite_read_value));
     end
     if (cfg_reset) nonfinite_read_open = 1'b0;
     if (axi_arvalid && axi_arready === 1'b1 && !cfg_reset
-        && (nonfinite_address(axi_araddr, REG_NONFINITE_ROW) || nonfinite_address(axi_araddr, REG_IRQ_STATUS))) begin
+        && (nonfinite_address(axi_araddr, REG_NONFINITE_ROW) || nonfinite_address(axi_araddr, REG_IRQ_STATUS)
+            || nonfinite_address(axi_araddr, REG_CTRL))) begin
       nonfinite_read_open = nonfinite_synced;
       nonfinite_read_addr = axi_araddr;
       if (nonfinite_address(axi_araddr, REG_NONFINITE_ROW))
         nonfinite_read_value = nonfinite_status ? {1'b1, 7'h0, nonfinite_row} : '0;
+      else if (nonfinite_address(axi_araddr, REG_CTRL))
+        nonfinite_read_value = {29'h0, nonfinite_ctrl};
       else
         nonfinite_read_value = {29'h0, nonfinite_status, done_status};
     end
@@ -1190,10 +1216,12 @@
     ctrl = nonfinite_ctrl;
     clear = 1'b0;
     done_clear = 2'b00;
+    status_write = 1'b0;
     if (axi_awvalid && axi_wvalid && axi_awready === 1'b1 && axi_wstrb[0]) begin
       if (nonfinite_address(axi_awaddr, REG_CTRL)) ctrl = axi_wdata[2:0];
       if (nonfinite_address(axi_awaddr, REG_IRQ_STATUS)) clear = axi_wdata[2];
       if (nonfinite_address(axi_awaddr, REG_IRQ_STATUS)) done_clear = axi_wdata[1:0];
+      status_write = nonfinite_address(axi_awaddr, REG_IRQ_STATUS);
     end
 
     // load done and pass done: a new event wins over the clear
@@ -1201,15 +1229,18 @@
     done_seen = toggles;
     irq_from_ctrl = nonfinite_ctrl;
     irq_from_status = {nonfinite_status, done_status};
-    irq_expected = !cfg_reset && (irq_from_status & irq_from_ctrl) != 3'b000;
+    irq_from_write = status_write;
+
+    // every accepted write to IRQ_STATUS with wstrb[0] holds irq low for one cfg cycle
+    irq_expected = !cfg_reset && !status_write && (irq_from_status & irq_from_ctrl) != 3'b000;
     done_status = cfg_reset ? 2'b00 : done_events | (done_status & ~done_clear);
 
-    nonfinite_irq_term = nonfinite_status && nonfinite_ctrl[2];
+    nonfinite_irq_term = nonfinite_status && nonfinite_ctrl[2] && !status_write;
     nonfinite_irq_exact = nonfinite_ctrl[1:0] == 2'b00;
     if (cfg_reset) begin
       nonfinite_status = 1'b0;
       nonfinite_row = '0;
-      nonfinite_ctrl = '0;
+      nonfinite_ctrl = CTRL_RESET;
       nonfinite_irq_term = 1'b0;
       nonfinite_irq_exact = 1'b1;
       nonfinite_synced = 1'b1;
@@ -1244,8 +1275,16 @@
       rd_done = 1'b1;
     end
 
+    // a write offered only during a cfg reset is withdrawn in the first cycle after it
+    if (wr_phase == PHASE_ADDR && wr_in_reset_only && cfg_rst_model !== 1'b1) begin
+      wr_phase = PHASE_IDLE;
+      wr_resp = RESP_DROPPED;
+      wr_done = 1'b1;
+    end
+
     // write channel
-    if (wr_phase == PHASE_IDLE && wr_req && core_cycle >= wr_start && (cfg_rst_model !== 1'b1 || wr_hold)) begin
+    if (wr_phase == PHASE_IDLE && wr_req && core_cycle >= wr_start
+        && (wr_in_reset_only ? cfg_rst_model === 1'b1 : cfg_rst_model !== 1'b1 || wr_hold)) begin
       wr_req = 1'b0;
       wr_phase = PHASE_ADDR;
       wr_age = 0;
@@ -1264,6 +1303,7 @@
       axi_wdata = rand32();
       axi_wstrb = 4'(rand32());
     end
+    if (axi_awvalid && axi_wvalid) wr_offered++;
     axi_bready = chance(bready_percent);
 
     // read channel
@@ -1287,6 +1327,16 @@
       fail("unknown AXI output or irq out of reset");
     if (cfg_armed && !in_reset && irq === 1'b1 && irq_high_cycle < 0) irq_high_cycle = core_cycle;
 
+    // rising edges of irq, and the first cycle out of a cfg reset
+    irq_trace[core_cycle % 256] = irq === 1'b1;
+    if (cfg_armed && irq === 1'b1 && !irq_before) begin
+      irq_rises++;
+      irq_last_rise = core_cycle;
+    end
+    irq_before = irq === 1'b1;
+    if (in_reset) ctrl_read_owed = 1'b1;
+    if (!in_reset && cfg_rst_history[1]) cfg_rst_low_cycle = core_cycle;
+
     // write channel
     if (wr_phase == PHASE_ADDR) begin
       if (axi_awvalid && axi_wvalid && axi_awready === 1'b1 && axi_wready === 1'b1) begin
@@ -1325,6 +1375,12 @@
         rd_phase = PHASE_RESP;
         rd_accept_cycle = core_cycle;
         rd_age = 0;
+        if (ctrl_read_owed && !in_reset) begin
+          if (rd_addr_q[11:2] != REG_CTRL[11:2])
+            fail($sformatf("the first read after a cfg reset is of %h, not of CTRL", rd_addr_q));
+          ctrl_read_owed = 1'b0;
+          ctrl_read_open = 1'b1;
+        end
       end else if (rd_age > 64 && !in_reset) begin
         fail($sformatf("read of %h not accepted in 64 cfg cycles", rd_addr_q));
         rd_phase = PHASE_IDLE;
@@ -1335,11 +1391,15 @@
       rd_age++;
       if (axi_rvalid === 1'b1 && axi_rready) begin
         if ($isunknown(axi_rresp) || $isunknown(axi_rdata)) fail($sformatf("unknown read data from %h", rd_addr_q));
+        if (ctrl_read_open && axi_rdata !== {29'h0, CTRL_RESET})
+          fail($sformatf("CTRL reads %h in the first read after a cfg reset, expected %h", axi_rdata, CTRL_RESET));
+        ctrl_read_open = 1'b0;
         rd_resp = int'(axi_rresp);
         rd_data = axi_rdata;
         rd_phase = PHASE_IDLE;
         rd_done = 1'b1;
       end else if (in_reset) begin
+        ctrl_read_open = 1'b0;
         rd_resp = RESP_LOST;
         rd_phase = PHASE_IDLE;
         rd_done = 1'b1;
@@ -1693,17 +1753,19 @@
     cfg_rst_len = length;
   endtask
 
-  // waits until a scheduled reset is over and the registered copy has dropped
+  // Waits until a scheduled reset is over and the registered copy has dropped. After a cfg reset it then
+  // reads CTRL, unless a read held through the reset was the first.
   task automatic wait_resets_over();
     while (core_cycle < core_rst_at + core_rst_len + 2 || core_cycle < cfg_rst_at + cfg_rst_len + 3)
       @(negedge core_clk);
+    if (ctrl_read_owed) expect_reg(REG_CTRL, {29'h0, CTRL_RESET}, '1, "first read after a cfg reset");
   endtask
 
   always @(negedge core_clk) begin
     if (core_cycle == cfg_rst_at) begin
       cfg_resets++;
       cfg_reset_gen++;
-      ctrl_enabled = 1'b0;
+      ctrl_enabled = CTRL_RESET != 3'b000;
     end
   end
 
@@ -1941,6 +2003,21 @@
     end
   endtask
 
+  // answers irq as boot software would, with a W1C of random bits and mostly full strobes
+  bit handler_stop;
+  int handler_writes;
+
+  task automatic irq_handler();
+    int resp;
+    while (!handler_stop) begin
+      @(negedge core_clk);
+      if (irq !== 1'b1) continue;
+      wait_cfg_ticks(rand_range(0, 6));
+      axi_write_ext(REG_IRQ_STATUS, rand32(), chance(80) ? 4'hF : 4'(rand32()), 0, 0, 1'b0, resp);
+      handler_writes++;
+    end
+  endtask
+
   task automatic test_random();
     int phase_end;
     write_ok(REG_CTRL, 32'h3);
@@ -2210,7 +2287,7 @@
     int read_resp;
 
     // reset values
-    expect_reg(REG_CTRL, 0, '1, "reset CTRL");
+    expect_reg(REG_CTRL, {29'h0, CTRL_RESET}, '1, "reset CTRL");
     expect_reg(REG_STATUS, 0, '1, "reset STATUS");
     expect_reg(REG_IRQ_STATUS, 0, '1, "reset IRQ_STATUS");
     expect_reg(REG_PASS_CHUNKS, 0, '1, "reset PASS_CHUNKS");
@@ -2381,6 +2458,7 @@
     if (irq !== 1'b0) fail("irq high after all events were cleared");
 
     pass_done_clear_sweep();
+    w1c_rearm();
     idle_timing();
     nonfinite_events();
     interrupt_tests();
@@ -2582,16 +2660,24 @@
                    idle_beats_timed, CLOSE_LATENCY, idle_beats_after_idle));
   endtask
 
-  // A W1C of pass done swept across the event. irq first reads high in the second cfg cycle after the edge
-  // that set IRQ_STATUS, and the clear takes effect at the edge that ends the awready cycle. The bit may
-  // only stay set when irq rose four core cycles or more after awready, because the event comes once.
+  // A W1C of pass done swept across the event. IRQ_STATUS[1] is set at the edge that ends cycle set_cycle,
+  // and irq first reads high four cycles later. The clear takes effect at the edge that ends the awready
+  // cycle, and the bit only stays set when that edge comes no later than the event's, because a new event
+  // wins. Every such write holds irq low in the next cfg cycle. With pass done enabled alone, a W1C in the
+  // cfg cycle after the event therefore leaves irq low throughout. With load done still set and enabled,
+  // irq drops for that one cycle and rises again, whatever the offset.
   task automatic pass_done_clear_sweep();
     logic [31:0] value;
     int resp;
     int accepted;
     int latency;
-    int tight;
+    int set_cycle;
+    int written;
+    int rises;
+    int same_edge;
+    int next_edge;
     bit expected;
+    bit keep_load;
 
     restart_into("short", "pass-done timing");
     write_ok(REG_CTRL, 32'h2);
@@ -2603,31 +2689,97 @@
     latency = irq_high_cycle - accepted;
     finish_case("pass-done timing", 1'b1, 1'b0);
 
-    tight = 0;
-    for (int offset = -12; offset <= 4; offset++) begin
+    same_edge = 0;
+    next_edge = 0;
+    for (int step = 0; step < 17 + 6; step++) begin
       string what;
-      what = $sformatf("W1C at offset %0d of pass done", offset);
+      int offset;
+      keep_load = step >= 17;
+      offset = keep_load ? 2 * (step - 17) - 6 : step - 12;
+      what = $sformatf("W1C at offset %0d of pass done, CTRL %0d", offset, keep_load ? 3 : 2);
       restart_into("short", what);
-      release_last_chunk(accepted);
+      write_ok(REG_CTRL, keep_load ? 32'h3 : 32'h2);
+      release_last_chunk(accepted, keep_load ? 32'h2 : 32'h3);
+      set_cycle = accepted + latency - 4;
       irq_high_cycle = -1;
-      axi_write_ext(REG_IRQ_STATUS, 32'h2, 4'hF, accepted + latency + offset, 0, 1'b0, resp);
+      rises = irq_rises;
+      axi_write_ext(REG_IRQ_STATUS, 32'h2, 4'hF, set_cycle + offset, 0, 1'b0, resp);
+      written = wr_accept_cycle;
       if (resp != RESP_OKAY) fail($sformatf("%s: answered %0d", what, resp));
       wait_beats(what);
       wait_cycles(20);
       read_reg(REG_IRQ_STATUS, value);
-      if (irq_high_cycle < 0) begin
-        fail($sformatf("%s: irq never rose", what));
-      end else begin
-        expected = irq_high_cycle >= wr_accept_cycle + 4;
-        if (irq_high_cycle == wr_accept_cycle + 2) tight++;
-        if (value !== {30'h0, expected, 1'b0})
-          fail($sformatf("%s: IRQ_STATUS %h, expected %h (irq high in cycle %0d, awready in cycle %0d)", what,
-                         value, {expected, 1'b0}, irq_high_cycle, wr_accept_cycle));
+      expected = written <= set_cycle;
+      if (written == set_cycle) same_edge++;
+      if (written == set_cycle + 2) next_edge++;
+      if (value !== {30'h0, expected, keep_load})
+        fail($sformatf("%s: IRQ_STATUS %h, expected %h (IRQ_STATUS[1] set in cycle %0d, awready in cycle %0d)", what,
+                       value, {expected, keep_load}, set_cycle, written));
+      if (keep_load) begin
+        if (irq_trace[(written + 2) % 256] || irq_rises != rises + 1 || irq_last_rise != written + 4)
+          fail($sformatf("%s: irq %b in the cfg cycle after the W1C, %0d rises, the last in cycle %0d; expected a drop and one rise in cycle %0d",
+                         what, irq_trace[(written + 2) % 256], irq_rises - rises, irq_last_rise, written + 4));
+      end else if (irq_high_cycle != (written == set_cycle + 2 ? -1 : set_cycle + 4)) begin
+        fail($sformatf("%s: irq first high in cycle %0d, expected %0d (-1 for never)", what, irq_high_cycle,
+                       written == set_cycle + 2 ? -1 : set_cycle + 4));
       end
       finish_case(what, 1'b1, 1'b0);
       write_ok(REG_IRQ_STATUS, 32'h3);
     end
-    if (tight == 0) fail("no W1C took effect in the cfg cycle after the pass-done event");
+    if (same_edge < 2 || next_edge < 2)
+      fail($sformatf("pass-done sweep: %0d W1Cs at the event's edge and %0d one cfg cycle after it, expected two of each",
+                     same_edge, next_edge));
+  endtask
+
+  // W1C while load done is the only enabled bit that is set. Each write with wstrb[0] drops irq for one cfg
+  // cycle, and it rises again unless the write cleared that bit. A write without wstrb[0] changes nothing.
+  // The last steps come after the pass, with pass done set but not enabled.
+  task automatic w1c_rearm();
+    logic [31:0] data [7] = '{32'h0, 32'h6, 32'hFFFF_FFFF, 32'h2, 32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'h1};
+    logic [3:0] strobes [7] = '{4'hF, 4'h1, 4'hE, 4'hF, 4'h1, 4'h0, 4'hF};
+    logic [2:0] status;
+    int resp;
+    int rises;
+    int written;
+    bit wrote;
+    bit cleared;
+    string what;
+
+    restart_into("short", "W1C re-arm");
+    write_ok(REG_IRQ_STATUS, 32'h7);
+    write_ok(REG_CTRL, 32'h1);
+    fill_limit = MAX_FILL;
+    commits_done = 0;
+    commit_now(0);
+    wait_fill_index(n_fill);
+    wait_cfg_ticks(4);
+    status = 3'b001;
+    for (int i = 0; i < 7; i++) begin
+      if (i == 3) begin
+        nz_limit = n_chunks;
+        wait_beats("W1C re-arm");
+        wait_cycles(20);
+        status = 3'b011;
+      end
+      what = $sformatf("W1C of %h with strobes %b, IRQ_STATUS %b and CTRL 001", data[i], strobes[i], status);
+      expect_reg(REG_IRQ_STATUS, {29'h0, status}, '1, what);
+      if (irq !== 1'b1) fail($sformatf("%s: irq low before the write", what));
+      rises = irq_rises;
+      axi_write_ext(REG_IRQ_STATUS, data[i], strobes[i], 0, 0, 1'b0, resp);
+      written = wr_accept_cycle;
+      wait_cfg_ticks(3);
+      wrote = strobes[i][0];
+      cleared = wrote && data[i][0];
+      if (wrote) status = status & ~data[i][2:0];
+      if (irq_trace[(written + 2) % 256] !== !wrote || irq_trace[(written + 4) % 256] !== !cleared
+          || irq_rises != rises + int'(wrote && !cleared))
+        fail($sformatf("%s: irq %b and %b in the two cfg cycles after it, %0d rises; expected %b, %b and %0d", what,
+                       irq_trace[(written + 2) % 256], irq_trace[(written + 4) % 256], irq_rises - rises, !wrote,
+                       !cleared, int'(wrote && !cleared)));
+    end
+    expect_reg(REG_IRQ_STATUS, {29'h0, status}, '1, "IRQ_STATUS after the re-arm writes");
+    finish_case("W1C re-arm", 1'b1, 1'b0);
+    write_ok(REG_IRQ_STATUS, 32'h7);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -3246,7 +3398,7 @@
   endtask
 
   // the last chunk alone after an idle pipeline; returns its acceptance cycle
-  task automatic release_last_chunk(output int accepted);
+  task automatic release_last_chunk(output int accepted, input logic [31:0] clear = 32'h3);
     commits_done = 0;
     commit_now(0);
     nz_limit = n_chunks - 1;
@@ -3258,7 +3410,7 @@
       end
     end
     wait_quiet(60);
-    write_ok(REG_IRQ_STATUS, 32'h3);
+    write_ok(REG_IRQ_STATUS, clear);
     wait_cycles(4);
     nz_limit = n_chunks;
     wait_nz_index(n_chunks);
@@ -3502,8 +3654,8 @@
 
   // A cfg reset from ten cycles before to two after a probe's non-finite beat, so that the beat falls
   // after the reset, in its last cycles and before it. A beat before the end of the reset is never
-  // reported after it, and one after it is reported as usual. A read held through the reset is
-  // answered right after it, and the next probe's event is reported as usual.
+  // reported after it, and one after it is reported as usual. A read of CTRL held through the reset is
+  // answered in the second cycle after it, and the next probe's event is reported as usual.
   task automatic nonfinite_cfg_resets();
     logic [31:0] value;
     logic [31:0] want;
@@ -3529,20 +3681,23 @@
         reset_cfg_at(beat + offset, 8);
         fork
           nonfinite_release(k, at);
-          axi_read_ext(REG_NONFINITE_ROW, cfg_rst_at + 4, 1'b1, value, resp);
+          axi_read_ext(REG_CTRL, cfg_rst_at + 4, 1'b1, value, resp);
         join
+        if (value !== {29'h0, CTRL_RESET} || resp != RESP_OKAY || rd_accept_cycle != cfg_rst_low_cycle + 2)
+          fail($sformatf("%s: CTRL held through the reset read %h (response %0d) in cycle %0d, first cycle out of reset %0d",
+                         what, value, resp, rd_accept_cycle, cfg_rst_low_cycle));
+        axi_read(REG_NONFINITE_ROW, value, resp);
         wait_resets_over();
         if (nonfinite_last_beat_cycle != beat)
           fail($sformatf("bench: %s: beat in cycle %0d, planned %0d", what, nonfinite_last_beat_cycle, beat));
         after = beat > nonfinite_cfg_reset_cycle;
-        if ((value !== 32'h0 && !after) || resp != RESP_OKAY || rd_accept_cycle > cfg_rst_end_cycle + 5)
-          fail($sformatf("%s: NONFINITE_ROW held through the reset read %h (response %0d) in cycle %0d, reset end %0d",
-                         what, value, resp, rd_accept_cycle, cfg_rst_end_cycle));
+        if ((value !== 32'h0 && !after) || resp != RESP_OKAY)
+          fail($sformatf("%s: NONFINITE_ROW right after the reset read %h (response %0d)", what, value, resp));
         wait_cycles(30);
         want = nonfinite_expected_row(k);
         expect_reg(REG_NONFINITE_ROW, after ? want : 32'h0, '1, {what, ": NONFINITE_ROW after the reset"});
         expect_reg(REG_IRQ_STATUS, {29'h0, after, 2'h0}, 32'h4, {what, ": IRQ_STATUS after the reset"});
-        expect_reg(REG_CTRL, 32'h0, '1, {what, ": CTRL after the reset"});
+        expect_reg(REG_CTRL, {29'h0, CTRL_RESET}, '1, {what, ": CTRL after the reset"});
         write_ok(REG_IRQ_STATUS, 32'h4);
         write_ok(REG_CTRL, 32'h4);
 
@@ -3558,6 +3713,115 @@
     run_short("short case after the non-finite cfg resets", 1'b0);
   endtask
 
+  // A W1C offered only while a cfg reset of minimum length lasts, alone or with a core reset, is never
+  // accepted and gets no response. irq was high before the reset and stays low from its second cycle on.
+  task automatic w1c_in_cfg_reset(input bit with_core);
+    int resp;
+    int rises;
+    int offered;
+    string what;
+
+    what = with_core ? "W1C offered during both resets" : "W1C offered during a cfg reset";
+    restart_into("short", what);
+    res_mode = RES_HIGH;
+    nz_gap_percent = 0;
+    fill_gap_percent = 0;
+    write_ok(REG_CTRL, 32'h3);
+    fill_limit = MAX_FILL;
+    commits_done = 0;
+    commit_now(0);
+    wait_fill_index(n_fill);
+    wait_cfg_ticks(4);
+    if (irq !== 1'b1) fail($sformatf("%s: irq low after load done", what));
+
+    recovery_case = "short";
+    restart_nz_limit = 0;
+    if (with_core) both_resets_at(core_cycle + 4, 0);
+    else reset_cfg_at(core_cycle + 4, 8);
+    rises = irq_rises;
+    offered = wr_offered;
+    wr_in_reset_only = 1'b1;
+    axi_write_ext(REG_IRQ_STATUS, 32'h7, 4'hF, cfg_rst_at, 0, 1'b1, resp);
+    wr_in_reset_only = 1'b0;
+    offered = wr_offered - offered;
+    wait_resets_over();
+    wait_cycles(20);
+    if (resp != RESP_DROPPED || offered != 4)
+      fail($sformatf("%s: offered in %0d cfg cycles and ended with %0d, expected 4 cycles and no response", what,
+                     offered, resp));
+    if (irq_rises != rises || irq !== 1'b0) fail($sformatf("%s: irq rose after the reset", what));
+    expect_reg(REG_IRQ_STATUS, 0, '1, what);
+    if (with_core) begin
+      after_core_reset(what, 1'b1);
+      run_short(what, 1'b0);
+    end else begin
+      nz_limit = n_chunks;
+      finish_case(what, 1'b1, 1'b0);
+      check_irq(what, 2'b10);
+    end
+  endtask
+
+  // A W1C held through a cfg reset of minimum length is accepted in the second cfg cycle after it, the
+  // earliest, and acts as at any other time. CTRL keeps its reset value. Load done is steered to the last
+  // edge of the reset (lost), the first edge after it, the W1C's edge and the edge after that, from both
+  // phases of the core edge at which its toggle flips. The W1C clears load done or nothing.
+  task automatic w1c_after_cfg_reset();
+    int resp;
+    int at;
+    int first;
+    int set_cycle;
+    int row_cycle;
+    int rise_cycle;
+    int rises;
+    bit clear;
+    bit expected;
+    string what;
+
+    for (int j = 0; j < 16; j++) begin
+      clear = j % 2;
+      restart_into("short", "W1C after a cfg reset");
+      res_mode = RES_HIGH;
+      nz_gap_percent = 0;
+      fill_gap_percent = 0;
+      fill_limit = n_fill - 1;
+      commits_done = 0;
+      commit_now(0);
+      wait_fill_index(n_fill - 1);
+
+      // first is the first cycle out of reset that ends with a cfg_clk edge
+      at = core_cycle + 6;
+      first = cfg_cycle_from(at + 8) + 2;
+      set_cycle = first + 2 * (j / 4) - 2;
+      row_cycle = set_cycle - 2 - (j / 2) % 2;
+      what = $sformatf("W1C of %0d accepted first after a cfg reset, load done set %0d cycles after the reset, last row %0d",
+                       clear, set_cycle - first, row_cycle - set_cycle);
+      fill_resume_cycle = row_cycle;
+      fill_limit = MAX_FILL;
+      reset_cfg_at(at, 8);
+      rises = irq_rises;
+      axi_write_ext(REG_IRQ_STATUS, {31'h0, clear}, 4'hF, at + 4, 0, 1'b1, resp);
+      wait_resets_over();
+      fill_resume_cycle = 0;
+      wait_cycles(20);
+      if (cfg_rst_low_cycle != first || last_fill_cycle != row_cycle || wr_accept_cycle != first + 2)
+        fail($sformatf("bench: %s: out of reset in cycle %0d, last row in %0d and W1C in %0d, planned %0d, %0d and %0d",
+                       what, cfg_rst_low_cycle, last_fill_cycle, wr_accept_cycle, first, row_cycle, first + 2));
+      if (resp != RESP_OKAY) fail($sformatf("%s: answered %0d", what, resp));
+
+      // a new event wins over the clear at the W1C's edge
+      expected = set_cycle >= first && !(clear && set_cycle < first + 2);
+      rise_cycle = (set_cycle > first + 2 ? set_cycle : first + 2) + 4;
+      expect_reg(REG_IRQ_STATUS, {31'h0, expected}, '1, what);
+      if (irq_trace[(first + 4) % 256] || irq_rises != rises + int'(expected) || (expected && irq_last_rise != rise_cycle))
+        fail($sformatf("%s: irq %b in the cfg cycle after the W1C, %0d rises, the last in cycle %0d; expected %0d in cycle %0d",
+                       what, irq_trace[(first + 4) % 256], irq_rises - rises, irq_last_rise, int'(expected), rise_cycle));
+      write_ok(REG_IRQ_STATUS, 32'h7);
+      nz_limit = n_chunks;
+      finish_case(what, 1'b1, 1'b0);
+      check_irq(what, 2'b10);
+    end
+  endtask
+
   task automatic test_reset_cfg();
     logic [31:0] value;
     logic [31:0] status;
@@ -3588,13 +3852,16 @@
     read_reg(REG_STATUS, value);
     if (status[0] && !descriptor_taken(commits_done - 1) && !value[0])
       fail("descriptor pending lost by a cfg reset");
-    expect_reg(REG_CTRL, 0, '1, "CTRL after a cfg reset");
     expect_reg(REG_PASS_CHUNKS, 0, '1, "PASS_CHUNKS after a cfg reset");
     expect_reg(REG_START_ROW, 0, '1, "START_ROW after a cfg reset");
     expect_reg(REG_LOAD_ROWS, 0, '1, "LOAD_ROWS after a cfg reset");
-    if (irq !== 1'b0) fail("irq high after a cfg reset");
-    write_ok(REG_CTRL, 32'h3);
+
+    // From here the stream runs with CTRL as reset left it, and a handler answers irq with W1Cs.
     commit_pause = 1'b0;
+    handler_stop = 1'b0;
+    fork
+      irq_handler();
+    join_none
 
     // during a load
     load_desc = 1;
@@ -3604,11 +3871,13 @@
       park_commits();
       reset_cfg_at(core_cycle + 2, 8);
       wait_resets_over();
-      write_ok(REG_CTRL, 32'h3);
       commit_pause = 1'b0;
     end else begin
       fail("random case has no load of 20 rows or more after its first");
     end
+    handler_stop = 1'b1;
+    if (handler_writes == 0) fail("no irq to answer during the random case with cfg resets");
+    note($sformatf("random case with cfg resets: %0d W1Cs answered irq", handler_writes));
 
     // during transactions: a write waiting for bready, a read waiting for rready
     park_commits();
@@ -3621,26 +3890,28 @@
     wait_cfg_ticks(6);
     if (axi_bvalid !== 1'b1 || axi_rvalid !== 1'b1) fail("responses not waiting before the cfg reset");
     reset_cfg_at(core_cycle + 1, 8);
-    wait_resets_over();
+    while (cfg_rst_model !== 1'b1) @(negedge core_clk);
     bready_percent = 100;
     rready_percent = 100;
+    wait_resets_over();
     wait_cfg_ticks(3);
     if (wr_busy || rd_busy) fail("transactions cut by the cfg reset never ended");
     expect_reg(REG_PASS_CHUNKS, 0, '1, "PASS_CHUNKS after a reset with its write response waiting");
 
-    // requests held through a reset are taken in the first cycle after it
+    // Requests held through a reset are taken in the second cycle after it, and the read returns CTRL
+    // from before the write.
     start = core_cycle + 2;
     reset_cfg_at(start + 4, 8);
     fork
       axi_write_ext(REG_CTRL, 32'h3, 4'hF, start + 8, 0, 1'b1, resp);
-      axi_read_ext(REG_ID, start + 8, 1'b1, value, read_resp);
+      axi_read_ext(REG_CTRL, start + 8, 1'b1, value, read_resp);
     join
-    if (value[31:8] !== ID_PREFIX[31:8] || read_resp != RESP_OKAY || resp != RESP_OKAY)
-      fail($sformatf("requests held through a cfg reset: ID read %h (response %0d), CTRL write response %0d",
+    if (value !== {29'h0, CTRL_RESET} || read_resp != RESP_OKAY || resp != RESP_OKAY)
+      fail($sformatf("requests held through a cfg reset: CTRL read %h (response %0d), CTRL write response %0d",
                      value, read_resp, resp));
-    if (wr_accept_cycle > cfg_rst_end_cycle + 5 || rd_accept_cycle > cfg_rst_end_cycle + 5)
-      fail($sformatf("requests held through a cfg reset accepted in cycles %0d and %0d, reset ended in %0d",
-                     wr_accept_cycle, rd_accept_cycle, cfg_rst_end_cycle));
+    if (wr_accept_cycle != cfg_rst_low_cycle + 2 || rd_accept_cycle != cfg_rst_low_cycle + 2)
+      fail($sformatf("requests held through a cfg reset accepted in cycles %0d and %0d, first cycle out of reset %0d",
+                     wr_accept_cycle, rd_accept_cycle, cfg_rst_low_cycle));
     expect_reg(REG_CTRL, 32'h3, '1, "CTRL written in the first cycle after a cfg reset");
     commit_pause = 1'b0;
 
@@ -3717,13 +3988,15 @@
       finish_case(what, 1'b1, 1'b0);
     end
 
+    w1c_in_cfg_reset(1'b0);
+    w1c_after_cfg_reset();
     nonfinite_cfg_resets();
   endtask
 
   // ---------------------------------------------------------------------------
 
   task automatic check_reset_values(input string what);
-    expect_reg(REG_CTRL, 0, '1, {what, ": CTRL"});
+    expect_reg(REG_CTRL, {29'h0, CTRL_RESET}, '1, {what, ": CTRL"});
     expect_reg(REG_STATUS, 0, '1, {what, ": STATUS"});
     expect_reg(REG_IRQ_STATUS, 0, '1, {what, ": IRQ_STATUS"});
     expect_reg(REG_PASS_CHUNKS, 0, '1, {what, ": PASS_CHUNKS"});
@@ -3771,7 +4044,6 @@
       wait_resets_over();
       after_core_reset(what, 1'b1);
       check_reset_values(what);
-      write_ok(REG_CTRL, 32'h3);
       run_short(what, 1'b0);
     end
 
@@ -3833,6 +4105,8 @@
       run_short(what, 1'b0);
     end
 
+    w1c_in_cfg_reset(1'b1);
+
     restart_into("short", "pass-end timing");
     write_ok(REG_CTRL, 32'h3);
     release_last_chunk(accepted);
@@ -3961,8 +4235,17 @@
     rd_accept_cycle = 0;
     rready_percent = 100;
     cfg_reset_gen = 0;
-    ctrl_enabled = 1'b0;
+    ctrl_enabled = CTRL_RESET != 3'b000;
     irq_high_cycle = -1;
+    irq_rises = 0;
+    irq_last_rise = -1;
+    irq_before = 1'b0;
+    ctrl_read_owed = 1'b0;
+    ctrl_read_open = 1'b0;
+    cfg_rst_low_cycle = -1;
+    wr_in_reset_only = 1'b0;
+    wr_offered = 0;
+    irq_from_write = 1'b0;
     commits_done = 0;
     commit_pause = 1'b0;
     commit_parked = 1'b0;
@@ -3970,6 +4253,8 @@
     desc_lock = 1'b0;
     fill_rows_in_flight = 0;
     reader_stop = 1'b0;
+    handler_stop = 1'b1;
+    handler_writes = 0;
     nonfinite_port_beats = 0;
     nonfinite_ready_low = 0;
     nonfinite_split_first = 0;
