`timescale 1ns/1ps
// Control bench: descriptors, tile loads and the nonzero stream against the chunks seen at the xd stage
module ctrl_tb;
  import diaspore_pkg::*;

  localparam int MAX_CHUNKS = 4096;
  localparam int MAX_DESC = 64;
  localparam int MAX_FILL = 16384;
  localparam int TIMEOUT_CYCLES = 200000;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] PASS_CHUNKS = 12'h010;
  localparam logic [11:0] START_ROW = 12'h014;
  localparam logic [11:0] LOAD_ROWS = 12'h018;
  localparam logic [11:0] COMMIT = 12'h01C;
  localparam logic [11:0] CHUNKS_ACCEPTED = 12'h020;
  localparam logic [11:0] RESULTS_EMITTED = 12'h024;
  localparam logic [11:0] RESULT_STALL_CYCLES = 12'h028;
  localparam logic [11:0] LOAD_CYCLES = 12'h02C;

  // clocks
  // cfg_clk rises with every other core_clk edge. It is high for half a core period, so both clocks fall
  // together and the bench drives and samples on falling edges only, away from every register update.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    forever begin
      #0.5;
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #0.5;
      core_clk = 1'b0;
      cfg_clk = 1'b0;
      #0.5;
      core_clk = 1'b1;
      #0.5;
      core_clk = 1'b0;
    end
  end

  // ports
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [191:0] nz_data = '0;
  logic         nz_valid = 1'b0;
  logic         nz_ready;
  logic [127:0] fill_data = '0;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [239:0] res_data;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [11:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic         irq;
  logic [15:0]  scan_out;

  diaspore_spmm dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .nz_data     (nz_data),
    .nz_valid    (nz_valid),
    .nz_ready    (nz_ready),
    .fill_data   (fill_data),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .irq         (irq),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // scenario
  int          n_desc;
  int          desc_chunks [MAX_DESC];
  int          desc_start [MAX_DESC];
  int          desc_load [MAX_DESC];
  int          n_chunks;
  logic [191:0] chunk_mem [MAX_CHUNKS];
  int          chunk_desc [MAX_CHUNKS];
  bit          chunk_first [MAX_CHUNKS];
  bit          chunk_last [MAX_CHUNKS];
  int          n_fill;
  logic [127:0] fill_mem [MAX_FILL];
  int          total_load_rows;

  string       corrupt;
  int          errors = 0;

  function automatic logic [191:0] random_chunk();
    logic [191:0] c;
    for (int s = 0; s < 4; s++) begin
      c[48*s +: 32] = $urandom;
      c[48*s+32 +: 8] = 8'($urandom_range(255));
      c[48*s+40 +: 8] = ($urandom_range(2) == 0) ? 8'($urandom_range(255)) : 8'd0;
    end
    return c;
  endfunction

  function automatic void add_desc(int chunks, int load);
    desc_chunks[n_desc] = chunks;
    desc_start[n_desc] = int'($urandom_range(24'hFFFFFF));
    desc_load[n_desc] = load;
    for (int r = 0; r < load; r++) begin
      fill_mem[n_fill] = {$urandom, $urandom, $urandom, $urandom};
      n_fill++;
    end
    total_load_rows += load;
    for (int k = 0; k < chunks; k++) begin
      chunk_mem[n_chunks] = random_chunk();
      chunk_desc[n_chunks] = n_desc;
      chunk_first[n_chunks] = k == 0;
      chunk_last[n_chunks] = k == chunks - 1;
      n_chunks++;
    end
    n_desc++;
  endfunction

  task automatic build_scenario();
    int kind;
    n_desc = 0;
    n_chunks = 0;
    n_fill = 0;
    total_load_rows = 0;
    add_desc(25, 256);
    add_desc(30, 0);
    add_desc(1, 0);
    add_desc(12, 0);
    for (int d = 0; d < 16; d++) begin
      kind = $urandom_range(9);
      if (kind <= 4) begin
        add_desc($urandom_range(40, 1), 0);
      end else if (kind == 5) begin
        add_desc(1, 0);
      end else if (kind <= 7) begin
        add_desc($urandom_range(20, 1), $urandom_range(256, 1));
      end else if (kind == 8) begin
        add_desc(0, $urandom_range(64, 1));
      end else begin
        add_desc($urandom_range(12, 1), 0);
      end
    end
    add_desc(0, 0);
    add_desc(8, 16);
    // column 5 of the first pass is read at once, so a bad fill row 5 shows
    chunk_mem[0][48*2+32 +: 8] = 8'd5;
  endtask

  // AXI master
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    @(negedge cfg_clk);
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = strb;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    while (!(axi_awready && axi_wready)) begin
      @(negedge cfg_clk);
    end
    @(negedge cfg_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    while (!axi_bvalid) begin
      @(negedge cfg_clk);
    end
    resp = axi_bresp;
    @(negedge cfg_clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(negedge cfg_clk);
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    while (!axi_arready) begin
      @(negedge cfg_clk);
    end
    @(negedge cfg_clk);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    while (!axi_rvalid) begin
      @(negedge cfg_clk);
    end
    data = axi_rdata;
    resp = axi_rresp;
    @(negedge cfg_clk);
    axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [1:0] resp_expected,
                             input string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (data !== value || resp !== resp_expected) begin
      $error("%s: read 0x%03h gave 0x%08h resp %0d, expected 0x%08h resp %0d", what, addr, data, resp, value,
             resp_expected);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input logic [1:0] resp_expected, input string what);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== resp_expected) begin
      $error("%s: write 0x%03h gave resp %0d, expected %0d", what, addr, resp, resp_expected);
      errors++;
    end
  endtask

  // core-side drivers
  // Each falling edge first books the transfers of the cycle that just ended, then sets this cycle's inputs.
  bit stream_on = 1'b0;
  int nz_next = 0;
  int fill_next = 0;
  int nz_gap = 0;
  int core_cycle = 0;
  int ready_low_cycles = 0;
  int ready_hold = 0;
  int idle_stall_cycles = 0;
  bit res_ready_last = 1'b1;
  bit fill_fire_last = 1'b0;
  bit nz_fire = 1'b0;
  bit fill_fire = 1'b0;
  int stream_start = 0;

  always @(negedge core_clk) begin
    logic [191:0] beat;
    logic [127:0] row;
    core_cycle++;

    // stall with neither result nor load term behind it
    if (stall_idle_now()) begin
      idle_stall_cycles++;
    end
    res_ready_last = res_ready;
    fill_fire_last = fill_fire;

    // nonzero beats
    if (nz_fire) begin
      nz_next++;
    end
    if (nz_gap > 0) begin
      nz_gap--;
    end else if (stream_on && nz_next == n_chunks / 2 && nz_fire) begin
      nz_gap = 90;
    end
    if (stream_on && nz_next < n_chunks && nz_gap == 0 && $urandom_range(3) != 0) begin
      beat = chunk_mem[nz_next];
      if (corrupt == "nz" && nz_next == 10) begin
        beat[48*1+40] = ~beat[48*1+40];
      end
      nz_valid = 1'b1;
      nz_data = beat;
    end else begin
      nz_valid = 1'b0;
      nz_data = {6{$urandom}};
    end
    nz_fire = nz_valid && nz_ready;

    // fill rows in order of use
    if (fill_fire) begin
      fill_next++;
    end
    if (stream_on && fill_next < n_fill && $urandom_range(4) != 0) begin
      row = fill_mem[fill_next];
      if (corrupt == "fill" && fill_next == 5) begin
        row[0] = ~row[0];
      end
      fill_valid = 1'b1;
      fill_data = row;
    end else begin
      fill_valid = 1'b0;
      fill_data = {4{$urandom}};
    end
    fill_fire = fill_valid && fill_ready;

    // result ready: held low at the start so the FIFO backs up, then random drops and bursts
    if (!stream_on) begin
      res_ready = 1'b1;
    end else if (core_cycle < stream_start + 220) begin
      res_ready = 1'b0;
    end else if (ready_hold > 0) begin
      ready_hold--;
      res_ready = 1'b0;
    end else if ($urandom_range(199) == 0) begin
      ready_hold = 20;
      res_ready = 1'b0;
    end else begin
      res_ready = $urandom_range(9) != 0;
    end
    if (!res_ready && !dut.core_rst_q) begin
      ready_low_cycles++;
    end
  end

  // stall high with neither result nor load term behind it
  function automatic bit stall_idle_now();
    return dut.stall_xtile && res_ready_last && !fill_fire_last;
  endfunction

  // xd checker
  int          exp_chunk = 0;
  bit          exp_end = 1'b0;
  bit          row_open_model = 1'b0;
  logic [23:0] row_model = '0;
  int          last_pass_desc = -1;
  int          applied_desc = -1;
  int          fill_model = 0;
  logic [X_BITS-1:0] x_model [256];
  int          tokens = 0;
  int          merges = 0;
  int          items = 0;
  bit          all_seen = 1'b0;

  function automatic void apply_loads(int upto);
    while (applied_desc < upto) begin
      applied_desc++;
      for (int r = 0; r < desc_load[applied_desc]; r++) begin
        x_model[r] = fill_mem[fill_model][X_BITS-1:0];
        fill_model++;
      end
    end
  endfunction

  function automatic void check_item();
    logic [191:0] c;
    int d;
    bit first;
    bit pass_end;
    logic [3:0] flags;
    logic [7:0] inc [4];
    logic [23:0] base;
    logic [23:0] row0;
    logic [23:0] row3;
    bit zero_values;

    items++;
    if (all_seen) begin
      $error("xd item after the last token");
      errors++;
      return;
    end
    zero_values = dut.xd_value == '0;

    // pass-end token
    if (exp_end && zero_values) begin
      if (dut.xd_ctrl.flags !== 4'b0001 || !dut.xd_ctrl.pass_end || dut.xd_ctrl.carry_open !== row_open_model ||
          dut.xd_ctrl.inc !== '0) begin
        $error("token %0d after chunk %0d: ctrl %h", tokens, exp_chunk - 1, dut.xd_ctrl);
        errors++;
      end
      tokens++;
      exp_end = 1'b0;
      row_open_model = 1'b0;
      all_seen = exp_chunk == n_chunks;
      return;
    end

    if (exp_chunk >= n_chunks) begin
      $error("xd item beyond the stream");
      errors++;
      return;
    end

    c = chunk_mem[exp_chunk];
    d = chunk_desc[exp_chunk];
    first = chunk_first[exp_chunk];
    pass_end = 1'b0;

    // merged pass end: only for the next pass's first chunk with no load between
    if (exp_end) begin
      if (!first || d != last_pass_desc + 1 || desc_load[d] != 0) begin
        $error("chunk %0d issued behind a pass end without a token", exp_chunk);
        errors++;
      end
      pass_end = 1'b1;
      merges++;
      exp_end = 1'b0;
    end

    apply_loads(d);
    for (int s = 0; s < 4; s++) begin
      inc[s] = c[48*s+40 +: 8];
      flags[s] = inc[s] != 8'd0;
    end
    flags[0] = flags[0] | first;
    base = first ? 24'(desc_start[d]) : row_model;
    row0 = base + 24'(inc[0]);
    row3 = row0 + 24'(inc[1]) + 24'(inc[2]) + 24'(inc[3]);

    if (dut.xd_ctrl.flags !== flags || dut.xd_ctrl.row0 !== row0 || dut.xd_ctrl.pass_end !== pass_end ||
        dut.xd_ctrl.carry_open !== row_open_model || dut.xd_ctrl.inc !== {inc[3], inc[2], inc[1]}) begin
      $error("chunk %0d: ctrl pass_end %0d carry %0d flags %b row0 %h, expected %0d %0d %b %h", exp_chunk,
             dut.xd_ctrl.pass_end, dut.xd_ctrl.carry_open, dut.xd_ctrl.flags, dut.xd_ctrl.row0, pass_end,
             row_open_model, flags, row0);
      errors++;
    end
    for (int s = 0; s < 4; s++) begin
      if (dut.xd_value[s] !== c[48*s +: 32]) begin
        $error("chunk %0d slot %0d: value %h, expected %h", exp_chunk, s, dut.xd_value[s], c[48*s +: 32]);
        errors++;
      end
      if (dut.xd_x[s] !== x_model[c[48*s+32 +: 8]]) begin
        $error("chunk %0d slot %0d: x row %0d is %h, expected %h", exp_chunk, s, c[48*s+32 +: 8], dut.xd_x[s],
               x_model[c[48*s+32 +: 8]]);
        errors++;
      end
    end

    row_model = row3;
    row_open_model = 1'b1;
    if (chunk_last[exp_chunk]) begin
      exp_end = 1'b1;
      last_pass_desc = d;
    end
    exp_chunk++;
  endfunction

  always @(negedge core_clk) begin
    if (!dut.core_rst_q && dut.xd_valid && !dut.stall_datapath[0]) begin
      check_item();
    end
    if (dut.core_rst_q && (nz_ready || fill_ready || res_valid)) begin
      $error("ready or valid high during the core reset");
      errors++;
    end
  end

  // events on both sides of the toggle crossing
  int load_done_core = 0;
  int pass_done_core = 0;
  int load_done_cfg = 0;
  int pass_done_cfg = 0;

  always @(negedge core_clk) begin
    load_done_core += int'(dut.load_done);
    pass_done_core += int'(dut.pass_done);
  end

  // The cfg side's copies of the toggles change once for every event it sees.
  logic load_seen_last = 1'b0;
  logic pass_seen_last = 1'b0;

  always @(negedge cfg_clk) begin
    if (!dut.cfg_rst_q && !dut.core_rst_q) begin
      load_done_cfg += int'(dut.u_cfg_regs.load_seen_q != load_seen_last);
      pass_done_cfg += int'(dut.u_cfg_regs.pass_seen_q != pass_seen_last);
    end
    load_seen_last = dut.u_cfg_regs.load_seen_q;
    pass_seen_last = dut.u_cfg_regs.pass_seen_q;
  end

  // descriptors, committed in order with retries while the pending slot is full
  int slverr_retries = 0;
  bit commits_done = 1'b0;

  task automatic commit_all();
    logic [1:0] resp;
    for (int d = 0; d < n_desc; d++) begin
      expect_write(PASS_CHUNKS, 32'(desc_chunks[d]), 4'hF, 2'b00, "staging");
      expect_write(START_ROW, 32'(desc_start[d]), 4'hF, 2'b00, "staging");
      expect_write(LOAD_ROWS, 32'(desc_load[d]), 4'hF, 2'b00, "staging");
      forever begin
        axi_write(COMMIT, 32'd0, 4'hF, resp);
        if (resp == 2'b00) begin
          break;
        end
        if (resp != 2'b10) begin
          $error("commit of descriptor %0d answered %0d", d, resp);
          errors++;
          break;
        end
        slverr_retries++;
        repeat ($urandom_range(12)) @(negedge cfg_clk);
      end
      repeat ($urandom_range(6)) @(negedge cfg_clk);
    end
    commits_done = 1'b1;
  endtask

  // register map and per-register checks
  task automatic register_checks();
    expect_read(ID, {24'h535041, 8'(LANES)}, 2'b00, "ID");
    expect_read(CTRL, 32'd0, 2'b00, "CTRL after reset");
    expect_write(CTRL, 32'hFFFF_FFFF, 4'hF, 2'b00, "CTRL");
    expect_read(CTRL, 32'd3, 2'b00, "CTRL");
    expect_write(CTRL, 32'd0, 4'h0, 2'b00, "CTRL without strobe");
    expect_read(CTRL, 32'd3, 2'b00, "CTRL kept without strobe");
    expect_read(STATUS, 32'd0, 2'b00, "STATUS idle");
    expect_read(IRQ_STATUS, 32'd0, 2'b00, "IRQ_STATUS");
    expect_write(PASS_CHUNKS, 32'hA5A5_A5A5, 4'hF, 2'b00, "PASS_CHUNKS");
    expect_read(PASS_CHUNKS, 32'h00A5_A5A5, 2'b00, "PASS_CHUNKS");
    expect_write(PASS_CHUNKS, 32'h1234_5678, 4'h2, 2'b00, "PASS_CHUNKS byte 1");
    expect_read(PASS_CHUNKS, 32'h00A5_56A5, 2'b00, "PASS_CHUNKS byte 1");
    expect_write(START_ROW, 32'hFFFF_FFFF, 4'h5, 2'b00, "START_ROW bytes 0 and 2");
    expect_read(START_ROW, 32'h00FF_00FF, 2'b00, "START_ROW bytes 0 and 2");
    expect_write(LOAD_ROWS, 32'hFFFF_FFFF, 4'hF, 2'b00, "LOAD_ROWS");
    expect_read(LOAD_ROWS, 32'h0000_01FF, 2'b00, "LOAD_ROWS");
    expect_write(COMMIT, 32'd0, 4'hF, 2'b10, "COMMIT with LOAD_ROWS 511");
    expect_write(LOAD_ROWS, 32'd257, 4'hF, 2'b00, "LOAD_ROWS 257");
    expect_write(COMMIT, 32'd0, 4'hF, 2'b10, "COMMIT with LOAD_ROWS 257");
    expect_read(STATUS, 32'd0, 2'b00, "STATUS after refused commits");
    expect_read(COMMIT, 32'd0, 2'b00, "COMMIT reads 0");
    expect_read(CHUNKS_ACCEPTED, 32'd0, 2'b00, "CHUNKS_ACCEPTED");
    expect_read(RESULTS_EMITTED, 32'd0, 2'b00, "RESULTS_EMITTED");
    expect_read(RESULT_STALL_CYCLES, 32'd0, 2'b00, "RESULT_STALL_CYCLES");
    expect_read(LOAD_CYCLES, 32'd0, 2'b00, "LOAD_CYCLES");
    expect_read(12'h030, 32'd0, 2'b11, "unmapped read");
    expect_read(12'hFFC, 32'd0, 2'b11, "unmapped read");
    expect_write(12'h800, 32'hFFFF_FFFF, 4'hF, 2'b11, "unmapped write");
    expect_read(CTRL, 32'd3, 2'b00, "CTRL after unmapped write");
    expect_write(ID, 32'd0, 4'hF, 2'b00, "ID write ignored");
    expect_read(ID, {24'h535041, 8'(LANES)}, 2'b00, "ID after write");
  endtask

  task automatic reset_both();
    @(negedge cfg_clk);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (6) @(negedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (3) @(negedge cfg_clk);
  endtask

  // watchdog on simulated time
  initial begin
    #(TIMEOUT_CYCLES * 4);
    $fatal(1, "FAIL: watchdog at %0t, chunk %0d of %0d", $time, exp_chunk, n_chunks);
  end

  // main sequence
  initial begin
    int seed;
    logic [31:0] data;
    logic [1:0] resp;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("corrupt=%s", corrupt)) begin
      corrupt = "none";
    end
    void'($urandom(seed));
    build_scenario();
    $display("scenario: seed %0d, %0d descriptors, %0d chunks, %0d fill rows, corrupt %s", seed, n_desc, n_chunks,
             n_fill, corrupt);

    @(negedge cfg_clk);
    reset_both();
    register_checks();

    // stream
    stream_start = core_cycle;
    stream_on = 1'b1;
    commit_all();
    fork
      begin
        wait (all_seen);
      end
      begin
        repeat (TIMEOUT_CYCLES) @(negedge core_clk);
        $error("timeout: chunk %0d of %0d, token pending %0d", exp_chunk, n_chunks, exp_end);
        errors++;
      end
    join_any
    disable fork;
    stream_on = 1'b0;
    repeat (120) @(negedge cfg_clk);

    // counters, status and interrupts
    if (load_done_cfg != load_done_core || pass_done_cfg != pass_done_core) begin
      $error("events lost in the crossing: load done %0d/%0d, pass done %0d/%0d", load_done_cfg, load_done_core,
             pass_done_cfg, pass_done_core);
      errors++;
    end
    expect_read(CHUNKS_ACCEPTED, 32'(n_chunks), 2'b00, "CHUNKS_ACCEPTED");
    expect_read(RESULTS_EMITTED, 32'(items), 2'b00, "RESULTS_EMITTED");
    expect_read(RESULT_STALL_CYCLES, 32'(ready_low_cycles), 2'b00, "RESULT_STALL_CYCLES");
    expect_read(LOAD_CYCLES, 32'(total_load_rows), 2'b00, "LOAD_CYCLES");
    expect_read(STATUS, 32'd0, 2'b00, "STATUS after the stream");
    expect_read(IRQ_STATUS, 32'd3, 2'b00, "IRQ_STATUS after the stream");
    @(negedge cfg_clk);
    if (irq !== 1'b1) begin
      $error("irq low with both status bits set and enabled");
      errors++;
    end
    @(negedge cfg_clk);
    expect_write(IRQ_STATUS, 32'd1, 4'hF, 2'b00, "IRQ_STATUS clear load done");
    expect_read(IRQ_STATUS, 32'd2, 2'b00, "IRQ_STATUS after clear");
    expect_write(CTRL, 32'd1, 4'hF, 2'b00, "CTRL load done only");
    repeat (2) @(negedge cfg_clk);
    @(negedge cfg_clk);
    if (irq !== 1'b0) begin
      $error("irq high with only a disabled bit set");
      errors++;
    end
    @(negedge cfg_clk);
    expect_write(IRQ_STATUS, 32'd2, 4'h1, 2'b00, "IRQ_STATUS clear pass done");
    expect_read(IRQ_STATUS, 32'd0, 2'b00, "IRQ_STATUS cleared");

    // pending slot full: a pass that cannot start while another is open
    expect_write(PASS_CHUNKS, 32'd3, 4'hF, 2'b00, "staging");
    expect_write(LOAD_ROWS, 32'd0, 4'hF, 2'b00, "staging");
    expect_write(COMMIT, 32'd0, 4'hF, 2'b00, "COMMIT of an open pass");
    repeat (2) @(negedge cfg_clk);
    expect_write(COMMIT, 32'd0, 4'hF, 2'b00, "COMMIT into the pending slot");
    expect_write(COMMIT, 32'd0, 4'hF, 2'b10, "COMMIT with the pending slot full");
    expect_read(STATUS, 32'h0000_0005, 2'b00, "STATUS pending and pass open");

    // core reset alone
    core_rst_n = 1'b0;
    repeat (3) @(negedge cfg_clk);
    expect_read(STATUS, 32'h0000_0008, 2'b00, "STATUS in core reset");
    expect_write(COMMIT, 32'd0, 4'hF, 2'b10, "COMMIT in core reset");
    core_rst_n = 1'b1;
    repeat (3) @(negedge cfg_clk);
    expect_read(STATUS, 32'd0, 2'b00, "STATUS after core reset");
    expect_read(CHUNKS_ACCEPTED, 32'd0, 2'b00, "CHUNKS_ACCEPTED after core reset");
    expect_read(CTRL, 32'd1, 2'b00, "CTRL kept over core reset");
    expect_read(IRQ_STATUS, 32'd0, 2'b00, "no event from core reset");

    // cfg reset alone
    cfg_rst_n = 1'b0;
    repeat (5) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (2) @(negedge cfg_clk);
    expect_read(CTRL, 32'd0, 2'b00, "CTRL after cfg reset");
    expect_read(PASS_CHUNKS, 32'd0, 2'b00, "PASS_CHUNKS after cfg reset");
    expect_read(IRQ_STATUS, 32'd0, 2'b00, "IRQ_STATUS after cfg reset");

    $display("stream: %0d chunks, %0d tokens, %0d merged pass ends, %0d items at xd", exp_chunk, tokens, merges, items);
    $display("events: %0d load done, %0d pass done", load_done_cfg, pass_done_cfg);
    $display("stall: %0d result-stall cycles, %0d load rows, %0d idle-stall cycles, %0d commit retries",
             ready_low_cycles, total_load_rows, idle_stall_cycles, slverr_retries);
    if (merges == 0 || tokens == 0 || idle_stall_cycles == 0 || slverr_retries == 0) begin
      $error("a case was not reached: merges %0d tokens %0d idle %0d retries %0d", merges, tokens,
             idle_stall_cycles, slverr_retries);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
