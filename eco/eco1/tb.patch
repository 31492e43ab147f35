--- a/tb/diaspore_spmm_tb.sv
+++ b/tb/diaspore_spmm_tb.sv
@@ -27,6 +27,13 @@
   localparam int IDLE_GAPS = 23;
   localparam int IDLE_PAIRS = 11;
 
+  // passes of the nonfinite case after its first: probes of one event each, passes of one kind of
+  // event each and bursts of one non-finite beat per chunk
+  localparam int NONFINITE_PROBES = 12;
+  localparam int NONFINITE_EVENTS = 17;
+  localparam int NONFINITE_BURSTS = 6;
+  localparam int NONFINITE_BURST_CHUNKS = 12;
+
   // register map
   localparam logic [11:0] REG_ID = 12'h000;
   localparam logic [11:0] REG_CTRL = 12'h004;
@@ -40,6 +47,7 @@
   localparam logic [11:0] REG_RESULTS_EMITTED = 12'h024;
   localparam logic [11:0] REG_RESULT_STALL_CYCLES = 12'h028;
   localparam logic [11:0] REG_LOAD_CYCLES = 12'h02C;
+  localparam logic [11:0] REG_NONFINITE_ROW = 12'h030;
 
   // responses, with two bench codes for transactions cut by a cfg reset
   localparam int RESP_OKAY = 0;
@@ -239,6 +247,10 @@
   logic [63:0]  desc_mem [0:MAX_DESC-1];
   logic [239:0] expect_mem [0:MAX_BEATS-1];
   logic [63:0]  lastnz_mem [0:MAX_BEATS-1];
+  logic [31:0]  nonfinite_file [0:MAX_BEATS-1];
+
+  // NONFINITE_ROW as each expected beat alone would leave it
+  logic [31:0]  nonfinite_mem [0:MAX_BEATS-1];
 
   int n_chunks;
   int n_fill;
@@ -328,6 +340,23 @@
       return;
     end
 
+    // non-finite rows, as the model wrote them where the case has nonfinite.hex
+    for (int b = 0; b < n_beats; b++)
+      nonfinite_mem[b] = nonfinite_word(expect_mem[b]);
+    if (has_nonfinite_rows(name) && n_beats > 0) begin
+      nonfinite_file[n_beats-1] = '1;
+      $readmemh({folder, "nonfinite.hex"}, nonfinite_file, 0, n_beats - 1);
+      if (nonfinite_file[n_beats-1] === '1) begin
+        fail($sformatf("%snonfinite.hex is shorter than counts.hex says", folder));
+        finish_bench();
+        return;
+      end
+      for (int b = 0; b < n_beats; b++)
+        if (nonfinite_file[b] !== nonfinite_mem[b])
+          fail($sformatf("case %s: nonfinite.hex gives %h for beat %0d, expect.hex %h", name, nonfinite_file[b], b,
+                         nonfinite_mem[b]));
+    end
+
     // pass boundaries and rows, for the latency checks
     total_chunks = 0;
     total_rows = 0;
@@ -476,6 +505,17 @@
     return result;
   endfunction
 
+  // NONFINITE_ROW after this beat alone: the row of its lowest valid slot whose sum has exponent 0xFF
+  function automatic logic [31:0] nonfinite_word(input logic [239:0] beat);
+    for (int s = 0; s < 4; s++)
+      if (beat[60*s+58] === 1'b1 && beat[60*s+23 +: 8] === 8'hFF) return {1'b1, 7'h0, beat[60*s+34 +: 24]};
+    return '0;
+  endfunction
+
+  function automatic bit has_nonfinite_rows(input string name);
+    return name == "nonfinite";
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Bench state of the core side
 
@@ -529,6 +569,7 @@
   // result port
   int res_mode;
   int res_percent;
+  bit res_drop_nonfinite;
   bit res_ready_prev;
   int sweep_high;
   int sweep_low;
@@ -557,6 +598,12 @@
   int merged_patterns;
   int token_patterns;
 
+  // non-finite beats judged against the expected ones
+  int nonfinite_port_beats;
+  int nonfinite_ready_low;
+  int nonfinite_split_first;
+  int nonfinite_split_second;
+
   // split chunks seen at the port
   int split_sent;
   int split_first_ready_low;
@@ -634,6 +681,7 @@
     if (cfg_phase) cfg_sample_clk = 1'b1;
     core_sample();
     if (cfg_phase) cfg_sample();
+    nonfinite_step(cfg_phase);
   end
 
   function automatic bit next_res_ready();
@@ -670,8 +718,10 @@
     if (core_cycle == cfg_rst_at + cfg_rst_len) cfg_rst_end_cycle = core_cycle;
 
     // result ready
+    // res_data is settled by now, so res_ready can drop in the very cycle of a non-finite beat.
     res_ready_prev = res_ready;
     res_ready = next_res_ready();
+    if (res_drop_nonfinite && res_valid === 1'b1 && nonfinite_word(res_data) != 0) res_ready = 1'b0;
 
     // nonzero beat
     if (!nz_hold) begin
@@ -824,6 +874,8 @@
     int latency;
     int closing;
     int pass_end;
+    logic [31:0] nonfinite;
+    bit split_second;
 
     beat_opens_split = 1'b0;
     port_beats++;
@@ -838,6 +890,17 @@
         fail($sformatf("case %s port beat %0d: slot %0d %s breaks the packing from slot 0 (%h)", loaded_case,
                        port_beats - 1, s, slot_text(res_data[60*s +: 60]), res_data));
 
+    // A beat that lines up with an expected one must report what the model predicts for it.
+    nonfinite = nonfinite_word(res_data);
+    if (nonfinite != 0) begin
+      nonfinite_port_beats++;
+      if (!res_ready) nonfinite_ready_low++;
+    end
+    if (result_slot == 0 && beat_index < n_beats && count == beat_results[beat_index]
+        && nonfinite !== nonfinite_mem[beat_index])
+      fail($sformatf("case %s port beat %0d gives NONFINITE_ROW %h, the model %h for expected beat %0d", loaded_case,
+                     port_beats - 1, nonfinite, nonfinite_mem[beat_index], beat_index));
+
     while (match_taken == 0 && match_group < n_groups && group_size[match_group] == 0)
       match_group++;
     if (match_group >= n_groups || beat_index >= n_beats) begin
@@ -873,6 +936,9 @@
       if (!res_ready) split_first_ready_low++;
     end
     if (match_taken == 4 && core_cycle - split_first_cycle > 1) split_second_late++;
+    split_second = match_taken == 4;
+    if (nonfinite != 0 && beat_opens_split) nonfinite_split_first++;
+    if (nonfinite != 0 && split_second) nonfinite_split_second++;
     match_taken += count;
     if (match_taken >= match_size) begin
       match_group += match_span;
@@ -937,6 +1003,129 @@
   endfunction
 
   // ---------------------------------------------------------------------------
+  // Non-finite flag
+  //
+  // A cycle model of the pending bit and row register of the core, the cfg side's IRQ_STATUS[2],
+  // NONFINITE_ROW, CTRL and the acknowledge toggle. It is fed by the beats at the result port and the
+  // transfers on the AXI bus, and judges every read of IRQ_STATUS[2] and NONFINITE_ROW and, in every cfg
+  // cycle, irq. Each step takes the values of one core cycle and applies the edge that ends it.
+
+  bit          nonfinite_synced;
+  bit          nonfinite_pending;
+  logic [23:0] nonfinite_core_row;
+  bit          nonfinite_ack_changed;
+  bit          nonfinite_status;
+  logic [23:0] nonfinite_row;
+  logic [2:0]  nonfinite_ctrl;
+  bit          nonfinite_irq_term;
+  bit          nonfinite_irq_exact;
+  bit          nonfinite_read_open;
+  logic [11:0] nonfinite_read_addr;
+  logic [31:0] nonfinite_read_value;
+
+  int nonfinite_beats;
+  int nonfinite_last_beat_cycle;
+  int nonfinite_cfg_reset_cycle;
+  int nonfinite_takes;
+  int nonfinite_reads;
+  bit nonfinite_cycle_flag [0:255];
+  logic [23:0] nonfinite_cycle_row [0:255];
+
+  function automatic bit nonfinite_address(input logic [11:0] addr, input logic [11:0] register);
+    return addr[11:2] == register[11:2];
+  endfunction
+
+  function automatic void nonfinite_step(input bit cfg_edge);
+    logic [31:0] word;
+    logic [2:0] ctrl;
+    bit beat;
+    bit changed;
+    bit pending;
+    logic [23:0] core_row;
+    bit core_reset;
+    bit cfg_reset;
+    bit clear;
+
+    word = res_valid === 1'b1 ? nonfinite_word(res_data) : '0;
+    beat = word[31];
+    changed = nonfinite_ack_changed;
+    pending = nonfinite_pending;
+    core_row = nonfinite_core_row;
+    core_reset = core_rst_model === 1'b1;
+    cfg_reset = cfg_rst_model === 1'b1;
+    if (cfg_reset) nonfinite_cfg_reset_cycle = core_cycle;
+    nonfinite_cycle_flag[core_cycle % 256] = beat && !core_reset;
+    nonfinite_cycle_row[core_cycle % 256] = word[23:0];
+    if (beat && !core_reset) begin
+      nonfinite_beats++;
+      nonfinite_last_beat_cycle = core_cycle;
+    end
+
+    // core edge: a new event wins over the acknowledge, and either reset over both
+    if (core_reset || cfg_reset) nonfinite_pending = 1'b0;
+    else if (beat) nonfinite_pending = 1'b1;
+    else if (changed) nonfinite_pending = 1'b0;
+    if (core_reset) nonfinite_core_row = '0;
+    else if (!cfg_reset && beat && (!pending || changed)) nonfinite_core_row = word[23:0];
+    nonfinite_ack_changed = 1'b0;
+    if (!cfg_edge) return;
+
+    // cfg edge: irq and a finished read are judged on the values of the cycle that ends
+    if (nonfinite_synced && cfg_armed && nonfinite_irq_term && irq !== 1'b1)
+      fail($sformatf("irq %b with IRQ_STATUS[2] and CTRL[2] set in the cfg cycle before", irq));
+    if (nonfinite_synced && cfg_armed && !nonfinite_irq_term && nonfinite_irq_exact && irq !== 1'b0)
+      fail($sformatf("irq %b with CTRL %b and IRQ_STATUS[2] %b in the cfg cycle before", irq, nonfinite_ctrl,
+                     nonfinite_status));
+    if (nonfinite_read_open && axi_rvalid === 1'b1 && axi_rready) begin
+      nonfinite_read_open = 1'b0;
+      nonfinite_reads++;
+      if (nonfinite_address(nonfinite_read_addr, REG_NONFINITE_ROW) && axi_rdata !== nonfinite_read_value)
+        fail($sformatf("NONFINITE_ROW read %h, the crossing model %h", axi_rdata, nonfinite_read_value));
+      if (nonfinite_address(nonfinite_read_addr, REG_IRQ_STATUS) && axi_rdata[2] !== nonfinite_read_value[2])
+        fail($sformatf("IRQ_STATUS read %h, the crossing model has bit 2 %b", axi_rdata, nonfinite_read_value[2]));
+    end
+    if (cfg_reset) nonfinite_read_open = 1'b0;
+    if (axi_arvalid && axi_arready === 1'b1 && !cfg_reset
+        && (nonfinite_address(axi_araddr, REG_NONFINITE_ROW) || nonfinite_address(axi_araddr, REG_IRQ_STATUS))) begin
+      nonfinite_read_open = nonfinite_synced;
+      nonfinite_read_addr = axi_araddr;
+      if (nonfinite_address(axi_araddr, REG_NONFINITE_ROW))
+        nonfinite_read_value = nonfinite_status ? {1'b1, 7'h0, nonfinite_row} : '0;
+      else
+        nonfinite_read_value = {29'h0, nonfinite_status, 2'h0};
+    end
+
+    // the write accepted in this cycle takes effect at the edge
+    ctrl = nonfinite_ctrl;
+    clear = 1'b0;
+    if (axi_awvalid && axi_wvalid && axi_awready === 1'b1 && axi_wstrb[0]) begin
+      if (nonfinite_address(axi_awaddr, REG_CTRL)) ctrl = axi_wdata[2:0];
+      if (nonfinite_address(axi_awaddr, REG_IRQ_STATUS)) clear = axi_wdata[2];
+    end
+
+    nonfinite_irq_term = nonfinite_status && nonfinite_ctrl[2];
+    nonfinite_irq_exact = nonfinite_ctrl[1:0] == 2'b00;
+    if (cfg_reset) begin
+      nonfinite_status = 1'b0;
+      nonfinite_row = '0;
+      nonfinite_ctrl = '0;
+      nonfinite_irq_term = 1'b0;
+      nonfinite_irq_exact = 1'b1;
+      nonfinite_synced = 1'b1;
+    end else begin
+      if (pending && !core_reset) begin
+        if (!nonfinite_status || clear) nonfinite_row = core_row;
+        nonfinite_status = 1'b1;
+        nonfinite_ack_changed = 1'b1;
+        nonfinite_takes++;
+      end else if (clear) begin
+        nonfinite_status = 1'b0;
+      end
+      nonfinite_ctrl = ctrl;
+    end
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // AXI master, driven and sampled once per cfg cycle
 
   function automatic void cfg_drive();
@@ -1151,7 +1340,7 @@
     wr_req = 1'b1;
     while (!wr_done) @(negedge core_clk);
     resp = wr_resp;
-    if (resp == RESP_OKAY && addr[11:2] == REG_CTRL[11:2] && strb[0]) ctrl_enabled = data[1:0] != 2'b00;
+    if (resp == RESP_OKAY && addr[11:2] == REG_CTRL[11:2] && strb[0]) ctrl_enabled = data[2:0] != 3'b000;
     wr_busy = 1'b0;
   endtask
 
@@ -1465,17 +1654,22 @@
     end
   endtask
 
-  // IRQ_STATUS must show exactly the events expected since it was last cleared
+  // IRQ_STATUS must show exactly the events expected since it was last cleared. Bit 2 and NONFINITE_ROW
+  // are judged on every read by the crossing model.
   task automatic check_irq(input string what, input logic [1:0] expected);
     logic [31:0] status;
     logic [31:0] ctrl;
+    logic [31:0] row;
     read_reg(REG_IRQ_STATUS, status);
     read_reg(REG_CTRL, ctrl);
-    if (status !== {30'h0, expected})
-      fail($sformatf("%s: IRQ_STATUS %h, expected %h", what, status, expected));
-    if (irq !== |(status[1:0] & ctrl[1:0]))
+    read_reg(REG_NONFINITE_ROW, row);
+    if (status[1:0] !== expected || status[31:3] !== '0)
+      fail($sformatf("%s: IRQ_STATUS %h, expected %h in bits 1 and 0", what, status, expected));
+    if (row[31] !== status[2] || row[30:24] !== '0)
+      fail($sformatf("%s: NONFINITE_ROW %h with IRQ_STATUS %h", what, row, status));
+    if (irq !== |(status[2:0] & ctrl[2:0]))
       fail($sformatf("%s: irq %b with IRQ_STATUS %h and CTRL %h", what, irq, status, ctrl));
-    write_ok(REG_IRQ_STATUS, 32'h3);
+    write_ok(REG_IRQ_STATUS, 32'h7);
     wait_cfg_ticks(2);
     read_reg(REG_IRQ_STATUS, status);
     if (status !== 32'h0) fail($sformatf("%s: IRQ_STATUS %h after clearing", what, status));
@@ -1590,6 +1784,20 @@
     start_case(n_chunks);
     finish_case("flags", 1'b1, 1'b1);
     report_splits("flags", 1'b1);
+    rounding_case();
+  endtask
+
+  // products with one sticky bit in every slot and lane, and carried rows of signed zeros
+  task automatic rounding_case();
+    restart_into("rounding", "rounding case");
+    write_ok(REG_CTRL, 32'h3);
+    res_mode = RES_RANDOM;
+    res_percent = 85;
+    split_sent = 0;
+    split_first_ready_low = 0;
+    split_second_late = 0;
+    run_short("rounding case", 1'b0);
+    report_splits("rounding", 1'b1);
   endtask
 
   // reads registers at random while traffic runs; values must lie between the models before and after
@@ -1907,10 +2115,11 @@
     expect_reg(REG_RESULTS_EMITTED, 0, '1, "reset RESULTS_EMITTED");
     expect_reg(REG_RESULT_STALL_CYCLES, 0, '1, "reset RESULT_STALL_CYCLES");
     expect_reg(REG_LOAD_CYCLES, 0, '1, "reset LOAD_CYCLES");
+    expect_reg(REG_NONFINITE_ROW, 0, '1, "reset NONFINITE_ROW");
 
     // widths of the read-write registers
     write_ok(REG_CTRL, 32'hFFFF_FFFF);
-    expect_reg(REG_CTRL, 32'h3, '1, "CTRL width");
+    expect_reg(REG_CTRL, 32'h7, '1, "CTRL width");
     write_ok(REG_CTRL, 32'h0);
     write_ok(REG_PASS_CHUNKS, 32'hFFFF_FFFF);
     expect_reg(REG_PASS_CHUNKS, 32'h00FF_FFFF, '1, "PASS_CHUNKS width");
@@ -1947,15 +2156,18 @@
     write_ok(REG_RESULTS_EMITTED, 32'h1234);
     write_ok(REG_RESULT_STALL_CYCLES, 32'h1234);
     write_ok(REG_LOAD_CYCLES, 32'h1234);
+    write_ok(REG_NONFINITE_ROW, 32'hFFFF_FFFF);
     expect_reg(REG_ID, ID_PREFIX | 32'(lanes), '1, "ID after a write");
     expect_reg(REG_STATUS, 0, '1, "STATUS after a write");
     expect_reg(REG_CHUNKS_ACCEPTED, 0, '1, "CHUNKS_ACCEPTED after a write");
     expect_reg(REG_LOAD_CYCLES, 0, '1, "LOAD_CYCLES after a write");
+    expect_reg(REG_NONFINITE_ROW, 0, '1, "NONFINITE_ROW after a write");
+    expect_reg(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS after a write to NONFINITE_ROW");
 
     // unmapped addresses
     for (int i = 0; i < 4; i++) begin
       logic [11:0] addr;
-      addr = i == 0 ? 12'h030 : i == 1 ? 12'h100 : i == 2 ? 12'h800 : 12'hFFC;
+      addr = i == 0 ? 12'h034 : i == 1 ? 12'h100 : i == 2 ? 12'h800 : 12'hFFC;
       axi_read(addr, data, resp);
       if (resp != RESP_DECERR || data !== 32'h0)
         fail($sformatf("read of unmapped %h gave %h with response %0d", addr, data, resp));
@@ -2064,6 +2276,7 @@
 
     pass_done_clear_sweep();
     idle_timing();
+    nonfinite_events();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2311,6 +2524,295 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Non-finite results, with the nonfinite case
+
+  int nonfinite_latency;
+
+  function automatic int nonfinite_probe_desc(input int number);
+    return 1 + number;
+  endfunction
+
+  function automatic int nonfinite_event_desc(input int number);
+    return 1 + NONFINITE_PROBES + number;
+  endfunction
+
+  function automatic int nonfinite_burst_desc(input int number);
+    return 1 + NONFINITE_PROBES + NONFINITE_EVENTS + number;
+  endfunction
+
+  // NONFINITE_ROW after the first non-finite beat among the expected beats of descriptor k
+  function automatic logic [31:0] nonfinite_expected_row(input int k);
+    for (int b = beats_before_chunk[pass_first[k]]; b < beats_before_chunk[pass_first[k+1]]; b++)
+      if (nonfinite_mem[b] != 0) return nonfinite_mem[b];
+    return '0;
+  endfunction
+
+  // A closing chunk accepted in the returned cycle gives a beat in a cycle after which the next edge
+  // is a cfg_clk edge (next_edge set) or not.
+  function automatic int nonfinite_plan(input int ahead, input bit next_edge);
+    int beat;
+    beat = core_cycle + ahead + nonfinite_latency;
+    if (((beat + 1) % 2 == cfg_parity) != next_edge) beat++;
+    return beat - nonfinite_latency;
+  endfunction
+
+  // the load and first pass of the nonfinite case, then IRQ_STATUS cleared
+  task automatic nonfinite_start(input string what);
+    if (n_desc != 2 + NONFINITE_PROBES + NONFINITE_EVENTS + NONFINITE_BURSTS || !has_nonfinite_rows(loaded_case))
+      fail($sformatf("%s: case %s does not have the sections of the nonfinite case", what, loaded_case));
+    commits_done = 0;
+    commit_now(0);
+    nz_limit = pass_first[1];
+    wait_nz_index(pass_first[1]);
+    wait_quiet(60);
+    write_ok(REG_IRQ_STATUS, 32'h7);
+  endtask
+
+  // Commits probe k and lets its first chunk in. The chunk that closes the event's row follows with nonfinite_release.
+  task automatic nonfinite_probe_open(input int k);
+    if (desc_chunks(k) != 2 || nonfinite_expected_row(k) == 0)
+      fail($sformatf("nonfinite case: descriptor %0d is not a probe", k));
+    commit_now(k);
+    nz_limit = pass_first[k] + 1;
+    wait_nz_index(pass_first[k] + 1);
+    wait_cycles(4);
+  endtask
+
+  task automatic nonfinite_release(input int k, input int at);
+    nz_resume_cycle = at;
+    nz_limit = pass_first[k] + 2;
+    wait_nz_index(pass_first[k] + 2);
+    nz_resume_cycle = 0;
+    if (accept_cycle[pass_first[k]+1] != at)
+      fail($sformatf("bench: chunk %0d accepted in cycle %0d, planned %0d", pass_first[k] + 1,
+                     accept_cycle[pass_first[k]+1], at));
+  endtask
+
+  // probe k from a quiet port, with the cycle of its non-finite beat
+  task automatic nonfinite_probe(input int k, output int beat);
+    int seen;
+    int start;
+    nonfinite_probe_open(k);
+    seen = nonfinite_beats;
+    nonfinite_release(k, core_cycle + 6);
+    start = core_cycle;
+    while (nonfinite_beats == seen && core_cycle - start < 200) @(negedge core_clk);
+    if (nonfinite_beats == seen) fail($sformatf("probe %0d: no non-finite beat", k));
+    beat = nonfinite_last_beat_cycle;
+    wait_quiet(40);
+  endtask
+
+  // Register, interrupt and timing checks on the probes, every kind of event under res_ready drops,
+  // and bursts with a W1C in the middle. The interrupt is enabled for the flag alone, so the crossing
+  // model judges irq in every cfg cycle.
+  task automatic nonfinite_events();
+    logic [31:0] value;
+    logic [31:0] want;
+    logic [31:0] previous;
+    logic [11:0] addr;
+    int resp;
+    int read_resp;
+    int k;
+    int at;
+    int beat;
+    int take;
+    int offset;
+    int first_beat;
+    int clear_at;
+    int flagged;
+    string what;
+
+    restart_into("nonfinite", "non-finite events");
+    res_mode = RES_HIGH;
+    nz_gap_percent = 0;
+    fill_gap_percent = 0;
+    fill_limit = MAX_FILL;
+    write_ok(REG_CTRL, 32'h4);
+    nonfinite_start("non-finite events");
+
+    // irq first reads high in the second cfg cycle after the edge that takes the event
+    k = nonfinite_probe_desc(0);
+    want = nonfinite_expected_row(k);
+    nonfinite_probe_open(k);
+    irq_high_cycle = -1;
+    at = core_cycle + 6;
+    nonfinite_release(k, at);
+    wait_cycles(nonfinite_latency + 12);
+    beat = nonfinite_last_beat_cycle;
+    nonfinite_latency = beat - at;
+    if (nonfinite_latency != CLOSE_LATENCY)
+      fail($sformatf("probe beat left %0d cycles after its closing chunk, expected %0d", nonfinite_latency,
+                     CLOSE_LATENCY));
+    take = cfg_cycle_from(beat + 1);
+    if (irq_high_cycle != take + 4)
+      fail($sformatf("non-finite beat in cycle %0d: irq first high in cycle %0d, expected %0d", beat, irq_high_cycle,
+                     take + 4));
+    expect_reg(REG_IRQ_STATUS, 32'h4, 32'hFFFF_FFFC, "IRQ_STATUS after a non-finite beat");
+    expect_reg(REG_NONFINITE_ROW, want, '1, "NONFINITE_ROW after a non-finite beat");
+
+    // NONFINITE_ROW ignores writes
+    write_ok(REG_NONFINITE_ROW, 32'h0);
+    write_ok(REG_NONFINITE_ROW, ~want);
+    expect_reg(REG_NONFINITE_ROW, want, '1, "NONFINITE_ROW after writes to it");
+
+    // the enable: only CTRL[2] lets the flag drive irq
+    write_ok(REG_IRQ_STATUS, 32'h3);
+    write_ok(REG_CTRL, 32'h3);
+    wait_cfg_ticks(2);
+    if (irq !== 1'b0) fail("irq high with only IRQ_STATUS[2] set and CTRL 3");
+    expect_reg(REG_IRQ_STATUS, 32'h4, '1, "IRQ_STATUS after clearing bits 1 and 0");
+    write_ok(REG_CTRL, 32'h4);
+    wait_cfg_ticks(2);
+    if (irq !== 1'b1) fail("irq low after CTRL[2] was set again");
+    write_ok(REG_IRQ_STATUS, 32'h4);
+    wait_cfg_ticks(2);
+    if (irq !== 1'b0) fail("irq high after IRQ_STATUS[2] was cleared");
+    expect_reg(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFD, "IRQ_STATUS after clearing bit 2");
+    expect_reg(REG_NONFINITE_ROW, 32'h0, '1, "NONFINITE_ROW after clearing IRQ_STATUS[2]");
+
+    // reads whose arready cycle ends one cfg cycle before, at and after the edge that takes the event
+    for (int j = 0; j < 6; j++) begin
+      k = nonfinite_probe_desc(1 + j);
+      addr = j % 2 ? REG_IRQ_STATUS : REG_NONFINITE_ROW;
+      offset = 2 * (j / 2 - 1);
+      want = nonfinite_expected_row(k);
+      what = $sformatf("read of %h at offset %0d of the take", addr, offset);
+      nonfinite_probe_open(k);
+      at = nonfinite_plan(10, (j / 2 + j) % 2);
+      beat = at + nonfinite_latency;
+      take = cfg_cycle_from(beat + 1);
+      fork
+        nonfinite_release(k, at);
+        axi_read_ext(addr, take + offset - 2, 1'b0, value, resp);
+      join
+      if (rd_accept_cycle != take + offset)
+        fail($sformatf("bench: %s accepted in cycle %0d, planned %0d", what, rd_accept_cycle, take + offset));
+      if (nonfinite_last_beat_cycle != beat)
+        fail($sformatf("bench: probe beat in cycle %0d, planned %0d", nonfinite_last_beat_cycle, beat));
+      if (addr == REG_NONFINITE_ROW && value !== (offset > 0 ? want : 32'h0))
+        fail($sformatf("%s: %h, expected %h", what, value, offset > 0 ? want : 32'h0));
+      if (addr == REG_IRQ_STATUS && value[2] !== (offset > 0))
+        fail($sformatf("%s: %h, expected bit 2 %b", what, value, offset > 0));
+      wait_quiet(40);
+      write_ok(REG_IRQ_STATUS, 32'h4);
+    end
+
+    // a W1C of bit 2, already set, one cfg cycle before, at and after the edge that takes the next event
+    k = nonfinite_probe_desc(7);
+    nonfinite_probe(k, beat);
+    previous = nonfinite_expected_row(k);
+    expect_reg(REG_NONFINITE_ROW, previous, '1, "NONFINITE_ROW before the W1C sweep");
+    for (int j = 0; j < 3; j++) begin
+      k = nonfinite_probe_desc(8 + j);
+      offset = 2 * (j - 1);
+      want = nonfinite_expected_row(k);
+      what = $sformatf("W1C at offset %0d of a take with IRQ_STATUS[2] set", offset);
+      nonfinite_probe_open(k);
+      at = nonfinite_plan(10, j % 2);
+      take = cfg_cycle_from(at + nonfinite_latency + 1);
+      fork
+        nonfinite_release(k, at);
+        axi_write_ext(REG_IRQ_STATUS, 32'h4, 4'hF, take + offset - 2, 0, 1'b0, resp);
+      join
+      if (wr_accept_cycle != take + offset)
+        fail($sformatf("bench: %s accepted in cycle %0d, planned %0d", what, wr_accept_cycle, take + offset));
+      wait_quiet(40);
+      expect_reg(REG_NONFINITE_ROW, offset > 0 ? 32'h0 : want, '1, what);
+      expect_reg(REG_IRQ_STATUS, offset > 0 ? 32'h0 : 32'h4, 32'h4, what);
+    end
+
+    // a read of NONFINITE_ROW in the cycle whose edge clears it returns the row
+    k = nonfinite_probe_desc(11);
+    nonfinite_probe(k, beat);
+    want = nonfinite_expected_row(k);
+    axi_pair(REG_IRQ_STATUS, 32'h4, REG_NONFINITE_ROW, value, resp, read_resp);
+    if (value !== want || resp != RESP_OKAY || read_resp != RESP_OKAY)
+      fail($sformatf("NONFINITE_ROW read with the W1C of bit 2 returned %h (responses %0d %0d), expected %h", value,
+                     resp, read_resp, want));
+    expect_reg(REG_NONFINITE_ROW, 32'h0, '1, "NONFINITE_ROW after the paired W1C");
+
+    // every kind of event in a pass of its own, with res_ready falling in the cycle of each non-finite beat
+    nonfinite_port_beats = 0;
+    nonfinite_ready_low = 0;
+    nonfinite_split_first = 0;
+    nonfinite_split_second = 0;
+    flagged = 0;
+    res_drop_nonfinite = 1'b1;
+    res_mode = RES_RANDOM;
+    res_percent = 80;
+    for (int e = 0; e < NONFINITE_EVENTS; e++) begin
+      k = nonfinite_event_desc(e);
+      want = nonfinite_expected_row(k);
+      what = $sformatf("non-finite event pass %0d", e);
+      commit_now(k);
+      nz_limit = pass_first[k+1];
+      wait_nz_index(pass_first[k+1]);
+      wait_quiet(60);
+      if (beat_index != beats_before_chunk[pass_first[k+1]])
+        fail($sformatf("bench: %s left %0d beats, expected %0d", what, beat_index - beats_before_chunk[pass_first[k]],
+                       beats_before_chunk[pass_first[k+1]] - beats_before_chunk[pass_first[k]]));
+      expect_reg(REG_IRQ_STATUS, {29'h0, want[31], 2'h0}, 32'h4, what);
+      expect_reg(REG_NONFINITE_ROW, want, '1, what);
+      if (want != 0) flagged++;
+      write_ok(REG_IRQ_STATUS, 32'h4);
+    end
+    res_drop_nonfinite = 1'b0;
+    res_mode = RES_HIGH;
+    note($sformatf("non-finite events: %0d of %0d passes flagged, %0d non-finite beats (%0d with res_ready low)",
+                   flagged, NONFINITE_EVENTS, nonfinite_port_beats, nonfinite_ready_low));
+    note($sformatf("non-finite events: %0d first and %0d second beats of split chunks", nonfinite_split_first,
+                   nonfinite_split_second));
+    if (nonfinite_ready_low == 0 || nonfinite_ready_low != nonfinite_port_beats || nonfinite_split_first == 0
+        || nonfinite_split_second == 0)
+      fail("non-finite events: no non-finite beat left with res_ready low in its cycle, or none in a split chunk");
+
+    // Bursts of one non-finite beat per cycle, with a W1C at the first, second or third take edge after the
+    // first take. The row read afterwards is the one taken at the W1C's edge, which the row register renewed
+    // in the cycle after the take before, so it is the row of the beat in the cycle before the W1C's edge.
+    for (int j = 0; j < NONFINITE_BURSTS; j++) begin
+      k = nonfinite_burst_desc(j);
+      what = $sformatf("burst %0d", j);
+      if (desc_chunks(k) != NONFINITE_BURST_CHUNKS) fail($sformatf("nonfinite case: descriptor %0d is not a burst", k));
+      commit_now(k);
+      wait_cfg_ticks(2);
+      at = nonfinite_plan(12, j % 2) - 1;
+      first_beat = at + 1 + nonfinite_latency;
+      take = cfg_cycle_from(first_beat + 1);
+      clear_at = take + 2 * (1 + j / 2);
+      nz_resume_cycle = at;
+      nz_limit = pass_first[k+1];
+      fork
+        wait_nz_index(pass_first[k+1]);
+        axi_write_ext(REG_IRQ_STATUS, 32'h4, 4'hF, clear_at - 2, 0, 1'b0, resp);
+      join
+      nz_resume_cycle = 0;
+      if (accept_cycle[pass_first[k]] != at || accept_cycle[pass_first[k+1]-1] != at + NONFINITE_BURST_CHUNKS - 1
+          || wr_accept_cycle != clear_at)
+        fail($sformatf("bench: %s chunks accepted in cycles %0d to %0d and W1C in %0d, planned %0d, %0d and %0d", what,
+                       accept_cycle[pass_first[k]], accept_cycle[pass_first[k+1]-1], wr_accept_cycle, at,
+                       at + NONFINITE_BURST_CHUNKS - 1, clear_at));
+      wait_cycles(nonfinite_latency + 2);
+      for (int c = 0; c < NONFINITE_BURST_CHUNKS; c++)
+        if (!nonfinite_cycle_flag[(first_beat + c) % 256])
+          fail($sformatf("%s: no non-finite beat in cycle %0d", what, first_beat + c));
+      want = nonfinite_mem[beats_before_chunk[pass_first[k]] + clear_at - 1 - first_beat];
+      if (want != {1'b1, 7'h0, nonfinite_cycle_row[(clear_at - 1) % 256]})
+        fail($sformatf("bench: %s beat in cycle %0d is not the expected one", what, clear_at - 1));
+      wait_quiet(40);
+      read_reg(REG_NONFINITE_ROW, value);
+      if (value !== want || value == nonfinite_mem[beats_before_chunk[pass_first[k]]])
+        fail($sformatf("%s: NONFINITE_ROW %h after a W1C in cycle %0d, expected %h from the beat before it", what,
+                       value, clear_at, want));
+      write_ok(REG_IRQ_STATUS, 32'h4);
+    end
+
+    commit_now(n_desc - 1);
+    nz_limit = n_chunks;
+    finish_case("non-finite events", 1'b1, 1'b0);
+    write_ok(REG_IRQ_STATUS, 32'h7);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Resets
 
   // waits until the core shows out of reset over AXI; a clean core has nothing pending
@@ -2386,6 +2888,69 @@
     accepted = accept_cycle[n_chunks-1];
   endtask
 
+  // The closing chunk's beat latency on this build, from probe 0 of a fresh nonfinite case
+  task automatic nonfinite_measure(input string what);
+    int beat;
+    int at;
+    restart_into("nonfinite", what);
+    write_ok(REG_CTRL, 32'h4);
+    nonfinite_start(what);
+    nonfinite_probe_open(nonfinite_probe_desc(0));
+    at = core_cycle + 6;
+    nonfinite_release(nonfinite_probe_desc(0), at);
+    wait_cycles(CLOSE_LATENCY + 10);
+    nonfinite_latency = nonfinite_last_beat_cycle - at;
+    if (nonfinite_latency != CLOSE_LATENCY)
+      fail($sformatf("%s: probe beat left %0d cycles after its closing chunk, expected %0d", what, nonfinite_latency,
+                     CLOSE_LATENCY));
+    wait_quiet(40);
+    write_ok(REG_IRQ_STATUS, 32'h7);
+  endtask
+
+  // A core reset from one cycle before to four after a probe's non-finite beat, with the next edge after
+  // the beat a cfg_clk edge or not. The event is taken when core_rst_q is still low at a cfg_clk edge
+  // with pending set: a reset two cycles after the beat or later, or one cycle when that edge comes
+  // first. The flag and row then stay over the reset, and a lost event never appears.
+  task automatic nonfinite_core_resets();
+    logic [31:0] want;
+    int k;
+    int at;
+    int beat;
+    bit taken;
+    string what;
+
+    nonfinite_measure("non-finite latency");
+    for (int offset = -1; offset <= 4; offset++) begin
+      for (int next_edge = 0; next_edge < 2; next_edge++) begin
+        what = $sformatf("core reset at offset %0d of a non-finite beat, %0s", offset,
+                         next_edge ? "cfg_clk edge next" : "cfg_clk edge one cycle later");
+        restart_into("nonfinite", what);
+        write_ok(REG_CTRL, 32'h4);
+        nonfinite_start(what);
+        k = nonfinite_probe_desc(0);
+        want = nonfinite_expected_row(k);
+        nonfinite_probe_open(k);
+        at = nonfinite_plan(10, next_edge);
+        beat = at + nonfinite_latency;
+        taken = offset >= 2 || (offset == 1 && next_edge);
+        recovery_case = "short";
+        restart_nz_limit = 0;
+        reset_core_at(beat + offset, 4);
+        nonfinite_release(k, at);
+        wait_resets_over();
+        if (offset >= 0 && nonfinite_last_beat_cycle != beat)
+          fail($sformatf("bench: %s: beat in cycle %0d, planned %0d", what, nonfinite_last_beat_cycle, beat));
+        expect_reg(REG_NONFINITE_ROW, taken ? want : 32'h0, '1, {what, ": NONFINITE_ROW right after the reset"});
+        expect_reg(REG_IRQ_STATUS, {29'h0, taken, 2'h0}, 32'h4, {what, ": IRQ_STATUS right after the reset"});
+        after_core_reset(what, 1'b1);
+        wait_cycles(30);
+        expect_reg(REG_NONFINITE_ROW, taken ? want : 32'h0, '1, {what, ": NONFINITE_ROW 30 cycles after the reset"});
+        write_ok(REG_IRQ_STATUS, 32'h7);
+        run_short(what, 1'b0);
+      end
+    end
+  endtask
+
   task automatic test_reset_core();
     logic [31:0] status;
     logic [31:0] value;
@@ -2540,10 +3105,70 @@
       expect_reg(REG_IRQ_STATUS, 0, '1, {what, ": IRQ_STATUS stays clear"});
       run_short(what, 1'b0);
     end
+
+    nonfinite_core_resets();
   endtask
 
   // ---------------------------------------------------------------------------
 
+  // A cfg reset from ten cycles before to two after a probe's non-finite beat, so that the beat falls
+  // after the reset, in its last cycles and before it. A beat before the end of the reset is never
+  // reported after it, and one after it is reported as usual. A read held through the reset is
+  // answered right after it, and the next probe's event is reported as usual.
+  task automatic nonfinite_cfg_resets();
+    logic [31:0] value;
+    logic [31:0] want;
+    int resp;
+    int k;
+    int at;
+    int beat;
+    bit after;
+    string what;
+
+    nonfinite_measure("non-finite latency");
+    for (int offset = -10; offset <= 2; offset++) begin
+      for (int next_edge = 0; next_edge < 2; next_edge++) begin
+        what = $sformatf("cfg reset at offset %0d of a non-finite beat, %0s", offset,
+                         next_edge ? "cfg_clk edge next" : "cfg_clk edge one cycle later");
+        restart_into("nonfinite", what);
+        write_ok(REG_CTRL, 32'h4);
+        nonfinite_start(what);
+        k = nonfinite_probe_desc(0);
+        nonfinite_probe_open(k);
+        at = nonfinite_plan(10, next_edge);
+        beat = at + nonfinite_latency;
+        reset_cfg_at(beat + offset, 8);
+        fork
+          nonfinite_release(k, at);
+          axi_read_ext(REG_NONFINITE_ROW, cfg_rst_at + 4, 1'b1, value, resp);
+        join
+        wait_resets_over();
+        if (nonfinite_last_beat_cycle != beat)
+          fail($sformatf("bench: %s: beat in cycle %0d, planned %0d", what, nonfinite_last_beat_cycle, beat));
+        after = beat > nonfinite_cfg_reset_cycle;
+        if ((value !== 32'h0 && !after) || resp != RESP_OKAY || rd_accept_cycle > cfg_rst_end_cycle + 5)
+          fail($sformatf("%s: NONFINITE_ROW held through the reset read %h (response %0d) in cycle %0d, reset end %0d",
+                         what, value, resp, rd_accept_cycle, cfg_rst_end_cycle));
+        wait_cycles(30);
+        want = nonfinite_expected_row(k);
+        expect_reg(REG_NONFINITE_ROW, after ? want : 32'h0, '1, {what, ": NONFINITE_ROW after the reset"});
+        expect_reg(REG_IRQ_STATUS, {29'h0, after, 2'h0}, 32'h4, {what, ": IRQ_STATUS after the reset"});
+        expect_reg(REG_CTRL, 32'h0, '1, {what, ": CTRL after the reset"});
+        write_ok(REG_IRQ_STATUS, 32'h4);
+        write_ok(REG_CTRL, 32'h4);
+
+        // the core keeps streaming, and the next probe is reported
+        k = nonfinite_probe_desc(1);
+        want = nonfinite_expected_row(k);
+        nonfinite_probe(k, beat);
+        expect_reg(REG_NONFINITE_ROW, want, '1, {what, ": NONFINITE_ROW of the next probe"});
+      end
+    end
+    restart_into("short", "after the non-finite cfg resets");
+    write_ok(REG_CTRL, 32'h3);
+    run_short("short case after the non-finite cfg resets", 1'b0);
+  endtask
+
   task automatic test_reset_cfg();
     logic [31:0] value;
     logic [31:0] status;
@@ -2702,6 +3327,8 @@
       expect_reg(REG_IRQ_STATUS, 0, '1, {what, ": IRQ_STATUS stays clear"});
       finish_case(what, 1'b1, 1'b0);
     end
+
+    nonfinite_cfg_resets();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2717,6 +3344,7 @@
     expect_reg(REG_RESULTS_EMITTED, 0, '1, {what, ": RESULTS_EMITTED"});
     expect_reg(REG_RESULT_STALL_CYCLES, 0, '1, {what, ": RESULT_STALL_CYCLES"});
     expect_reg(REG_LOAD_CYCLES, 0, '1, {what, ": LOAD_CYCLES"});
+    expect_reg(REG_NONFINITE_ROW, 0, '1, {what, ": NONFINITE_ROW"});
     if (irq !== 1'b0) fail({what, ": irq high"});
   endtask
 
@@ -2904,6 +3532,7 @@
     last_fill_cycle = -1;
     res_mode = RES_HIGH;
     res_percent = 100;
+    res_drop_nonfinite = 1'b0;
     res_ready_prev = 1'b1;
     sweep_high = 1;
     sweep_low = 1;
@@ -2952,6 +3581,26 @@
     desc_lock = 1'b0;
     fill_rows_in_flight = 0;
     reader_stop = 1'b0;
+    nonfinite_port_beats = 0;
+    nonfinite_ready_low = 0;
+    nonfinite_split_first = 0;
+    nonfinite_split_second = 0;
+    nonfinite_synced = 1'b0;
+    nonfinite_pending = 1'b0;
+    nonfinite_core_row = '0;
+    nonfinite_ack_changed = 1'b0;
+    nonfinite_status = 1'b0;
+    nonfinite_row = '0;
+    nonfinite_ctrl = '0;
+    nonfinite_irq_term = 1'b0;
+    nonfinite_irq_exact = 1'b1;
+    nonfinite_read_open = 1'b0;
+    nonfinite_beats = 0;
+    nonfinite_last_beat_cycle = -1;
+    nonfinite_cfg_reset_cycle = -1;
+    nonfinite_takes = 0;
+    nonfinite_reads = 0;
+    nonfinite_latency = CLOSE_LATENCY;
 
     // both resets at their minimum length from the first edge
     core_rst_at = 0;
@@ -2999,6 +3648,8 @@
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
+    note($sformatf("non-finite: %0d beats at the port, %0d events taken, %0d reads of the flag judged", nonfinite_beats,
+                   nonfinite_takes, nonfinite_reads));
     note($sformatf("FIGURE cycles %0d", core_cycle));
     test_done = 1'b1;
     finish_bench();
