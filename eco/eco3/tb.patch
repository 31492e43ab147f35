--- a/tb/diaspore_spmm_tb.sv
+++ b/tb/diaspore_spmm_tb.sv
@@ -3713,6 +3713,131 @@
     nonfinite_core_resets();
   endtask
 
+  // STATUS read at the first cfg_clk edge of a core reset. core_rst_q rises only in the cycle that ends
+  // at that edge, so the core still holds its state from before the reset, yet STATUS must show only
+  // core in reset. The one exception is a COMMIT answered OKAY at the edge where the reset begins,
+  // which shows as descriptor pending at the next edge.
+  task automatic test_status_reset();
+    logic [31:0] previous;
+    logic [31:0] status;
+    logic [2:0] need;
+    bit need_level;
+    int resp;
+    int status_resp;
+    int target;
+    int reset_cycle;
+    string what;
+
+    fill_owed_exact = 1'b0;
+
+    for (int step = 0; step < 3; step++) begin
+      // core state before the reset
+      case (step)
+        0: begin
+          what = "STATUS at a core reset with a pass open and chunks in the FIFO";
+          restart_into("workload", what);
+          commit_now(0);
+          wait_fill_index(desc_load(0));
+          res_mode = RES_LOW;
+          nz_limit = 48;
+          wait_nz_index(nz_limit);
+          need = 3'b100;
+          need_level = 1'b1;
+        end
+        1: begin
+          what = "STATUS at a core reset during a tile load";
+          restart_into("passes", what);
+          fill_limit = 5;
+          commit_now(0);
+          wait_fill_index(5);
+          need = 3'b010;
+          need_level = 1'b0;
+        end
+        default: begin
+          what = "STATUS at a core reset with a descriptor pending";
+          restart_into("workload", what);
+          commit_now(0);
+          wait_fill_index(desc_load(0));
+          nz_limit = 24;
+          wait_nz_index(nz_limit);
+          commit_now(1);
+          need = 3'b001;
+          need_level = 1'b0;
+        end
+      endcase
+      wait_cycles(20);
+      read_reg(REG_STATUS, previous);
+      if (previous[3] || (previous[2:0] & need) != need || (need_level && previous[15:8] == 0))
+        fail($sformatf("bench: %s: STATUS %h before the reset, not the state planned", what, previous));
+
+      // reset and read
+      target = cfg_cycle_from(core_cycle + 8);
+      recovery_case = "short";
+      restart_nz_limit = 0;
+      reset_core_at(target - 1, 4);
+      fork
+        axi_read_ext(REG_STATUS, target - 2, 1'b0, status, resp);
+        begin
+          do @(posedge core_sample_clk); while (core_rst_model !== 1'b1);
+          reset_cycle = core_cycle;
+        end
+      join
+      res_mode = RES_HIGH;
+      fill_limit = MAX_FILL;
+      if (rd_accept_cycle != target || reset_cycle != target)
+        fail($sformatf("bench: %s: read accepted in cycle %0d and core in reset from cycle %0d, planned both %0d",
+                       what, rd_accept_cycle, reset_cycle, target));
+      if (resp != RESP_OKAY || status !== 32'h8)
+        fail($sformatf("%s: STATUS %h (response %0d), expected 00000008; it read %h before the reset", what,
+                       status, resp, previous));
+      note($sformatf("%s: STATUS %h before the reset and %h at its first cfg_clk edge", what, previous, status));
+
+      // recovery
+      wait_resets_over();
+      after_core_reset(what, 1'b1);
+      write_ok(REG_IRQ_STATUS, 32'h3);
+      run_short(what, 1'b0);
+    end
+
+    // COMMIT at the edge where the reset begins, during a load
+    what = "COMMIT answered at the first edge of a core reset";
+    restart_into("short", what);
+    fill_limit = 5;
+    commit_now(0);
+    wait_fill_index(5);
+    wait_cycles(20);
+    read_reg(REG_STATUS, previous);
+    if (previous[3:0] !== 4'b0110)
+      fail($sformatf("bench: %s: STATUS %h before the reset, expected a load and a pass and nothing pending",
+                     what, previous));
+    target = cfg_cycle_from(core_cycle + 8);
+    recovery_case = "short";
+    restart_nz_limit = 0;
+    reset_core_at(target, 4);
+    fork
+      axi_write_ext(REG_COMMIT, 32'h0, 4'hF, target - 2, 0, 1'b0, resp);
+      axi_read_ext(REG_STATUS, target, 1'b0, status, status_resp);
+      begin
+        do @(posedge core_sample_clk); while (core_rst_model !== 1'b1);
+        reset_cycle = core_cycle;
+      end
+    join
+    fill_limit = MAX_FILL;
+    if (wr_accept_cycle != target || reset_cycle != target + 1 || rd_accept_cycle != target + 2)
+      fail($sformatf("bench: %s: COMMIT in cycle %0d, core in reset from %0d, read in %0d, planned %0d, %0d and %0d",
+                     what, wr_accept_cycle, reset_cycle, rd_accept_cycle, target, target + 1, target + 2));
+    if (resp != RESP_OKAY) fail($sformatf("%s: COMMIT answered %0d", what, resp));
+    if (status_resp != RESP_OKAY || status !== 32'h9)
+      fail($sformatf("%s: STATUS %h (response %0d) one cfg_clk edge later, expected 00000009", what, status,
+                     status_resp));
+    note($sformatf("%s: STATUS %h before the reset and %h one cfg_clk edge after", what, previous, status));
+
+    wait_resets_over();
+    fill_ready_seen = 1'b0;
+    after_core_reset(what, 1'b0);
+    settle_commit(what, resp, 1'b0, 1'b1);
+  endtask
+
   // ---------------------------------------------------------------------------
 
   // A cfg reset from ten cycles before to two after a probe's non-finite beat, so that the beat falls
@@ -4394,7 +4519,11 @@
       "random": test_random();
       "passes": test_passes();
       "axi": test_axi();
-      "reset_core": test_reset_core();
+      "reset_core": begin
+        test_reset_core();
+        test_status_reset();
+      end
+      "status_reset": test_status_reset();
       "reset_cfg": test_reset_cfg();
       "reset_both": test_reset_both();
       default: fail($sformatf("unknown test %s", test_name));
