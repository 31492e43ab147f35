// Top-level self-checking testbench of diaspore_spmm

module diaspore_spmm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // array bounds, with room over the largest case
  localparam int MAX_CHUNKS = 4096;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_FILL = 8192;
  localparam int MAX_DESC = 1024;
  localparam int MAX_GROUPS = MAX_CHUNKS + MAX_DESC + 1;

  localparam int LATENCY_LIMIT = 40;
  localparam int CLOSE_LATENCY = 35;
  localparam int MAX_ERRORS = 20;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int STALL_TIMEOUT = 6000;

  // idle term timing: accept to issue (input register and FIFO), quiet cycles until the term can be
  // set, awready of a COMMIT to the first cycle pending, and take to the first cycle with fill_ready
  localparam int ISSUE_CYCLES = 4;
  localparam int IDLE_QUIET = 42;
  localparam int COMMIT_PENDING = 2;
  localparam int TAKE_FILL_READY = 2;
  localparam int IDLE_GAPS = 23;
  localparam int IDLE_PAIRS = 11;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_PASS_CHUNKS = 12'h010;
  localparam logic [11:0] REG_START_ROW = 12'h014;
  localparam logic [11:0] REG_LOAD_ROWS = 12'h018;
  localparam logic [11:0] REG_COMMIT = 12'h01C;
  localparam logic [11:0] REG_CHUNKS_ACCEPTED = 12'h020;
  localparam logic [11:0] REG_RESULTS_EMITTED = 12'h024;
  localparam logic [11:0] REG_RESULT_STALL_CYCLES = 12'h028;
  localparam logic [11:0] REG_LOAD_CYCLES = 12'h02C;

  // responses, with two bench codes for transactions cut by a cfg reset
  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_DECERR = 3;
  localparam int RESP_DROPPED = -1;
  localparam int RESP_LOST = -2;

  // result ready patterns
  localparam int RES_HIGH = 0;
  localparam int RES_LOW = 1;
  localparam int RES_RANDOM = 2;
  localparam int RES_SWEEP = 3;

  localparam logic [31:0] ID_PREFIX = 32'h5350_4100;

  // ---------------------------------------------------------------------------
  // DUT ports

  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic [191:0] nz_data;
  logic         nz_valid;
  logic         nz_ready;
  logic [127:0] fill_data;
  logic         fill_valid;
  logic         fill_ready;
  logic [239:0] res_data;
  logic         res_valid;
  logic         res_ready;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         irq;
  logic         scan_en;
  logic [15:0]  scan_in;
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  //
  // cfg_clk toggles on every core_clk rising edge, so it rises with every
  // other one. The bench drives at the falling edge of core_clk and samples a
  // quarter period later, away from the rising edges, so no input races a
  // gated clock and every sample sees settled outputs.

  real period_ns;
  real quarter_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    quarter_ns = period_ns / 4.0;
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  int core_cycle;

  // registered resets as the design sees them
  logic core_rst_model;
  logic cfg_rst_model;

  always @(posedge core_clk) core_rst_model <= !core_rst_n;
  always @(posedge cfg_clk) cfg_rst_model <= !cfg_rst_n;

  // ---------------------------------------------------------------------------
  // Errors and the end of a run

  int error_count;
  bit test_done;
  bit finished;
  string test_name;

  // nothing is printed once the verdict is out, so it stays the last line
  function automatic void fail(string message);
    if (finished) return;
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR [%s] core cycle %0d: %s", test_name, core_cycle, message);
  endfunction

  function automatic void note(string message);
    if (!finished) $display("%s", message);
  endfunction

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (error_count == 0 && test_done)
      $display("BENCH PASS");
    else if (test_done)
      $display("BENCH FAIL (%0d errors)", error_count);
    else
      $display("BENCH FAIL (%0d errors, test not finished)", error_count);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Random numbers (xorshift, so Verilator and the simulator give one sequence)

  int unsigned rng_state;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic bit chance(int percent);
    return (rand32() % 100) < percent;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic logic [191:0] junk192();
    return {rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
  endfunction

  function automatic logic [127:0] junk128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  // ---------------------------------------------------------------------------
  // Vectors of one case

  string case_name;
  string recovery_case;
  string loaded_case;

  logic [31:0]  count_mem [0:4];
  logic [191:0] chunk_mem [0:MAX_CHUNKS-1];
  logic [127:0] fill_mem [0:MAX_FILL-1];
  logic [63:0]  desc_mem [0:MAX_DESC-1];
  logic [239:0] expect_mem [0:MAX_BEATS-1];
  logic [63:0]  lastnz_mem [0:MAX_BEATS-1];

  int n_chunks;
  int n_fill;
  int n_desc;
  int n_beats;
  int n_passes;
  int lanes;
  int n_splits;
  bit split_first [0:MAX_BEATS-1];
  int pass_first [0:MAX_DESC];
  int rows_before [0:MAX_DESC];
  int pass_of_chunk [0:MAX_CHUNKS-1];
  logic [23:0] row3_of_chunk [0:MAX_CHUNKS-1];
  int beats_before_chunk [0:MAX_CHUNKS];

  // result groups in issue order, each pass end taken as a token
  int n_groups;
  int group_size [0:MAX_GROUPS-1];
  bit group_may_merge [0:MAX_GROUPS-1];
  int group_chunk [0:MAX_GROUPS-1];
  int beat_results [0:MAX_BEATS-1];
  int beat_done_cycle [0:MAX_BEATS-1];

  function automatic int desc_chunks(int k);
    return int'(desc_mem[k][63:40]);
  endfunction

  function automatic logic [23:0] desc_start(int k);
    return desc_mem[k][39:16];
  endfunction

  function automatic int desc_load(int k);
    return int'(desc_mem[k][15:0]);
  endfunction

  task automatic load_case(input string name);
    string folder;
    int total_chunks;
    int total_rows;
    logic [23:0] row;

    loaded_case = name;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 5; i++)
      count_mem[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "counts.hex"}, count_mem);
    if (count_mem[0] === 32'hFFFF_FFFF || (count_mem[4] !== 32'd1 && count_mem[4] !== 32'd2)) begin
      fail($sformatf("cannot read %scounts.hex", folder));
      finish_bench();
      return;
    end

    // a recovery case must have been written for the same LANES
    if (lanes != 0 && lanes != int'(count_mem[4])) begin
      fail($sformatf("case %s is for LANES = %0d, the run started at LANES = %0d", name, count_mem[4], lanes));
      finish_bench();
      return;
    end
    lanes = int'(count_mem[4]);
    n_chunks = int'(count_mem[0]);
    n_fill = int'(count_mem[1]);
    n_desc = int'(count_mem[2]);
    n_beats = int'(count_mem[3]);
    if (n_chunks > MAX_CHUNKS || n_fill > MAX_FILL || n_desc > MAX_DESC || n_beats > MAX_BEATS
        || n_chunks >= 16'hFFFF) begin
      fail($sformatf("case %s is larger than the bench arrays", name));
      finish_bench();
      return;
    end

    // a short file leaves the marker in its last entry
    if (n_chunks > 0) chunk_mem[n_chunks-1] = '1;
    if (n_fill > 0) fill_mem[n_fill-1] = '1;
    if (n_desc > 0) desc_mem[n_desc-1] = '1;
    if (n_beats > 0) expect_mem[n_beats-1] = '1;
    if (n_beats > 0) lastnz_mem[n_beats-1] = '1;
    if (n_chunks > 0) $readmemh({folder, "chunks.hex"}, chunk_mem, 0, n_chunks - 1);
    if (n_fill > 0) $readmemh({folder, "fill.hex"}, fill_mem, 0, n_fill - 1);
    if (n_desc > 0) $readmemh({folder, "desc.hex"}, desc_mem, 0, n_desc - 1);
    if (n_beats > 0) $readmemh({folder, "expect.hex"}, expect_mem, 0, n_beats - 1);
    if (n_beats > 0) $readmemh({folder, "lastnz.hex"}, lastnz_mem, 0, n_beats - 1);
    if ((n_chunks > 0 && chunk_mem[n_chunks-1] === '1) || (n_fill > 0 && fill_mem[n_fill-1] === '1)
        || (n_desc > 0 && desc_mem[n_desc-1] === '1) || (n_beats > 0 && expect_mem[n_beats-1] === '1)
        || (n_beats > 0 && lastnz_mem[n_beats-1] === '1)) begin
      fail($sformatf("a vector file in %s is shorter than counts.hex says", folder));
      finish_bench();
      return;
    end

    // pass boundaries and rows, for the latency checks
    total_chunks = 0;
    total_rows = 0;
    n_passes = 0;
    for (int k = 0; k < n_desc; k++) begin
      pass_first[k] = total_chunks;
      rows_before[k] = total_rows;
      total_chunks += desc_chunks(k);
      total_rows += desc_load(k);
      if (desc_chunks(k) > 0) n_passes++;
      if (desc_load(k) > 256) fail($sformatf("descriptor %0d of %s loads %0d rows", k, name, desc_load(k)));
    end
    pass_first[n_desc] = total_chunks;
    rows_before[n_desc] = total_rows;
    if (total_chunks != n_chunks || total_rows != n_fill) begin
      fail($sformatf("descriptors of %s give %0d chunks and %0d rows, counts.hex %0d and %0d",
                     name, total_chunks, total_rows, n_chunks, n_fill));
      finish_bench();
      return;
    end

    row = '0;
    for (int k = 0; k < n_desc; k++) begin
      row = desc_start(k);
      for (int c = pass_first[k]; c < pass_first[k+1]; c++) begin
        for (int s = 0; s < 4; s++)
          row = row + 24'(chunk_mem[c][48*s+40 +: 8]);
        pass_of_chunk[c] = k;
        row3_of_chunk[c] = row;
      end
    end

    plan_beats(name);
    clear_matches();

    // number of beats whose rows all lie before each chunk
    begin
      int beat;
      beat = 0;
      for (int c = 0; c <= n_chunks; c++) begin
        while (beat < n_beats && max_lastnz(beat) < c)
          beat++;
        beats_before_chunk[c] = beat;
      end
    end
  endtask

  // Marks the two beats of every chunk with more than four results
  function automatic void add_beats(input int results, inout int beat);
    if (results == 0) return;
    if (beat + 1 >= MAX_BEATS) return;
    split_first[beat] = results > 4;
    beat++;
    if (results > 4) begin
      split_first[beat] = 1'b0;
      n_splits++;
      beat++;
    end
  endfunction

  function automatic void add_group(input int results, input bit may_merge, input int chunk, inout int beat);
    if (n_groups < MAX_GROUPS) begin
      group_size[n_groups] = results;
      group_may_merge[n_groups] = may_merge;
      group_chunk[n_groups] = chunk;
      n_groups++;
    end
    add_beats(results, beat);
  endfunction

  // Plans every pass end as a token, as the vectors are written. A token that the next pass's first
  // chunk may replace is marked, and check_beat finds out from the beat at the port which way it went.
  function automatic void plan_beats(input string name);
    int beat;
    int closes;
    int total;
    bit row_open;
    bit flag;
    bit flag_seen;

    beat = 0;
    row_open = 1'b0;
    n_splits = 0;
    n_groups = 0;
    for (int k = 0; k < n_desc; k++) begin
      if (row_open) begin
        add_group(lanes, desc_chunks(k) > 0 && desc_load(k) == 0, -1, beat);
        row_open = 1'b0;
      end
      for (int c = pass_first[k]; c < pass_first[k+1]; c++) begin
        closes = 0;
        flag_seen = 1'b0;
        for (int s = 0; s < 4; s++) begin
          flag = chunk_mem[c][48*s+40 +: 8] != 8'h0 || (c == pass_first[k] && s == 0);
          if (!flag) continue;
          if (!flag_seen && row_open) closes++;
          else if (s > 0) closes++;
          flag_seen = 1'b1;
        end
        add_group(closes * lanes, 1'b0, c, beat);
        row_open = 1'b1;
      end
    end
    if (row_open) add_group(lanes, 1'b0, -1, beat);

    if (beat != n_beats)
      fail($sformatf("case %s: the chunks give %0d beats, expect.hex holds %0d", name, beat, n_beats));
    for (int b = 0; b < n_beats && b < beat; b++)
      if (split_first[b] && expect_mem[b][60*3+58] !== 1'b1)
        fail($sformatf("case %s: beat %0d opens a split chunk but is not full", name, b));

    // expected beats are packed from slot 0
    total = 0;
    for (int b = 0; b < n_beats; b++) begin
      beat_results[b] = 0;
      for (int s = 0; s < 4; s++)
        if (expect_mem[b][60*s+58] === 1'b1) beat_results[b] = s + 1;
      for (int s = 0; s < 4; s++)
        if ((expect_mem[b][60*s+58] === 1'b1) != (s < beat_results[b])
            || (s >= beat_results[b] && expect_mem[b][60*s +: 60] !== '0))
          fail($sformatf("case %s: expected beat %0d is not packed from slot 0", name, b));
      if (beat_results[b] == 0) fail($sformatf("case %s: expected beat %0d is empty", name, b));
      total += beat_results[b];
    end
    for (int g = 0; g < n_groups; g++)
      total -= group_size[g];
    if (total != 0)
      fail($sformatf("case %s: expect.hex holds %0d results more than the chunks close", name, total));
  endfunction

  // flags of slots 1 to 3 of a chunk, as a pattern from 0 to 7
  function automatic int later_flags(input int chunk);
    int pattern;
    pattern = 0;
    for (int s = 1; s < 4; s++)
      if (chunk_mem[chunk][48*s+40 +: 8] != 8'h0) pattern |= 1 << (s - 1);
    return pattern;
  endfunction

  function automatic int max_lastnz(int beat);
    int result;
    result = -1;
    for (int s = 0; s < 4; s++)
      if (lastnz_mem[beat][16*s +: 16] != 16'hFFFF && int'(lastnz_mem[beat][16*s +: 16]) > result)
        result = int'(lastnz_mem[beat][16*s +: 16]);
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Bench state of the core side

  bit core_armed;
  bit cfg_armed;
  bit core_rst_prev;

  int core_rst_at;
  int core_rst_len;
  int cfg_rst_at;
  int cfg_rst_len;
  int core_resets;
  int cfg_resets;
  int cfg_rst_end_cycle;

  int stream_gen;
  int restart_nz_limit;

  // nonzero stream
  int nz_index;
  int nz_limit;
  int nz_gap_percent;
  int nz_min_spacing;
  int nz_resume_cycle;
  bit nz_hold;
  int last_accept_cycle;
  int accept_cycle [0:MAX_CHUNKS-1];
  bit accept_timed [0:MAX_CHUNKS-1];
  bit accept_spaced [0:MAX_CHUNKS-1];
  int accept_splits [0:MAX_CHUNKS-1];
  bit latency_window;
  bit spaced_window;
  int nz_ready_low_run;

  // fill stream
  int fill_index;
  int fill_rows_committed;
  int fill_limit;
  int fill_resume_cycle;
  int fill_gap_percent;
  bit fill_hold;
  bit fill_owed_exact;
  int fill_rows_in_flight;
  bit fill_ready_seen;
  int fill_ready_cycle;
  int fill_rise_cycle;
  bit fill_ready_before;
  int first_fill_cycle;
  int last_fill_cycle;

  // result port
  int res_mode;
  int res_percent;
  bit res_ready_prev;
  int sweep_high;
  int sweep_low;
  int sweep_count;
  bit sweep_state;

  // beats and measurements
  int beat_index;
  int result_slot;
  int port_beats;
  int last_beat_cycle;
  int last_progress_cycle;
  int latency_max;
  int latency_rows;
  int close_latency_max;
  int close_latency_rows;

  // result groups as they reach the port
  int match_group;
  int match_taken;
  int match_size;
  int match_span;
  bit beat_opens_split;
  int ends_merged;
  int ends_token;
  int merged_patterns;
  int token_patterns;

  // split chunks seen at the port
  int split_sent;
  int split_first_ready_low;
  int split_second_late;
  int split_first_cycle;

  // models of the core counters since the last core reset
  int unsigned model_accepted;
  int unsigned model_results;
  int unsigned model_fills;
  int unsigned model_result_stalls;

  // ---------------------------------------------------------------------------
  // Bench state of the cfg side (AXI master)

  int cfg_tick;
  int cfg_rst_history;

  bit wr_busy;
  bit wr_req;
  bit wr_done;
  int wr_phase;
  logic [11:0] wr_addr_q;
  logic [31:0] wr_data_q;
  logic [3:0]  wr_strb_q;
  int wr_start;
  int wr_lag;
  bit wr_hold;
  int wr_age;
  int wr_resp;
  int wr_accept_cycle;
  int bready_percent;

  bit rd_busy;
  bit rd_req;
  bit rd_done;
  int rd_phase;
  logic [11:0] rd_addr_q;
  int rd_start;
  bit rd_hold;
  int rd_age;
  int rd_resp;
  logic [31:0] rd_data;
  int rd_accept_cycle;
  int rready_percent;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_ADDR = 1;
  localparam int PHASE_RESP = 2;

  int cfg_reset_gen;
  bit ctrl_enabled;
  int irq_high_cycle;

  // sample points for the assertions, just before the edges they judge
  logic core_sample_clk;
  logic cfg_sample_clk;

  // parity of the core cycles that end with a cfg_clk edge
  int cfg_parity;

  // ---------------------------------------------------------------------------
  // Per-cycle bench process

  always @(negedge core_clk) begin : tick
    bit cfg_phase;
    cfg_phase = !cfg_clk;
    if (cfg_phase) cfg_parity = (core_cycle + 1) % 2;
    core_sample_clk = 1'b0;
    cfg_sample_clk = 1'b0;
    core_drive();
    if (cfg_phase) cfg_drive();
    #(quarter_ns);
    core_sample_clk = 1'b1;
    if (cfg_phase) cfg_sample_clk = 1'b1;
    core_sample();
    if (cfg_phase) cfg_sample();
  end

  function automatic bit next_res_ready();
    case (res_mode)
      RES_HIGH: return 1'b1;
      RES_LOW: return 1'b0;
      RES_RANDOM: return chance(res_percent);
      default: begin
        // drops of 1, 2 and 3 cycles after every run length from 1 to 13
        sweep_count++;
        if (sweep_state && sweep_count >= sweep_high) begin
          sweep_state = 1'b0;
          sweep_count = 0;
        end else if (!sweep_state && sweep_count >= sweep_low) begin
          sweep_state = 1'b1;
          sweep_count = 0;
          sweep_high++;
          if (sweep_high > 13) begin
            sweep_high = 1;
            sweep_low = sweep_low % 3 + 1;
          end
        end
        return sweep_state;
      end
    endcase
  endfunction

  function automatic void core_drive();
    core_cycle++;

    // reset pins
    core_rst_n = !(core_cycle >= core_rst_at && core_cycle < core_rst_at + core_rst_len);
    cfg_rst_n = !(core_cycle >= cfg_rst_at && core_cycle < cfg_rst_at + cfg_rst_len);
    if (core_cycle == cfg_rst_at + cfg_rst_len) cfg_rst_end_cycle = core_cycle;

    // result ready
    res_ready_prev = res_ready;
    res_ready = next_res_ready();

    // nonzero beat
    if (!nz_hold) begin
      if (nz_index < nz_limit && nz_index < n_chunks && !chance(nz_gap_percent)
          && core_cycle - last_accept_cycle > nz_min_spacing && core_cycle >= nz_resume_cycle) begin
        nz_valid = 1'b1;
        nz_data = chunk_mem[nz_index];
      end else begin
        nz_valid = 1'b0;
        nz_data = junk192();
      end
    end

    // fill row
    if (!fill_hold) begin
      if (fill_index < fill_rows_committed && fill_index < fill_limit && fill_index < n_fill
          && core_cycle >= fill_resume_cycle && !chance(fill_gap_percent)) begin
        fill_valid = 1'b1;
        fill_data = fill_mem[fill_index];
      end else begin
        fill_valid = 1'b0;
        fill_data = junk128();
      end
    end
  endfunction

  task automatic core_sample();
    bit in_reset;
    bit split_leaving;
    in_reset = core_rst_model === 1'b1;

    if (in_reset && cfg_rst_model === 1'b1) begin
      core_armed = 1'b1;
      cfg_armed = 1'b1;
    end

    // Ports are judged from the first cycle that both resets reach. Before it the block's state is
    // whatever the simulator started it in (random in some runs), and no transfer counts.
    if (!core_armed) begin
      nz_hold = 1'b0;
      fill_hold = 1'b0;
      return;
    end
    if (core_armed && !in_reset && $isunknown({nz_ready, fill_ready, res_valid}))
      fail($sformatf("unknown port output: nz_ready %b fill_ready %b res_valid %b", nz_ready, fill_ready, res_valid));

    // nonzero transfer
    if (nz_ready === 1'b1) nz_ready_low_run = 0;
    else nz_ready_low_run++;
    if (nz_valid && nz_ready === 1'b1) begin
      accept_cycle[nz_index] = core_cycle;
      accept_timed[nz_index] = latency_window;
      accept_spaced[nz_index] = spaced_window && core_cycle - last_accept_cycle > nz_min_spacing;
      accept_splits[nz_index] = split_sent;
      last_accept_cycle = core_cycle;
      last_progress_cycle = core_cycle;
      nz_index++;
      if (!in_reset) model_accepted++;
      nz_hold = 1'b0;
    end else begin
      nz_hold = nz_valid;
    end

    // fill transfer
    if (fill_ready === 1'b1 && !fill_ready_before && !in_reset) fill_rise_cycle = core_cycle;
    fill_ready_before = fill_ready === 1'b1;
    if (fill_ready === 1'b1 && !in_reset) begin
      fill_ready_seen = 1'b1;
      if (fill_ready_cycle < 0) fill_ready_cycle = core_cycle;
      if (fill_owed_exact && fill_index >= fill_rows_committed + fill_rows_in_flight)
        fail($sformatf("fill_ready high with no load row owed (%0d rows taken)", fill_index));
    end
    if (fill_valid && fill_ready === 1'b1) begin
      if (first_fill_cycle < 0) first_fill_cycle = core_cycle;
      last_fill_cycle = core_cycle;
      last_progress_cycle = core_cycle;
      fill_index++;
      if (!in_reset) model_fills++;
      fill_hold = 1'b0;
    end else begin
      fill_hold = fill_valid;
    end

    // result beat
    // The first beat of a split chunk leaves in a split-hold cycle, which counts as a result stall
    // even though res_ready was high before it.
    if (res_valid === 1'b1 && !in_reset) check_beat();
    split_leaving = res_valid === 1'b1 && !in_reset && beat_opens_split;
    if (!in_reset && !core_rst_prev && (!res_ready_prev || split_leaving)) model_result_stalls++;
    core_rst_prev = in_reset;

    // a scheduled core reset restarts the stream once its first cycle is judged
    if (core_cycle == core_rst_at) restart_stream();

    if (core_cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      finish_bench();
    end
  endtask

  task automatic restart_stream();
    core_resets++;
    stream_gen++;
    load_case(recovery_case);
    nz_index = 0;
    nz_hold = 1'b0;
    nz_limit = restart_nz_limit;
    fill_index = 0;
    fill_hold = 1'b0;
    fill_rows_committed = 0;
    fill_ready_seen = 1'b0;
    first_fill_cycle = -1;
    nz_resume_cycle = 0;
    beat_index = 0;
    model_accepted = 0;
    model_results = 0;
    model_fills = 0;
    model_result_stalls = 0;
  endtask

  function automatic string slot_text(logic [59:0] slot);
    return $sformatf("{valid %b row %0d lane %0d sum %h rsvd %b}", slot[58], slot[57:34], slot[33:32],
                     slot[31:0], slot[59]);
  endfunction

  function automatic void clear_matches();
    beat_index = 0;
    result_slot = 0;
    port_beats = 0;
    match_group = 0;
    match_taken = 0;
    match_size = 0;
    match_span = 1;
    beat_opens_split = 1'b0;
    ends_merged = 0;
    ends_token = 0;
    merged_patterns = 0;
    token_patterns = 0;
  endfunction

  // Results are judged one by one against expect.hex in order, because a merged pass end moves the old
  // pass's last row into the beat of the next pass's first chunk. The length of every beat must still
  // follow from the groups, a chunk's results (or a merged pass end's) filling beats of four from slot 0.
  function automatic void check_beat();
    logic [59:0] expected;
    int count;
    int want;
    int pattern;
    int chunk;
    int latency;
    int closing;
    int pass_end;

    beat_opens_split = 1'b0;
    port_beats++;
    count = 0;
    for (int s = 0; s < 4; s++)
      if (res_data[60*s+58] === 1'b1) begin
        count = s + 1;
        model_results++;
      end
    for (int s = 0; s < 4; s++)
      if ((res_data[60*s+58] === 1'b1) != (s < count) || (s >= count && res_data[60*s +: 60] !== '0))
        fail($sformatf("case %s port beat %0d: slot %0d %s breaks the packing from slot 0 (%h)", loaded_case,
                       port_beats - 1, s, slot_text(res_data[60*s +: 60]), res_data));

    while (match_taken == 0 && match_group < n_groups && group_size[match_group] == 0)
      match_group++;
    if (match_group >= n_groups || beat_index >= n_beats) begin
      fail($sformatf("extra result beat at the port after all %0d expected beats: %h", n_beats, res_data));
      return;
    end

    // a pass end that the next first chunk may have taken over
    if (match_taken == 0) begin
      match_size = group_size[match_group];
      match_span = 1;
      if (group_may_merge[match_group] && match_group + 1 < n_groups && group_size[match_group+1] > 0) begin
        pattern = later_flags(group_chunk[match_group+1]);
        if (count != match_size) begin
          match_size += group_size[match_group+1];
          match_span = 2;
          ends_merged++;
          merged_patterns |= 1 << pattern;
        end else begin
          ends_token++;
          token_patterns |= 1 << pattern;
        end
      end
    end
    want = match_size - match_taken > 4 ? 4 : match_size - match_taken;
    if (count != want)
      fail($sformatf("case %s port beat %0d holds %0d results, expected %0d (expected beat %0d slot %0d onward)",
                     loaded_case, port_beats - 1, count, want, beat_index, result_slot));
    beat_opens_split = match_taken == 0 && match_size > 4;
    if (beat_opens_split) begin
      split_sent++;
      split_first_cycle = core_cycle;
      if (!res_ready) split_first_ready_low++;
    end
    if (match_taken == 4 && core_cycle - split_first_cycle > 1) split_second_late++;
    match_taken += count;
    if (match_taken >= match_size) begin
      match_group += match_span;
      match_taken = 0;
    end

    for (int s = 0; s < count; s++) begin
      if (beat_index >= n_beats) begin
        fail($sformatf("case %s port beat %0d slot %0d: result %s beyond the expected ones", loaded_case,
                       port_beats - 1, s, slot_text(res_data[60*s +: 60])));
        break;
      end
      expected = expect_mem[beat_index][60*result_slot +: 60];
      if (res_data[60*s +: 60] !== expected)
        fail($sformatf("case %s port beat %0d slot %0d (expected beat %0d slot %0d): expected %s seen %s",
                       loaded_case, port_beats - 1, s, beat_index, result_slot, slot_text(expected),
                       slot_text(res_data[60*s +: 60])));

      // latency of the row
      chunk = int'(lastnz_mem[beat_index][16*result_slot +: 16]);
      if (chunk != 'hFFFF && chunk < nz_index) begin
        latency = core_cycle - accept_cycle[chunk];
        if (accept_timed[chunk]) begin
          latency_rows++;
          if (latency > latency_max) latency_max = latency;
          if (latency > LATENCY_LIMIT)
            fail($sformatf("row %0d left %0d cycles after the beat with its last nonzero (chunk %0d)",
                           expected[34 +: 24], latency, chunk));
        end

        // a row still open after its last chunk closes with the next chunk of its pass, or
        // with the pass end that issues one cycle behind the chunk
        closing = chunk;
        pass_end = 0;
        if (expected[34 +: 24] == row3_of_chunk[chunk]) begin
          if (chunk + 1 < n_chunks && pass_of_chunk[chunk+1] == pass_of_chunk[chunk])
            closing = chunk + 1;
          else
            pass_end = 1;
        end
        // Every split hold since the chunk was accepted stalled it for one cycle. That includes the
        // hold in which this beat's own first half left, when this is a second beat.
        if (closing < nz_index && accept_spaced[closing]) begin
          latency = core_cycle - accept_cycle[closing] - pass_end - (split_sent - accept_splits[closing]);
          close_latency_rows++;
          if (latency > close_latency_max) close_latency_max = latency;
          if (latency > CLOSE_LATENCY)
            fail($sformatf("row %0d left %0d cycles after the beat with its closing flag (chunk %0d)",
                           expected[34 +: 24], latency, closing));
        end
      end

      result_slot++;
      if (result_slot >= beat_results[beat_index]) begin
        beat_done_cycle[beat_index] = core_cycle;
        beat_index++;
        result_slot = 0;
      end
    end
    last_beat_cycle = core_cycle;
    last_progress_cycle = core_cycle;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI master, driven and sampled once per cfg cycle

  function automatic void cfg_drive();
    cfg_tick++;

    // a reset of the master's own domain ends a request that is not yet accepted
    if (wr_phase == PHASE_ADDR && cfg_rst_model === 1'b1 && !wr_hold) begin
      wr_phase = PHASE_IDLE;
      wr_resp = RESP_DROPPED;
      wr_done = 1'b1;
    end
    if (rd_phase == PHASE_ADDR && cfg_rst_model === 1'b1 && !rd_hold) begin
      rd_phase = PHASE_IDLE;
      rd_resp = RESP_DROPPED;
      rd_done = 1'b1;
    end

    // write channel
    if (wr_phase == PHASE_IDLE && wr_req && core_cycle >= wr_start && (cfg_rst_model !== 1'b1 || wr_hold)) begin
      wr_req = 1'b0;
      wr_phase = PHASE_ADDR;
      wr_age = 0;
    end
    if (wr_phase == PHASE_ADDR) begin
      axi_awvalid = wr_age >= (wr_lag < 0 ? -wr_lag : 0);
      axi_wvalid = wr_age >= (wr_lag > 0 ? wr_lag : 0);
      axi_awaddr = axi_awvalid ? wr_addr_q : 12'(rand32());
      axi_wdata = axi_wvalid ? wr_data_q : rand32();
      axi_wstrb = axi_wvalid ? wr_strb_q : 4'(rand32());
      wr_age++;
    end else begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_awaddr = 12'(rand32());
      axi_wdata = rand32();
      axi_wstrb = 4'(rand32());
    end
    axi_bready = chance(bready_percent);

    // read channel
    if (rd_phase == PHASE_IDLE && rd_req && core_cycle >= rd_start && (cfg_rst_model !== 1'b1 || rd_hold)) begin
      rd_req = 1'b0;
      rd_phase = PHASE_ADDR;
      rd_age = 0;
    end
    axi_arvalid = rd_phase == PHASE_ADDR;
    axi_araddr = axi_arvalid ? rd_addr_q : 12'(rand32());
    axi_rready = chance(rready_percent);
  endfunction

  function automatic void cfg_sample();
    bit in_reset;
    in_reset = cfg_rst_model === 1'b1;
    cfg_rst_history = (cfg_rst_history << 1) | int'(in_reset);

    if (cfg_armed && !in_reset
        && $isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq}))
      fail("unknown AXI output or irq out of reset");
    if (cfg_armed && !in_reset && irq === 1'b1 && irq_high_cycle < 0) irq_high_cycle = core_cycle;

    // write channel
    if (wr_phase == PHASE_ADDR) begin
      if (axi_awvalid && axi_wvalid && axi_awready === 1'b1 && axi_wready === 1'b1) begin
        wr_phase = PHASE_RESP;
        wr_accept_cycle = core_cycle;
        wr_age = 0;
      end else if (wr_age > 64 && !in_reset) begin
        fail($sformatf("write to %h not accepted in 64 cfg cycles", wr_addr_q));
        wr_phase = PHASE_IDLE;
        wr_resp = RESP_DROPPED;
        wr_done = 1'b1;
      end
    end else if (wr_phase == PHASE_RESP) begin
      wr_age++;
      if (axi_bvalid === 1'b1 && axi_bready) begin
        if ($isunknown(axi_bresp)) fail("unknown bresp");
        wr_resp = int'(axi_bresp);
        wr_phase = PHASE_IDLE;
        wr_done = 1'b1;
      end else if (in_reset) begin
        wr_resp = RESP_LOST;
        wr_phase = PHASE_IDLE;
        wr_done = 1'b1;
      end else if (wr_age > 64) begin
        fail($sformatf("no write response for %h", wr_addr_q));
        wr_resp = RESP_LOST;
        wr_phase = PHASE_IDLE;
        wr_done = 1'b1;
      end
    end

    // read channel
    if (rd_phase == PHASE_ADDR) begin
      rd_age++;
      if (axi_arready === 1'b1) begin
        rd_phase = PHASE_RESP;
        rd_accept_cycle = core_cycle;
        rd_age = 0;
      end else if (rd_age > 64 && !in_reset) begin
        fail($sformatf("read of %h not accepted in 64 cfg cycles", rd_addr_q));
        rd_phase = PHASE_IDLE;
        rd_resp = RESP_DROPPED;
        rd_done = 1'b1;
      end
    end else if (rd_phase == PHASE_RESP) begin
      rd_age++;
      if (axi_rvalid === 1'b1 && axi_rready) begin
        if ($isunknown(axi_rresp) || $isunknown(axi_rdata)) fail($sformatf("unknown read data from %h", rd_addr_q));
        rd_resp = int'(axi_rresp);
        rd_data = axi_rdata;
        rd_phase = PHASE_IDLE;
        rd_done = 1'b1;
      end else if (in_reset) begin
        rd_resp = RESP_LOST;
        rd_phase = PHASE_IDLE;
        rd_done = 1'b1;
      end else if (rd_age > 64) begin
        fail($sformatf("no read response for %h", rd_addr_q));
        rd_resp = RESP_LOST;
        rd_phase = PHASE_IDLE;
        rd_done = 1'b1;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Protocol assertions

  // result port: ready latency one, quiet in reset
  assert property (@(posedge core_sample_clk) disable iff (!core_armed)
                   res_valid |-> $past(res_ready))
    else fail("res_valid high after a cycle with res_ready low");

  assert property (@(posedge core_sample_clk) disable iff (!core_armed)
                   core_rst_model |-> !nz_ready && !fill_ready && !res_valid)
    else fail($sformatf("core in reset but nz_ready %b fill_ready %b res_valid %b", nz_ready, fill_ready, res_valid));

  // the bench keeps an offered beat until it moves
  assert property (@(posedge core_sample_clk) disable iff (!core_armed || core_rst_model || !core_rst_n)
                   nz_valid && !nz_ready |=> nz_valid && $stable(nz_data))
    else fail("bench dropped an offered nonzero beat");

  assert property (@(posedge core_sample_clk) disable iff (!core_armed || core_rst_model || !core_rst_n)
                   fill_valid && !fill_ready |=> fill_valid && $stable(fill_data))
    else fail("bench dropped an offered fill row");

  // AXI: registered readies, responses one cycle after acceptance and held until taken
  assert property (@(posedge cfg_sample_clk) disable iff (!cfg_armed)
                   axi_awready == axi_wready)
    else fail("awready and wready differ");

  assert property (@(posedge cfg_sample_clk) disable iff (!cfg_armed || cfg_rst_model)
                   axi_awready |-> $past(axi_awvalid && axi_wvalid && !axi_bvalid && !axi_awready))
    else fail("awready without a waiting write, or with a response outstanding");

  assert property (@(posedge cfg_sample_clk) disable iff (!cfg_armed || cfg_rst_model)
                   axi_arready |-> $past(axi_arvalid && !axi_rvalid && !axi_arready))
    else fail("arready without a waiting read, or with a response outstanding");

  assert property (@(posedge cfg_sample_clk) disable iff (!cfg_armed || cfg_rst_model)
                   axi_awvalid && axi_awready |=> axi_bvalid)
    else fail("bvalid not high in the cycle after a write was accepted");

  assert property (@(posedge cfg_sample_clk) disable iff (!cfg_armed || cfg_rst_model)
                   axi_arvalid && axi_arready |=> axi_rvalid)
    else fail("rvalid not high in the cycle after a read was accepted");

  assert property (@(posedge cfg_sample_clk) disable iff (!cfg_armed || cfg_rst_model)
                   axi_bvalid && !axi_bready |=> axi_bvalid && $stable(axi_bresp))
    else fail("write response changed before bready");

  assert property (@(posedge cfg_sample_clk) disable iff (!cfg_armed || cfg_rst_model)
                   axi_rvalid && !axi_rready |=> axi_rvalid && $stable(axi_rdata) && $stable(axi_rresp))
    else fail("read response changed before rready");

  assert property (@(posedge cfg_sample_clk) disable iff (!cfg_armed || cfg_rst_model)
                   !axi_bvalid && !(axi_awvalid && axi_awready) |=> !axi_bvalid)
    else fail("bvalid without an accepted write");

  assert property (@(posedge cfg_sample_clk) disable iff (!cfg_armed || cfg_rst_model)
                   !axi_rvalid && !(axi_arvalid && axi_arready) |=> !axi_rvalid)
    else fail("rvalid without an accepted read");

  // AXI in cfg reset: no ready and no response; irq low from the second cycle
  assert property (@(posedge cfg_sample_clk) disable iff (!cfg_armed)
                   cfg_rst_model |-> !axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid)
    else fail($sformatf("cfg in reset but awready %b wready %b arready %b bvalid %b rvalid %b",
                        axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));

  assert property (@(posedge cfg_sample_clk) disable iff (!cfg_armed)
                   cfg_rst_model && $past(cfg_rst_model) |-> !irq)
    else fail("irq high during a cfg reset");

  assert property (@(posedge cfg_sample_clk) disable iff (!cfg_armed || cfg_rst_model)
                   !ctrl_enabled && $past(!ctrl_enabled) |-> !irq)
    else fail("irq high with no interrupt enabled in CTRL");

  // ---------------------------------------------------------------------------
  // AXI tasks

  task automatic axi_write_ext(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               input int start, input int lag, input bit hold, output int resp);
    while (wr_busy) @(negedge core_clk);
    wr_busy = 1'b1;
    wr_addr_q = addr;
    wr_data_q = data;
    wr_strb_q = strb;
    wr_start = start;
    wr_lag = lag;
    wr_hold = hold;
    wr_done = 1'b0;
    wr_req = 1'b1;
    while (!wr_done) @(negedge core_clk);
    resp = wr_resp;
    if (resp == RESP_OKAY && addr[11:2] == REG_CTRL[11:2] && strb[0]) ctrl_enabled = data[1:0] != 2'b00;
    wr_busy = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output int resp);
    axi_write_ext(addr, data, 4'hF, 0, 0, 1'b0, resp);
  endtask

  task automatic axi_read_ext(input logic [11:0] addr, input int start, input bit hold,
                              output logic [31:0] data, output int resp);
    while (rd_busy) @(negedge core_clk);
    rd_busy = 1'b1;
    rd_addr_q = addr;
    rd_start = start;
    rd_hold = hold;
    rd_done = 1'b0;
    rd_req = 1'b1;
    while (!rd_done) @(negedge core_clk);
    data = rd_data;
    resp = rd_resp;
    rd_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    axi_read_ext(addr, 0, 1'b0, data, resp);
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    int resp;
    axi_write(addr, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("write %h to %h answered %0d", data, addr, resp));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    axi_read(addr, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("read of %h answered %0d", addr, resp));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, value, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_cfg_ticks(input int count);
    repeat (count) begin
      @(negedge core_clk);
      while (cfg_clk) @(negedge core_clk);
    end
  endtask

  // until every expected beat has left; fails when nothing moves for too long
  task automatic wait_beats(input string what);
    last_progress_cycle = core_cycle;
    while (beat_index < n_beats) begin
      @(negedge core_clk);
      if (core_cycle - last_progress_cycle > STALL_TIMEOUT) begin
        fail($sformatf("%s: stuck at beat %0d of %0d, chunk %0d of %0d, fill row %0d of %0d committed",
                       what, beat_index, n_beats, nz_index, n_chunks, fill_index, fill_rows_committed));
        finish_bench();
      end
    end
  endtask

  // until nothing has moved on any streamer port for a number of cycles
  task automatic wait_quiet(input int cycles);
    int start;
    start = core_cycle;
    last_progress_cycle = core_cycle;
    while (core_cycle - last_progress_cycle < cycles) begin
      @(negedge core_clk);
      if (core_cycle - start > STALL_TIMEOUT) begin
        fail("ports never went quiet");
        finish_bench();
      end
    end
  endtask

  task automatic wait_fill_index(input int rows);
    int start;
    start = core_cycle;
    while (fill_index < rows) begin
      @(negedge core_clk);
      if (core_cycle - start > STALL_TIMEOUT) begin
        fail($sformatf("load stuck at fill row %0d, waiting for %0d", fill_index, rows));
        finish_bench();
      end
    end
  endtask

  task automatic wait_nz_index(input int chunks);
    int start;
    start = core_cycle;
    while (nz_index < chunks) begin
      @(negedge core_clk);
      if (core_cycle - start > STALL_TIMEOUT) begin
        fail($sformatf("stream stuck at chunk %0d, waiting for %0d", nz_index, chunks));
        finish_bench();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Descriptors

  int commits_done;
  bit commit_pause;
  bit commit_parked;
  int commit_gap_max;
  bit desc_lock;

  task automatic stage_descriptor(input int k, output int resp);
    int r1;
    int r2;
    int r3;
    axi_write(REG_PASS_CHUNKS, {8'h0, desc_mem[k][63:40]}, r1);
    axi_write(REG_START_ROW, {8'h0, desc_mem[k][39:16]}, r2);
    axi_write(REG_LOAD_ROWS, {16'h0, desc_mem[k][15:0]}, r3);
    resp = r1 != RESP_OKAY ? r1 : r2 != RESP_OKAY ? r2 : r3;
  endtask

  function automatic void note_commit(input int k);
    fill_rows_committed += desc_load(k);
    commits_done = k + 1;
  endfunction

  // evidence from the ports that descriptor k has been taken by the issue stage
  function automatic bit descriptor_taken(input int k);
    if (k < 0) return 1'b1;
    if (desc_load(k) > 0 && fill_index > rows_before[k]) return 1'b1;
    if (desc_chunks(k) > 0 && beat_index > 0 && beat_index <= n_beats
        && max_lastnz(beat_index - 1) >= pass_first[k]) return 1'b1;
    if (desc_chunks(k) == 0 && desc_load(k) == 0) return 1'b1;
    return 1'b0;
  endfunction

  // stage and commit descriptor k, retrying while the pending slot is full
  task automatic commit_descriptor(input int k, input int gen, output bit ok);
    while (desc_lock) @(negedge core_clk);
    desc_lock = 1'b1;
    commit_locked(k, gen, ok);
    fill_rows_in_flight = 0;
    desc_lock = 1'b0;
  endtask

  // Staging and COMMIT must not interleave with another thread's, so the caller holds desc_lock.
  // A cfg reset clears the staging registers, so the descriptor is staged again after one.
  task automatic commit_locked(input int k, input int gen, output bit ok);
    int resp;
    int refusals;
    int stage_gen;
    ok = 1'b0;
    refusals = 0;
    forever begin
      if (gen != stream_gen) return;
      stage_gen = cfg_reset_gen;
      stage_descriptor(k, resp);
      if (resp != RESP_OKAY) begin
        if (cfg_reset_gen != stage_gen) continue;
        fail($sformatf("staging of descriptor %0d answered %0d", k, resp));
        return;
      end
      forever begin
        if (gen != stream_gen) return;
        if (cfg_reset_gen != stage_gen) break;
        // the load may start before the response is back
        fill_rows_in_flight = desc_load(k);
        axi_write(REG_COMMIT, rand32(), resp);
        if (resp == RESP_OKAY) begin
          if (gen == stream_gen) note_commit(k);
          ok = 1'b1;
          return;
        end
        fill_rows_in_flight = 0;
        if (resp == RESP_SLVERR) begin
          refusals++;
          if (refusals > 4000) begin
            fail($sformatf("COMMIT of descriptor %0d refused %0d times", k, refusals));
            return;
          end
          wait_cfg_ticks(rand_range(0, 3));
          continue;
        end
        if (resp == RESP_DROPPED) break;
        if (resp == RESP_LOST)
          fail($sformatf("COMMIT of descriptor %0d lost in a cfg reset", k));
        else
          fail($sformatf("COMMIT of descriptor %0d answered %0d", k, resp));
        return;
      end
    end
  endtask

  // commits every descriptor of the stream generation it was started for
  task automatic commit_all(input int gen);
    bit ok;
    for (int k = 0; k < n_desc; k++) begin
      if (commit_pause) begin
        commit_parked = 1'b1;
        while (commit_pause) @(negedge core_clk);
        commit_parked = 1'b0;
      end
      if (gen != stream_gen) return;
      if (commit_gap_max > 0) wait_cfg_ticks(rand_range(0, commit_gap_max));
      commit_descriptor(k, gen, ok);
      if (!ok) return;
    end
  endtask

  task automatic commit_now(input int k);
    bit ok;
    commit_descriptor(k, stream_gen, ok);
    if (!ok) fail($sformatf("descriptor %0d not committed", k));
  endtask

  task automatic park_commits();
    int start;
    start = core_cycle;
    commit_pause = 1'b1;
    while (!commit_parked && commits_done < n_desc) begin
      @(negedge core_clk);
      if (core_cycle - start > STALL_TIMEOUT) begin
        fail("descriptor thread never parked");
        finish_bench();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset scheduling

  // schedules a reset pulse a few cycles ahead; lengths in core cycles
  task automatic reset_core_at(input int at, input int length);
    core_rst_at = at;
    core_rst_len = length;
  endtask

  task automatic reset_cfg_at(input int at, input int length);
    cfg_rst_at = at;
    cfg_rst_len = length;
  endtask

  // waits until a scheduled reset is over and the registered copy has dropped
  task automatic wait_resets_over();
    while (core_cycle < core_rst_at + core_rst_len + 2 || core_cycle < cfg_rst_at + cfg_rst_len + 3)
      @(negedge core_clk);
  endtask

  always @(negedge core_clk) begin
    if (core_cycle == cfg_rst_at) begin
      cfg_resets++;
      cfg_reset_gen++;
      ctrl_enabled = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // End-of-case checks

  // The vectors are written for one LANES, which the block must report.
  task automatic check_id();
    logic [31:0] id;
    read_reg(REG_ID, id);
    if (id[31:8] !== ID_PREFIX[31:8])
      fail($sformatf("ID reads %h", id));
    else if (id[7:0] !== 8'(lanes))
      fail($sformatf("ID reports LANES = %0d, case %s was written for LANES = %0d", id[7:0], case_name, lanes));
  endtask

  // split chunks that left against a random res_ready
  task automatic report_splits(input string what, input bit need_ready_drops);
    note($sformatf("%s: %0d split chunks of %0d planned, first beat with res_ready low %0d, second beat late %0d",
                   what, split_sent, n_splits, split_first_ready_low, split_second_late));
    if (split_sent == 0) fail($sformatf("%s: no split chunk reached the port", what));
    if (need_ready_drops && (split_first_ready_low == 0 || split_second_late == 0))
      fail($sformatf("%s: random res_ready never met a split chunk's beats", what));
  endtask

  task automatic check_status_idle(input string what);
    logic [31:0] status;
    read_reg(REG_STATUS, status);
    if (status[15:0] !== 16'h0)
      fail($sformatf("%s: STATUS %h, expected no pending descriptor, load, open pass or FIFO entry", what, status));
  endtask

  task automatic check_counters(input string what, input bit with_stalls);
    logic [31:0] value;
    read_reg(REG_CHUNKS_ACCEPTED, value);
    if (value !== model_accepted)
      fail($sformatf("%s: CHUNKS_ACCEPTED %0d, %0d beats were accepted", what, value, model_accepted));
    read_reg(REG_RESULTS_EMITTED, value);
    if (value !== model_results)
      fail($sformatf("%s: RESULTS_EMITTED %0d, %0d result slots left", what, value, model_results));
    read_reg(REG_LOAD_CYCLES, value);
    if (value !== model_fills)
      fail($sformatf("%s: LOAD_CYCLES %0d, %0d fill rows were accepted", what, value, model_fills));
    if (with_stalls) begin
      read_reg(REG_RESULT_STALL_CYCLES, value);
      if (value !== model_result_stalls)
        fail($sformatf("%s: RESULT_STALL_CYCLES %0d, expected %0d (cycles after res_ready low, and split holds)",
                       what, value, model_result_stalls));
    end
  endtask

  // IRQ_STATUS must show exactly the events expected since it was last cleared
  task automatic check_irq(input string what, input logic [1:0] expected);
    logic [31:0] status;
    logic [31:0] ctrl;
    read_reg(REG_IRQ_STATUS, status);
    read_reg(REG_CTRL, ctrl);
    if (status !== {30'h0, expected})
      fail($sformatf("%s: IRQ_STATUS %h, expected %h", what, status, expected));
    if (irq !== |(status[1:0] & ctrl[1:0]))
      fail($sformatf("%s: irq %b with IRQ_STATUS %h and CTRL %h", what, irq, status, ctrl));
    write_ok(REG_IRQ_STATUS, 32'h3);
    wait_cfg_ticks(2);
    read_reg(REG_IRQ_STATUS, status);
    if (status !== 32'h0) fail($sformatf("%s: IRQ_STATUS %h after clearing", what, status));
    if (irq !== 1'b0) fail($sformatf("%s: irq still high after IRQ_STATUS was cleared", what));
  endtask

  // the whole case has left, nothing more comes, and the block is idle
  task automatic finish_case(input string what, input bit with_stalls, input bit with_irq);
    wait_beats(what);
    res_mode = RES_HIGH;
    wait_quiet(100);
    if (beat_index != n_beats) fail($sformatf("%s: %0d beats seen, %0d expected", what, beat_index, n_beats));
    if (nz_index != n_chunks) fail($sformatf("%s: %0d of %0d chunks accepted", what, nz_index, n_chunks));
    if (fill_index != n_fill) fail($sformatf("%s: %0d of %0d fill rows accepted", what, fill_index, n_fill));
    while (commits_done < n_desc) begin
      @(negedge core_clk);
      if (core_cycle - last_progress_cycle > STALL_TIMEOUT) begin
        fail($sformatf("%s: only %0d of %0d descriptors committed", what, commits_done, n_desc));
        finish_bench();
      end
    end
    check_status_idle(what);
    check_counters(what, with_stalls);
    if (with_irq) check_irq(what, {n_passes > 0, n_fill > 0});
    note($sformatf("%s: %0d chunks, %0d fill rows, %0d descriptors and %0d beats checked by cycle %0d", what,
                   n_chunks, n_fill, n_desc, n_beats, core_cycle));
  endtask

  // starts the stream of the loaded case: descriptors in the background, chunks and rows as allowed
  task automatic start_case(input int limit);
    int gen;
    commits_done = 0;
    commit_pause = 1'b0;
    commit_parked = 1'b0;
    nz_limit = limit;
    gen = stream_gen;
    fork
      commit_all(gen);
    join_none
  endtask

  // ===========================================================================
  // Tests

  // sustained workload: 256-row load, then back-to-back passes with the ports keeping up
  task automatic test_workload();
    logic [31:0] load_cycles;
    int first;
    int window;
    int span;

    write_ok(REG_CTRL, 32'h3);
    start_case(0);

    // stream only once the load has taken its rows, so no load falls in the window
    wait_fill_index(desc_load(0));
    latency_window = 1'b1;
    nz_limit = n_chunks;
    first = nz_index;
    wait_cycles(8);
    read_reg(REG_LOAD_CYCLES, load_cycles);
    if (load_cycles !== desc_load(0))
      fail($sformatf("LOAD_CYCLES %0d after a load of %0d rows with fill_valid high", load_cycles, desc_load(0)));
    if (last_fill_cycle - first_fill_cycle + 1 != desc_load(0))
      fail($sformatf("%0d fill rows took %0d cycles with fill_valid high", desc_load(0),
                     last_fill_cycle - first_fill_cycle + 1));

    finish_case("workload", 1'b1, 1'b1);

    window = n_chunks - first;
    span = accept_cycle[n_chunks-1] - accept_cycle[first] + 1;
    if (window < 2000) fail($sformatf("only %0d chunks in the throughput window", window));
    note($sformatf("FIGURE chunks_per_kcycle %0d", (1000 * window) / span));
    note($sformatf("FIGURE row_latency_max %0d", latency_max));
    note($sformatf("FIGURE load_stall_max %0d", load_cycles));
    // bounds of the back-to-back stream, as a window for the power analysis
    note($sformatf("FIGURE stream_start_ns %0d", int'(accept_cycle[first] * period_ns)));
    note($sformatf("FIGURE stream_end_ns %0d", int'(accept_cycle[n_chunks-1] * period_ns)));
    if ((1000 * window) / span < 1000)
      fail($sformatf("%0d chunks took %0d cycles with every port keeping up", window, span));
    if (latency_rows == 0) fail("no row latency measured");
  endtask

  // res_ready dropped for 1 to 3 cycles after every run length, with and without input gaps
  task automatic test_stalls();
    write_ok(REG_CTRL, 32'h3);
    res_mode = RES_SWEEP;
    start_case(n_chunks);
    wait_nz_index(n_chunks / 2);
    nz_gap_percent = 25;
    fill_gap_percent = 20;
    finish_case("stalls", 1'b1, 1'b1);
    if (n_splits > 0) report_splits("stalls", 1'b1);
  endtask

  task automatic test_longrows();
    write_ok(REG_CTRL, 32'h3);
    res_mode = RES_RANDOM;
    res_percent = 75;
    nz_gap_percent = 30;
    fill_gap_percent = 30;
    start_case(n_chunks);
    finish_case("longrows", 1'b1, 1'b1);
  endtask

  task automatic test_flags();
    write_ok(REG_CTRL, 32'h3);
    res_mode = RES_RANDOM;
    res_percent = 85;
    nz_gap_percent = 15;
    fill_gap_percent = 10;
    start_case(n_chunks);
    finish_case("flags", 1'b1, 1'b1);
    report_splits("flags", 1'b1);
  endtask

  // reads registers at random while traffic runs; values must lie between the models before and after
  bit reader_stop;

  task automatic random_reader();
    logic [31:0] value;
    int unsigned floor_value;
    int resp;
    int pick;
    while (!reader_stop) begin
      wait_cfg_ticks(rand_range(2, 30));
      pick = rand_range(0, 4);
      case (pick)
        0: floor_value = model_accepted;
        1: floor_value = model_results;
        2: floor_value = model_fills;
        default: floor_value = 0;
      endcase
      case (pick)
        0: axi_read(REG_CHUNKS_ACCEPTED, value, resp);
        1: axi_read(REG_RESULTS_EMITTED, value, resp);
        2: axi_read(REG_LOAD_CYCLES, value, resp);
        3: axi_read(REG_STATUS, value, resp);
        default: axi_read(REG_ID, value, resp);
      endcase
      if (resp == RESP_LOST || resp == RESP_DROPPED) continue;
      if (resp != RESP_OKAY) fail($sformatf("random read answered %0d", resp));
      case (pick)
        0: if (value > model_accepted || value + 4 < floor_value)
             fail($sformatf("CHUNKS_ACCEPTED %0d outside %0d..%0d", value, floor_value, model_accepted));
        1: if (value > model_results || value + 8 < floor_value)
             fail($sformatf("RESULTS_EMITTED %0d outside %0d..%0d", value, floor_value, model_results));
        2: if (value > model_fills || value + 4 < floor_value)
             fail($sformatf("LOAD_CYCLES %0d outside %0d..%0d", value, floor_value, model_fills));
        3: if (value[15:8] > 128 || value[31:16] != 0 || value[7:4] != 0)
             fail($sformatf("STATUS %h out of range", value));
        default: if (value !== (ID_PREFIX | 32'(lanes))) fail($sformatf("ID reads %h", value));
      endcase
    end
  endtask

  task automatic test_random();
    int phase_end;
    write_ok(REG_CTRL, 32'h3);
    bready_percent = 70;
    rready_percent = 70;
    commit_gap_max = 6;

    // first pass after its load: isolated chunks, so each closing beat finds the pipeline empty
    start_case(0);
    wait_fill_index(desc_load(0));
    wait_cycles(4);
    spaced_window = 1'b1;
    nz_min_spacing = 8;
    nz_limit = pass_first[1];
    wait_nz_index(pass_first[1]);
    while (beat_index < beats_before_chunk[pass_first[1]]) begin
      @(negedge core_clk);
      if (core_cycle - last_progress_cycle > STALL_TIMEOUT) begin
        fail("random: first pass stuck");
        finish_bench();
      end
    end
    spaced_window = 1'b0;
    nz_min_spacing = 0;
    nz_limit = n_chunks;

    fork
      random_reader();
    join_none
    while (beat_index < n_beats) begin
      res_mode = chance(20) ? RES_HIGH : RES_RANDOM;
      res_percent = rand_range(30, 95);
      nz_gap_percent = chance(30) ? 0 : rand_range(5, 70);
      fill_gap_percent = rand_range(0, 60);
      phase_end = core_cycle + rand_range(50, 400);
      while (core_cycle < phase_end && beat_index < n_beats) begin
        @(negedge core_clk);
        if (core_cycle - last_progress_cycle > STALL_TIMEOUT) begin
          fail($sformatf("random: stuck at beat %0d of %0d", beat_index, n_beats));
          finish_bench();
        end
      end
    end
    reader_stop = 1'b1;
    finish_case("random", 1'b1, 1'b1);
    report_splits("random", 1'b1);
    note($sformatf("FIGURE close_latency_max %0d", close_latency_max));
    if (close_latency_rows == 0) fail("no closing latency measured");
  endtask

  // ---------------------------------------------------------------------------
  // Passes: round A from reset, then round B with idle periods, held fills and late descriptors

  // Holds the rows of descriptor k until the previous pass's results are out, then
  // gives half of them, pauses 100 cycles and gives the rest. The stall may only
  // count the written rows.
  task automatic held_load(input int k);
    logic [31:0] count_before;
    logic [31:0] count_after;
    while (beat_index < beats_before_chunk[pass_first[k]]) begin
      @(negedge core_clk);
      if (core_cycle - last_progress_cycle > STALL_TIMEOUT) begin
        fail($sformatf("results before descriptor %0d never arrived", k));
        finish_bench();
      end
    end
    read_reg(REG_LOAD_CYCLES, count_before);
    fill_limit = rows_before[k] + desc_load(k) / 2;
    wait_fill_index(fill_limit);
    fill_resume_cycle = core_cycle + 100;
    fill_limit = MAX_FILL;
    wait_fill_index(rows_before[k] + desc_load(k));
    wait_cycles(6);
    read_reg(REG_LOAD_CYCLES, count_after);
    if (count_after - count_before != desc_load(k))
      fail($sformatf("load of descriptor %0d: LOAD_CYCLES grew by %0d for %0d rows", k, count_after - count_before,
                     desc_load(k)));
  endtask

  task automatic test_passes();
    logic [31:0] status;
    int first;
    int last;
    bit held;
    bit fifo_full_done;

    // round A: chunks offered through the reset, descriptors committed as soon as the slot frees
    write_ok(REG_CTRL, 32'h3);
    start_case(n_chunks);
    fifo_full_done = 1'b0;
    while (beat_index < n_beats) begin
      @(negedge core_clk);
      if (!fifo_full_done && nz_index >= n_chunks / 2) begin
        // pass ends queued in a full FIFO while res_ready is low, the next passes right behind
        fifo_full_done = 1'b1;
        res_mode = RES_LOW;
        while (nz_ready_low_run < 20 && nz_index < n_chunks) @(negedge core_clk);
        read_reg(REG_STATUS, status);
        if (nz_index < n_chunks && (status[15:8] < 120 || status[15:8] > 128))
          fail($sformatf("FIFO level %0d with nz_ready low for 20 cycles", status[15:8]));
        wait_cycles(30);
        res_mode = RES_HIGH;
      end
      if (core_cycle - last_progress_cycle > STALL_TIMEOUT) begin
        fail($sformatf("passes round A stuck at beat %0d", beat_index));
        finish_bench();
      end
    end
    if (!fifo_full_done) fail("passes: the FIFO-full step did not run");
    finish_case("passes round A", 1'b1, 1'b1);
    report_splits("passes round A", 1'b0);

    // round B after a core reset of minimum length, starting with 120 idle cycles
    recovery_case = case_name;
    restart_nz_limit = 0;
    reset_core_at(core_cycle + 3, 4);
    wait_resets_over();
    commits_done = 0;
    wait_cycles(120);

    for (int k = 0; k < n_desc; k++) begin
      first = pass_first[k];
      last = pass_first[k+1];
      held = desc_load(k) > 0 && (k / 4) % 2 == 1;
      if (held) fill_limit = rows_before[k];
      case (k % 4)
        0: begin
          // descriptor, and so any load, only after the block has idled
          nz_limit = first;
          wait_quiet(110);
          commit_now(k);
          if (held) held_load(k);
          nz_limit = last;
        end
        1: begin
          // pass end after an idle period; its last chunk is timed
          commit_now(k);
          if (held) held_load(k);
          if (last > first) begin
            nz_limit = last - 1;
            wait_nz_index(last - 1);
            wait_quiet(110);
            latency_window = 1'b1;
            nz_limit = last;
            wait_nz_index(last);
            latency_window = 1'b0;
          end
        end
        2: begin
          // the first chunk waits in the FIFO for its descriptor
          nz_limit = last > first ? first + 1 : first;
          wait_nz_index(nz_limit);
          wait_cycles(12);
          commit_now(k);
          if (held) held_load(k);
          nz_limit = last;
        end
        default: begin
          // committed while the previous pass may still stream
          nz_limit = last;
          commit_now(k);
          if (held) held_load(k);
        end
      endcase
    end
    nz_limit = n_chunks;
    finish_case("passes round B", 1'b1, 1'b1);
    note($sformatf("FIGURE pass_end_latency_max %0d", latency_max));
    if (latency_rows == 0) fail("no pass-end latency measured");

    passes_round_c();
  endtask

  // until every expected beat with rows before the chunk has left
  task automatic wait_results_before(input int chunk, input string what);
    while (beat_index < beats_before_chunk[chunk]) begin
      @(negedge core_clk);
      if (core_cycle - last_progress_cycle > STALL_TIMEOUT) begin
        fail($sformatf("%s: results before chunk %0d never arrived", what, chunk));
        finish_bench();
      end
    end
  endtask

  // Round C runs the merges case, whose first chunks close rows at slots 1 to 3, under res_ready drops.
  // The pass ends are steered in turn: merged (descriptor pending before the old pass's last chunk goes
  // in, the first chunk right behind it), token with the first chunk held back, token with the
  // descriptor held back, and free running.
  task automatic passes_round_c();
    int first;
    int last;
    bit hold_last;

    restart_into("merges", "passes round C");
    write_ok(REG_CTRL, 32'h3);
    split_sent = 0;
    split_first_ready_low = 0;
    split_second_late = 0;
    res_mode = RES_SWEEP;
    commits_done = 0;
    for (int k = 0; k < n_desc; k++) begin
      first = pass_first[k];
      last = pass_first[k+1];
      hold_last = (k + 1) % 4 == 0 && last > first;
      if (k == n_desc / 2) begin
        res_mode = RES_RANDOM;
        res_percent = 70;
      end
      case (k % 4)
        0: begin
          commit_now(k);
          wait_cfg_ticks(2);
          nz_limit = hold_last ? last - 1 : last;
        end
        1: begin
          commit_now(k);
          wait_results_before(first, "passes round C");
          nz_limit = hold_last ? last - 1 : last;
        end
        2: begin
          nz_limit = hold_last ? last - 1 : last;
          wait_results_before(first, "passes round C");
          commit_now(k);
        end
        default: begin
          nz_limit = hold_last ? last - 1 : last;
          commit_now(k);
        end
      endcase
    end
    nz_limit = n_chunks;
    finish_case("passes round C", 1'b1, 1'b1);
    report_splits("passes round C", 1'b0);
    note($sformatf("passes round C: %0d pass ends merged and %0d by token, first chunks closing rows beyond slot 0",
                   ends_merged, ends_token));

    // every pattern of flags at slots 1 to 3 both ways
    if (merged_patterns != 8'hFE || token_patterns != 8'hFE)
      fail($sformatf("passes round C: first-chunk flag patterns merged %b and behind a token %b, expected all seven",
                     merged_patterns[7:1], token_patterns[7:1]));
  endtask

  // ---------------------------------------------------------------------------
  // AXI register map

  task automatic axi_pair(input logic [11:0] write_addr, input logic [31:0] data, input logic [11:0] read_addr,
                          output logic [31:0] read_data, output int write_resp, output int read_resp);
    int start;
    start = core_cycle + 6;
    fork
      axi_write_ext(write_addr, data, 4'hF, start, 0, 1'b0, write_resp);
      axi_read_ext(read_addr, start, 1'b0, read_data, read_resp);
    join
    if (wr_accept_cycle != rd_accept_cycle)
      fail($sformatf("write and read presented together accepted in cycles %0d and %0d", wr_accept_cycle,
                     rd_accept_cycle));
  endtask

  task automatic test_axi();
    logic [31:0] data;
    int resp;
    int read_resp;

    // reset values
    expect_reg(REG_CTRL, 0, '1, "reset CTRL");
    expect_reg(REG_STATUS, 0, '1, "reset STATUS");
    expect_reg(REG_IRQ_STATUS, 0, '1, "reset IRQ_STATUS");
    expect_reg(REG_PASS_CHUNKS, 0, '1, "reset PASS_CHUNKS");
    expect_reg(REG_START_ROW, 0, '1, "reset START_ROW");
    expect_reg(REG_LOAD_ROWS, 0, '1, "reset LOAD_ROWS");
    expect_reg(REG_COMMIT, 0, '1, "COMMIT");
    expect_reg(REG_CHUNKS_ACCEPTED, 0, '1, "reset CHUNKS_ACCEPTED");
    expect_reg(REG_RESULTS_EMITTED, 0, '1, "reset RESULTS_EMITTED");
    expect_reg(REG_RESULT_STALL_CYCLES, 0, '1, "reset RESULT_STALL_CYCLES");
    expect_reg(REG_LOAD_CYCLES, 0, '1, "reset LOAD_CYCLES");

    // widths of the read-write registers
    write_ok(REG_CTRL, 32'hFFFF_FFFF);
    expect_reg(REG_CTRL, 32'h3, '1, "CTRL width");
    write_ok(REG_CTRL, 32'h0);
    write_ok(REG_PASS_CHUNKS, 32'hFFFF_FFFF);
    expect_reg(REG_PASS_CHUNKS, 32'h00FF_FFFF, '1, "PASS_CHUNKS width");
    write_ok(REG_START_ROW, 32'hFFFF_FFFF);
    expect_reg(REG_START_ROW, 32'h00FF_FFFF, '1, "START_ROW width");
    write_ok(REG_LOAD_ROWS, 32'hFFFF_FFFF);
    expect_reg(REG_LOAD_ROWS, 32'h0000_01FF, '1, "LOAD_ROWS width");

    // byte strobes
    write_ok(REG_PASS_CHUNKS, 32'h0);
    axi_write_ext(REG_PASS_CHUNKS, 32'hA5B6_C7D8, 4'b0101, 0, 0, 1'b0, resp);
    expect_reg(REG_PASS_CHUNKS, 32'h00B6_00D8, '1, "PASS_CHUNKS strobes 0101");
    axi_write_ext(REG_PASS_CHUNKS, 32'h1122_3344, 4'b1010, 0, 0, 1'b0, resp);
    expect_reg(REG_PASS_CHUNKS, 32'h00B6_33D8, '1, "PASS_CHUNKS strobes 1010");
    axi_write_ext(REG_PASS_CHUNKS, 32'hFFFF_FFFF, 4'b0000, 0, 0, 1'b0, resp);
    expect_reg(REG_PASS_CHUNKS, 32'h00B6_33D8, '1, "PASS_CHUNKS strobes 0000");
    write_ok(REG_LOAD_ROWS, 32'h0000_0034);
    axi_write_ext(REG_LOAD_ROWS, 32'h0000_0123, 4'b0010, 0, 0, 1'b0, resp);
    expect_reg(REG_LOAD_ROWS, 32'h0000_0134, '1, "LOAD_ROWS strobes 0010");
    axi_write_ext(REG_CTRL, 32'h0000_0002, 4'b0001, 0, 0, 1'b0, resp);
    expect_reg(REG_CTRL, 32'h2, '1, "CTRL strobe 0001");
    axi_write_ext(REG_CTRL, 32'h0000_0001, 4'b1110, 0, 0, 1'b0, resp);
    expect_reg(REG_CTRL, 32'h2, '1, "CTRL strobes 1110");
    write_ok(REG_CTRL, 32'h0);

    // address bits [1:0] are ignored
    axi_write_ext(REG_START_ROW | 12'h2, 32'h0012_3456, 4'hF, 0, 0, 1'b0, resp);
    expect_reg(REG_START_ROW | 12'h3, 32'h0012_3456, '1, "START_ROW through an unaligned address");

    // writes to read-only registers are ignored with OKAY
    write_ok(REG_ID, 32'h0);
    write_ok(REG_STATUS, 32'hFFFF_FFFF);
    write_ok(REG_CHUNKS_ACCEPTED, 32'h1234);
    write_ok(REG_RESULTS_EMITTED, 32'h1234);
    write_ok(REG_RESULT_STALL_CYCLES, 32'h1234);
    write_ok(REG_LOAD_CYCLES, 32'h1234);
    expect_reg(REG_ID, ID_PREFIX | 32'(lanes), '1, "ID after a write");
    expect_reg(REG_STATUS, 0, '1, "STATUS after a write");
    expect_reg(REG_CHUNKS_ACCEPTED, 0, '1, "CHUNKS_ACCEPTED after a write");
    expect_reg(REG_LOAD_CYCLES, 0, '1, "LOAD_CYCLES after a write");

    // unmapped addresses
    for (int i = 0; i < 4; i++) begin
      logic [11:0] addr;
      addr = i == 0 ? 12'h030 : i == 1 ? 12'h100 : i == 2 ? 12'h800 : 12'hFFC;
      axi_read(addr, data, resp);
      if (resp != RESP_DECERR || data !== 32'h0)
        fail($sformatf("read of unmapped %h gave %h with response %0d", addr, data, resp));
      axi_write(addr, 32'hFFFF_FFFF, resp);
      if (resp != RESP_DECERR) fail($sformatf("write to unmapped %h answered %0d", addr, resp));
    end
    expect_reg(REG_CTRL, 0, '1, "CTRL after unmapped writes");
    expect_reg(REG_PASS_CHUNKS, 32'h00B6_33D8, '1, "PASS_CHUNKS after unmapped writes");
    expect_reg(REG_START_ROW, 32'h0012_3456, '1, "START_ROW after unmapped writes");
    expect_reg(REG_LOAD_ROWS, 32'h0000_0134, '1, "LOAD_ROWS after unmapped writes");
    expect_reg(REG_STATUS, 0, '1, "STATUS after unmapped writes");

    // write address and data on different cycles
    axi_write_ext(REG_PASS_CHUNKS, 32'h0000_0011, 4'hF, 0, 3, 1'b0, resp);
    expect_reg(REG_PASS_CHUNKS, 32'h11, '1, "PASS_CHUNKS with data three cycles late");
    axi_write_ext(REG_PASS_CHUNKS, 32'h0000_0022, 4'hF, 0, -4, 1'b0, resp);
    expect_reg(REG_PASS_CHUNKS, 32'h22, '1, "PASS_CHUNKS with the address four cycles late");

    // slow response channels
    bready_percent = 20;
    rready_percent = 20;
    for (int i = 0; i < 6; i++) begin
      write_ok(REG_START_ROW, 32'h100 * i);
      expect_reg(REG_START_ROW, 32'h100 * i, '1, "START_ROW with slow bready and rready");
    end
    bready_percent = 100;
    rready_percent = 100;

    // read and write of one address in the same cycle: the read sees the old value
    write_ok(REG_PASS_CHUNKS, 32'h123);
    axi_pair(REG_PASS_CHUNKS, 32'h456, REG_PASS_CHUNKS, data, resp, read_resp);
    if (data !== 32'h123 || resp != RESP_OKAY || read_resp != RESP_OKAY)
      fail($sformatf("PASS_CHUNKS read with its write returned %h (responses %0d %0d)", data, resp, read_resp));
    expect_reg(REG_PASS_CHUNKS, 32'h456, '1, "PASS_CHUNKS after the paired write");
    axi_pair(REG_CTRL, 32'h1, REG_CTRL, data, resp, read_resp);
    if (data !== 32'h0) fail($sformatf("CTRL read with its write returned %h", data));
    axi_pair(REG_CTRL, 32'h0, REG_CTRL, data, resp, read_resp);
    if (data !== 32'h1) fail($sformatf("CTRL read with its second write returned %h", data));

    // COMMIT rules: too many rows
    write_ok(REG_PASS_CHUNKS, 32'h0);
    write_ok(REG_LOAD_ROWS, 32'd257);
    axi_write(REG_COMMIT, 32'h0, resp);
    if (resp != RESP_SLVERR) fail($sformatf("COMMIT with LOAD_ROWS 257 answered %0d", resp));
    expect_reg(REG_STATUS, 0, '1, "STATUS after a refused COMMIT");
    expect_reg(REG_LOAD_ROWS, 32'd257, '1, "LOAD_ROWS after a refused COMMIT");

    // the short case, with its load held so that its pass stays open
    write_ok(REG_CTRL, 32'h3);
    fill_limit = 0;
    commits_done = 0;
    commit_now(0);
    wait_cycles(20);
    expect_reg(REG_STATUS, 32'h6, 32'h7, "STATUS while the load waits for rows");

    // an empty descriptor fills the slot, and the next COMMIT is refused
    write_ok(REG_PASS_CHUNKS, 32'h0);
    write_ok(REG_START_ROW, 32'h0);
    write_ok(REG_LOAD_ROWS, 32'h0);
    axi_write(REG_COMMIT, 32'h0, resp);
    if (resp != RESP_OKAY) fail($sformatf("COMMIT into a free slot answered %0d", resp));
    wait_cfg_ticks(2);
    expect_reg(REG_STATUS, 32'h7, 32'h7, "STATUS with a descriptor pending");
    write_ok(REG_PASS_CHUNKS, 32'h55);
    write_ok(REG_START_ROW, 32'h66);
    write_ok(REG_LOAD_ROWS, 32'h77);
    axi_pair(REG_COMMIT, 32'h0, REG_COMMIT, data, resp, read_resp);
    if (resp != RESP_SLVERR) fail($sformatf("COMMIT into a full slot answered %0d", resp));
    if (data !== 32'h0 || read_resp != RESP_OKAY) fail($sformatf("COMMIT reads %h, response %0d", data, read_resp));
    expect_reg(REG_PASS_CHUNKS, 32'h55, '1, "PASS_CHUNKS after a refused COMMIT");
    expect_reg(REG_START_ROW, 32'h66, '1, "START_ROW after a refused COMMIT");
    expect_reg(REG_LOAD_ROWS, 32'h77, '1, "LOAD_ROWS after a refused COMMIT");
    expect_reg(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS before the load");
    if (irq !== 1'b0) fail("irq high before any event");

    // load done: W1C of the other bit keeps it, of its own bit clears it
    fill_limit = MAX_FILL;
    wait_fill_index(n_fill);
    wait_cfg_ticks(4);
    expect_reg(REG_IRQ_STATUS, 32'h1, '1, "IRQ_STATUS after the load");
    if (irq !== 1'b1) fail("irq low with load done enabled");
    write_ok(REG_IRQ_STATUS, 32'h2);
    expect_reg(REG_IRQ_STATUS, 32'h1, '1, "IRQ_STATUS after clearing the other bit");
    axi_pair(REG_IRQ_STATUS, 32'h1, REG_IRQ_STATUS, data, resp, read_resp);
    if (data !== 32'h1) fail($sformatf("IRQ_STATUS read with its clear returned %h", data));
    wait_cfg_ticks(2);
    if (irq !== 1'b0) fail("irq high after load done was cleared");
    expect_reg(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after the clear");

    // the pass streams; the empty descriptor is taken after it
    nz_limit = n_chunks;
    res_mode = RES_RANDOM;
    res_percent = 60;
    finish_case("axi short case", 1'b1, 1'b0);
    expect_reg(REG_IRQ_STATUS, 32'h2, '1, "IRQ_STATUS after the pass");
    if (irq !== 1'b1) fail("irq low with pass done enabled");
    write_ok(REG_CTRL, 32'h1);
    wait_cfg_ticks(2);
    if (irq !== 1'b0) fail("irq high with pass done pending but disabled");
    write_ok(REG_CTRL, 32'h2);
    wait_cfg_ticks(2);
    if (irq !== 1'b1) fail("irq low after pass done was enabled again");
    write_ok(REG_IRQ_STATUS, 32'h3);
    wait_cfg_ticks(2);
    if (irq !== 1'b0) fail("irq high after all events were cleared");

    pass_done_clear_sweep();
    idle_timing();
  endtask

  // ---------------------------------------------------------------------------
  // Idle term, seen at fill_ready

  function automatic int idle_gap(input int index);
    case (index - 17)
      0: return 99;
      1: return 100;
      2: return 150;
      3: return 151;
      4: return 160;
      5: return 224;
      default: return 38 + index;
    endcase
  endfunction

  // first cycle at or after the given one that ends with a cfg_clk edge
  function automatic int cfg_cycle_from(input int cycle);
    return cycle % 2 == cfg_parity ? cycle : cycle + 1;
  endfunction

  // Cycle in which a descriptor pending from pending_from is taken. The idle term may be set from
  // idle_from on while nothing is pending and no load runs, and it stalls the cycle after. A load
  // blocks the take and holds the term off up to load_until, the cycle that writes its last row.
  function automatic int idle_take(input int pending_from, input int idle_from, input int load_until);
    int cycle;
    cycle = pending_from;
    while (cycle <= load_until || (cycle - 1 >= idle_from && cycle - 1 < pending_from && cycle - 1 > load_until))
      cycle++;
    return cycle;
  endfunction

  task automatic commit_at(input int k, input int start);
    int resp;
    while (desc_lock) @(negedge core_clk);
    desc_lock = 1'b1;
    fill_rows_in_flight = desc_load(k);
    axi_write_ext(REG_COMMIT, rand32(), 4'hF, start, 0, 1'b0, resp);
    if (resp == RESP_OKAY) note_commit(k);
    else fail($sformatf("COMMIT of descriptor %0d answered %0d", k, resp));
    fill_rows_in_flight = 0;
    desc_lock = 1'b0;
  endtask

  // Lets the held last chunk of the pass before descriptor k in and commits k so that the COMMIT's
  // awready cycle comes exactly gap cycles after that chunk's acceptance.
  task automatic commit_after_gap(input int k, input int gap, output int accepted);
    int resp;
    stage_descriptor(k, resp);
    if (resp != RESP_OKAY) fail($sformatf("staging of descriptor %0d answered %0d", k, resp));
    accepted = cfg_cycle_from(core_cycle + 6 + gap) - gap;
    nz_resume_cycle = accepted;
    nz_limit = pass_first[k];
    fill_rise_cycle = -1;
    commit_at(k, accepted + gap - 2);
    if (accept_cycle[pass_first[k]-1] != accepted || wr_accept_cycle != accepted + gap)
      fail($sformatf("bench: chunk %0d accepted in cycle %0d and COMMIT in %0d, planned %0d and %0d",
                     pass_first[k] - 1, accept_cycle[pass_first[k]-1], wr_accept_cycle, accepted, accepted + gap));
  endtask

  task automatic judge_rise(input string what, input int expected);
    int start;
    start = core_cycle;
    while (fill_rise_cycle < 0) begin
      @(negedge core_clk);
      if (core_cycle - start > 400) begin
        fail($sformatf("%s: fill_ready never rose", what));
        return;
      end
    end
    note($sformatf("%s: fill_ready rose %0d cycles after the COMMIT's awready cycle", what,
                   fill_rise_cycle - wr_accept_cycle));
    if (fill_rise_cycle != expected)
      fail($sformatf("%s: fill_ready first high in cycle %0d, %0d after the COMMIT's awready cycle; expected %0d",
                     what, fill_rise_cycle, fill_rise_cycle - wr_accept_cycle, expected - wr_accept_cycle));
  endtask

  // beats timed by idle_first_chunks
  int idle_beats_timed;
  int idle_beats_after_idle;

  // Chunks 0 and 1 of pass k, chunk 1 spacing cycles after chunk 0. Each closes one row, and its beat
  // must leave exactly CLOSE_LATENCY cycles after the chunk was accepted, also when the idle term was
  // set before it (spacing 60).
  task automatic idle_first_chunks(input int k, input int spacing);
    int first;
    int beat;
    int latency;
    first = pass_first[k];
    wait_fill_index(rows_before[k+1]);
    wait_cycles(4);
    nz_resume_cycle = core_cycle + 3;
    nz_limit = first + 1;
    wait_nz_index(first + 1);
    nz_resume_cycle = accept_cycle[first] + spacing;
    nz_limit = first + 2;
    wait_nz_index(first + 2);
    if (accept_cycle[first+1] != accept_cycle[first] + spacing)
      fail($sformatf("bench: chunk %0d accepted %0d cycles after chunk %0d", first + 1,
                     accept_cycle[first+1] - accept_cycle[first], first));
    wait_results_before(first + 2, "idle timing");
    for (int c = first; c < first + 2; c++) begin
      beat = beats_before_chunk[c];
      latency = beat_done_cycle[beat] - accept_cycle[c];
      idle_beats_timed++;
      if (c > first && spacing > ISSUE_CYCLES + IDLE_QUIET) idle_beats_after_idle++;
      if (latency != CLOSE_LATENCY)
        fail($sformatf("idle timing: the beat of chunk %0d (%s) left %0d cycles after the chunk, expected %0d", c,
                       c == first ? "first of its pass" : $sformatf("%0d cycles after the one before", spacing),
                       latency, CLOSE_LATENCY));
    end
  endtask

  // The idle case: a quiet gap swept through the threshold before each COMMIT, then a second load
  // committed around the end of a held load.
  task automatic idle_timing();
    int accepted;
    int gap;
    int offset;
    int first_load;
    int second_load;
    int last_row;
    int idle_from;
    int expected;
    int first_late;
    int resp;
    string what;

    restart_into("idle", "idle timing");
    idle_beats_timed = 0;
    idle_beats_after_idle = 0;
    first_late = -1;
    res_mode = RES_HIGH;
    nz_gap_percent = 0;
    fill_gap_percent = 0;
    fill_limit = MAX_FILL;
    if (n_desc != 1 + IDLE_GAPS + 2 * IDLE_PAIRS || desc_chunks(0) != 3)
      fail($sformatf("idle case has %0d descriptors, expected %0d", n_desc, 1 + IDLE_GAPS + 2 * IDLE_PAIRS));
    commits_done = 0;
    commit_now(0);
    idle_first_chunks(0, 8);

    // gap from the last chunk of a pass to the COMMIT of the next, whose load shows the take
    for (int k = 1; k <= IDLE_GAPS; k++) begin
      gap = idle_gap(k - 1);
      if (desc_chunks(k) != 3 || desc_load(k) == 0)
        fail($sformatf("idle case: descriptor %0d is not a pass with a load", k));
      commit_after_gap(k, gap, accepted);
      expected = idle_take(wr_accept_cycle + COMMIT_PENDING, accepted + ISSUE_CYCLES + 1 + IDLE_QUIET, -1);
      judge_rise($sformatf("COMMIT %0d cycles after the last chunk", gap), expected + TAKE_FILL_READY);
      if (first_late < 0 && fill_rise_cycle - wr_accept_cycle > COMMIT_PENDING + TAKE_FILL_READY) first_late = gap;
      idle_first_chunks(k, k % 2 ? 60 : 8);
    end
    note($sformatf("idle timing: fill_ready one cycle late from a gap of %0d cycles on", first_late));

    // a load-only descriptor whose last row is held until the quiet count is full, and a second load
    // committed around the cycle that writes that row
    for (int j = 0; j < IDLE_PAIRS; j++) begin
      offset = j - IDLE_PAIRS / 2;
      first_load = 1 + IDLE_GAPS + 2 * j;
      second_load = first_load + 1;
      if (desc_chunks(first_load) != 0 || desc_load(first_load) < 2 || desc_chunks(second_load) != 3
          || desc_load(second_load) == 0)
        fail($sformatf("idle case: descriptors %0d and %0d are not a load and a pass with a load", first_load,
                       second_load));
      fill_limit = rows_before[second_load] - 1;
      gap = j % 2 ? 20 : 120;
      commit_after_gap(first_load, gap, accepted);
      expected = idle_take(wr_accept_cycle + COMMIT_PENDING, accepted + ISSUE_CYCLES + 1 + IDLE_QUIET, -1);
      judge_rise($sformatf("load-only COMMIT %0d cycles after the last chunk", gap), expected + TAKE_FILL_READY);
      wait_fill_index(fill_limit);

      // The rows taken so far stalled one cycle each, which the quiet count skips.
      idle_from = accepted + ISSUE_CYCLES + 1 + IDLE_QUIET + desc_load(first_load) - 1;
      last_row = cfg_cycle_from(fill_rise_cycle + 80 + offset) - offset;
      stage_descriptor(second_load, resp);
      fill_resume_cycle = last_row;
      fill_limit = MAX_FILL;
      fill_rise_cycle = -1;
      commit_at(second_load, last_row + offset - 2);
      wait_fill_index(rows_before[second_load]);
      if (last_fill_cycle != last_row || wr_accept_cycle != last_row + offset)
        fail($sformatf("bench: last row accepted in cycle %0d and COMMIT in %0d, planned %0d and %0d", last_fill_cycle,
                       wr_accept_cycle, last_row, last_row + offset));
      expected = idle_take(wr_accept_cycle + COMMIT_PENDING, idle_from, last_row + 1);
      what = $sformatf("COMMIT at offset %0d of the held load's last row", offset);
      judge_rise(what, expected + TAKE_FILL_READY);
      fill_resume_cycle = 0;
      idle_first_chunks(second_load, 8);
    end

    nz_limit = n_chunks;
    finish_case("idle timing", 1'b1, 1'b0);
    note($sformatf("idle timing: %0d beats timed at %0d cycles after their chunk, %0d of them behind an idle stall",
                   idle_beats_timed, CLOSE_LATENCY, idle_beats_after_idle));
  endtask

  // A W1C of pass done swept across the event. irq first reads high in the second cfg cycle after the edge
  // that set IRQ_STATUS, and the clear takes effect at the edge that ends the awready cycle. The bit may
  // only stay set when irq rose four core cycles or more after awready, because the event comes once.
  task automatic pass_done_clear_sweep();
    logic [31:0] value;
    int resp;
    int accepted;
    int latency;
    int tight;
    bit expected;

    restart_into("short", "pass-done timing");
    write_ok(REG_CTRL, 32'h2);
    release_last_chunk(accepted);
    irq_high_cycle = -1;
    wait_beats("pass-done timing");
    wait_cycles(20);
    if (irq_high_cycle < 0) fail("pass-done timing: irq never rose");
    latency = irq_high_cycle - accepted;
    finish_case("pass-done timing", 1'b1, 1'b0);

    tight = 0;
    for (int offset = -12; offset <= 4; offset++) begin
      string what;
      what = $sformatf("W1C at offset %0d of pass done", offset);
      restart_into("short", what);
      release_last_chunk(accepted);
      irq_high_cycle = -1;
      axi_write_ext(REG_IRQ_STATUS, 32'h2, 4'hF, accepted + latency + offset, 0, 1'b0, resp);
      if (resp != RESP_OKAY) fail($sformatf("%s: answered %0d", what, resp));
      wait_beats(what);
      wait_cycles(20);
      read_reg(REG_IRQ_STATUS, value);
      if (irq_high_cycle < 0) begin
        fail($sformatf("%s: irq never rose", what));
      end else begin
        expected = irq_high_cycle >= wr_accept_cycle + 4;
        if (irq_high_cycle == wr_accept_cycle + 2) tight++;
        if (value !== {30'h0, expected, 1'b0})
          fail($sformatf("%s: IRQ_STATUS %h, expected %h (irq high in cycle %0d, awready in cycle %0d)", what,
                         value, {expected, 1'b0}, irq_high_cycle, wr_accept_cycle));
      end
      finish_case(what, 1'b1, 1'b0);
      write_ok(REG_IRQ_STATUS, 32'h3);
    end
    if (tight == 0) fail("no W1C took effect in the cfg cycle after the pass-done event");
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // waits until the core shows out of reset over AXI; a clean core has nothing pending
  task automatic after_core_reset(input string what, input bit expect_clean);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_reg(REG_STATUS, status);
      tries++;
    end while (status[3] && tries < 20);
    if (status[3]) fail($sformatf("%s: STATUS still shows the core in reset", what));
    if (expect_clean) begin
      wait_cfg_ticks(2);
      read_reg(REG_STATUS, status);
      if (status[2:0] !== 3'b0)
        fail($sformatf("%s: STATUS %h after the reset, expected nothing pending, loading or open", what, status));
    end
  endtask

  // a core reset that leaves a fresh, idle stream of the named case
  task automatic restart_into(input string name, input string what);
    recovery_case = name;
    restart_nz_limit = 0;
    reset_core_at(core_cycle + 2, 4);
    wait_resets_over();
    after_core_reset(what, 1'b1);
  endtask

  // runs the loaded case on a clean core and checks it completely
  task automatic run_short(input string what, input bit committed);
    if (!committed) begin
      commits_done = 0;
      commit_now(0);
    end else begin
      commits_done = 1;
    end
    nz_limit = n_chunks;
    finish_case(what, 1'b1, 1'b1);
  endtask

  // After a reset around a COMMIT: a load starts at once on an idle core, so fill_ready
  // tells whether the descriptor was taken.
  task automatic settle_commit(input string what, input int resp, input bit must_take, input bit may_take);
    wait_cycles(40);
    if (fill_ready_seen && !may_take) fail($sformatf("%s: a COMMIT answered %0d was taken", what, resp));
    if (!fill_ready_seen && must_take) fail($sformatf("%s: a COMMIT answered %0d was not taken", what, resp));
    if (fill_ready_seen) begin
      fill_rows_committed = desc_load(0);
      commits_done = 1;
    end
    write_ok(REG_IRQ_STATUS, 32'h3);
    run_short(what, fill_ready_seen);
  endtask

  // the last chunk alone after an idle pipeline; returns its acceptance cycle
  task automatic release_last_chunk(output int accepted);
    commits_done = 0;
    commit_now(0);
    nz_limit = n_chunks - 1;
    while (beat_index < beats_before_chunk[n_chunks-1]) begin
      @(negedge core_clk);
      if (core_cycle - last_progress_cycle > STALL_TIMEOUT) begin
        fail("short case stuck before its last chunk");
        finish_bench();
      end
    end
    wait_quiet(60);
    write_ok(REG_IRQ_STATUS, 32'h3);
    wait_cycles(4);
    nz_limit = n_chunks;
    wait_nz_index(n_chunks);
    accepted = accept_cycle[n_chunks-1];
  endtask

  task automatic test_reset_core();
    logic [31:0] status;
    logic [31:0] value;
    int resp;
    int start;
    int accepted;
    int latency;
    int head_waits [2] = '{12, 150};
    int head_latency [2] = '{-1, -2};

    fill_owed_exact = 1'b0;

    // mid-traffic: a reset of minimum length while the passes case streams with stalls;
    // the short case is offered from the first cycle of the reset
    write_ok(REG_CTRL, 32'h3);
    res_mode = RES_RANDOM;
    res_percent = 70;
    nz_gap_percent = 10;
    start_case(n_chunks);
    wait_nz_index(n_chunks / 3);
    restart_nz_limit = MAX_CHUNKS;
    reset_core_at(core_cycle + 4, 4);

    // res_ready stays low over the end of the reset, which must not count as a result stall
    res_mode = RES_LOW;
    wait_resets_over();
    wait_cycles(20);
    res_mode = RES_HIGH;
    nz_gap_percent = 0;
    after_core_reset("core reset in traffic", 1'b1);
    write_ok(REG_IRQ_STATUS, 32'h3);
    run_short("short case after a reset in traffic", 1'b0);

    // a long reset mid-load, seen from the cfg side
    restart_into("short", "before the load step");
    fill_limit = 5;
    commits_done = 0;
    commit_now(0);
    wait_fill_index(5);
    stage_descriptor(0, resp);
    reset_core_at(core_cycle + 3, 60);
    wait_cycles(12);
    read_reg(REG_STATUS, status);
    if (status !== 32'h8) fail($sformatf("STATUS %h during a core reset, expected only core in reset", status));
    read_reg(REG_CHUNKS_ACCEPTED, value);
    if (value !== 0) fail($sformatf("CHUNKS_ACCEPTED %0d during a core reset", value));
    axi_write(REG_COMMIT, 32'h0, resp);
    if (resp != RESP_SLVERR) fail($sformatf("COMMIT during a core reset answered %0d", resp));
    if (core_cycle >= core_rst_at + core_rst_len) fail("bench: the long core reset ended before its checks");
    wait_resets_over();
    fill_limit = MAX_FILL;
    after_core_reset("long core reset during a load", 1'b1);
    expect_reg(REG_LOAD_ROWS, desc_load(0), '1, "LOAD_ROWS kept over a core reset");
    expect_reg(REG_CTRL, 32'h3, '1, "CTRL kept over a core reset");
    write_ok(REG_IRQ_STATUS, 32'h3);
    run_short("short case after a reset during a load", 1'b0);

    // The first chunk waits at the FIFO head for its descriptor, so the idle term stays clear. The time
    // from the COMMIT to fill_ready must therefore be the same after a short and a long wait.
    foreach (head_waits[i]) begin
      string what;
      what = $sformatf("COMMIT after the first chunk waited %0d cycles", head_waits[i]);
      stage_descriptor(0, resp);
      recovery_case = "short";
      restart_nz_limit = 1;
      fill_limit = 0;
      reset_core_at(core_cycle + 2, 4);
      wait_resets_over();
      fill_ready_cycle = -1;
      axi_write_ext(REG_COMMIT, 32'h0, 4'hF, core_rst_at + core_rst_len + head_waits[i], 0, 1'b0, resp);
      if (resp != RESP_OKAY) fail($sformatf("%s: COMMIT answered %0d", what, resp));
      if (nz_index != 1 || accept_cycle[0] > core_rst_at + core_rst_len + 4)
        fail($sformatf("%s: the first chunk was not waiting when the COMMIT arrived", what));
      wait_cycles(40);
      if (fill_ready_cycle < 0) begin
        fail($sformatf("%s: no fill_ready", what));
      end else begin
        head_latency[i] = fill_ready_cycle - wr_accept_cycle;
        note($sformatf("%s: fill_ready %0d cycles after the COMMIT", what, head_latency[i]));
      end
      write_ok(REG_IRQ_STATUS, 32'h3);
      fill_limit = MAX_FILL;
      fill_rows_committed = desc_load(0);
      run_short(what, 1'b1);
    end
    if (head_latency[0] != head_latency[1])
      fail($sformatf("fill_ready %0d cycles after a COMMIT for a chunk that waited %0d cycles, %0d after %0d",
                     head_latency[1], head_waits[1], head_latency[0], head_waits[0]));

    // a COMMIT crossing to the core, with the reset in each core cycle around it
    for (int offset = -4; offset <= 6; offset++) begin
      string what;
      what = $sformatf("core reset at offset %0d of a COMMIT", offset);
      restart_into("short", what);
      stage_descriptor(0, resp);
      wait_cfg_ticks(1);
      start = core_cycle + 8;
      fill_ready_seen = 1'b0;
      reset_core_at(start + offset, 4);
      axi_write_ext(REG_COMMIT, 32'h0, 4'hF, start, 0, 1'b0, resp);
      wait_resets_over();
      fill_ready_seen = 1'b0;
      after_core_reset(what, 1'b0);
      settle_commit(what, resp, 1'b0, resp == RESP_OKAY);
    end

    // a load-done event crossing to cfg
    for (int offset = -2; offset <= 5; offset++) begin
      string what;
      what = $sformatf("core reset at offset %0d of the last fill row", offset);
      restart_into("short", what);
      fill_limit = n_fill - 1;
      commits_done = 0;
      commit_now(0);
      wait_fill_index(n_fill - 1);
      write_ok(REG_IRQ_STATUS, 32'h3);
      wait_cycles(4);
      start = core_cycle + 3;
      fill_resume_cycle = start;
      fill_limit = MAX_FILL;
      reset_core_at(start + offset, 4);
      wait_resets_over();
      fill_resume_cycle = 0;
      after_core_reset(what, 1'b1);
      read_reg(REG_IRQ_STATUS, value);
      if (value[31:1] !== 0) fail($sformatf("%s: IRQ_STATUS %h", what, value));
      write_ok(REG_IRQ_STATUS, 32'h3);
      wait_cycles(30);
      expect_reg(REG_IRQ_STATUS, 0, '1, {what, ": IRQ_STATUS stays clear"});
      run_short(what, 1'b0);
    end

    // a pass-done event crossing to cfg; the last beat is timed once without a reset
    restart_into("short", "pass-end timing");
    release_last_chunk(accepted);
    wait_beats("pass-end timing");
    latency = last_beat_cycle - accepted;
    wait_cycles(20);
    expect_reg(REG_IRQ_STATUS, 32'h2, '1, "IRQ_STATUS after the timed pass");
    for (int offset = -3; offset <= 4; offset++) begin
      string what;
      what = $sformatf("core reset at offset %0d of a pass end", offset);
      restart_into("short", what);
      release_last_chunk(accepted);
      reset_core_at(accepted + latency + offset, 4);
      wait_resets_over();
      after_core_reset(what, 1'b1);
      read_reg(REG_IRQ_STATUS, value);
      if (value[0] !== 1'b0 || value[31:2] !== 0) fail($sformatf("%s: IRQ_STATUS %h", what, value));
      write_ok(REG_IRQ_STATUS, 32'h3);
      wait_cycles(30);
      expect_reg(REG_IRQ_STATUS, 0, '1, {what, ": IRQ_STATUS stays clear"});
      run_short(what, 1'b0);
    end
  endtask

  // ---------------------------------------------------------------------------

  task automatic test_reset_cfg();
    logic [31:0] value;
    logic [31:0] status;
    int resp;
    int read_resp;
    int start;
    int load_desc;
    int accepted;
    int latency;
    bit must_take;
    bit may_take;

    fill_owed_exact = 1'b0;

    // cfg resets while the random case streams: the core carries on and every beat must still match
    write_ok(REG_CTRL, 32'h3);
    res_mode = RES_RANDOM;
    res_percent = 85;
    fill_gap_percent = 50;
    start_case(n_chunks);

    // during a pass, with the next descriptor pending in the core
    wait_nz_index(pass_first[1] / 2);
    park_commits();
    read_reg(REG_STATUS, status);
    reset_cfg_at(core_cycle + 3, 8);
    wait_resets_over();
    read_reg(REG_STATUS, value);
    if (status[0] && !descriptor_taken(commits_done - 1) && !value[0])
      fail("descriptor pending lost by a cfg reset");
    expect_reg(REG_CTRL, 0, '1, "CTRL after a cfg reset");
    expect_reg(REG_PASS_CHUNKS, 0, '1, "PASS_CHUNKS after a cfg reset");
    expect_reg(REG_START_ROW, 0, '1, "START_ROW after a cfg reset");
    expect_reg(REG_LOAD_ROWS, 0, '1, "LOAD_ROWS after a cfg reset");
    if (irq !== 1'b0) fail("irq high after a cfg reset");
    write_ok(REG_CTRL, 32'h3);
    commit_pause = 1'b0;

    // during a load
    load_desc = 1;
    while (load_desc < n_desc && desc_load(load_desc) < 20) load_desc++;
    if (load_desc < n_desc) begin
      wait_fill_index(rows_before[load_desc] + 10);
      park_commits();
      reset_cfg_at(core_cycle + 2, 8);
      wait_resets_over();
      write_ok(REG_CTRL, 32'h3);
      commit_pause = 1'b0;
    end else begin
      fail("random case has no load of 20 rows or more after its first");
    end

    // during transactions: a write waiting for bready, a read waiting for rready
    park_commits();
    bready_percent = 0;
    rready_percent = 0;
    fork
      axi_write(REG_PASS_CHUNKS, 32'h77, resp);
      axi_read(REG_ID, value, read_resp);
    join_none
    wait_cfg_ticks(6);
    if (axi_bvalid !== 1'b1 || axi_rvalid !== 1'b1) fail("responses not waiting before the cfg reset");
    reset_cfg_at(core_cycle + 1, 8);
    wait_resets_over();
    bready_percent = 100;
    rready_percent = 100;
    wait_cfg_ticks(3);
    if (wr_busy || rd_busy) fail("transactions cut by the cfg reset never ended");
    expect_reg(REG_PASS_CHUNKS, 0, '1, "PASS_CHUNKS after a reset with its write response waiting");

    // requests held through a reset are taken in the first cycle after it
    start = core_cycle + 2;
    reset_cfg_at(start + 4, 8);
    fork
      axi_write_ext(REG_CTRL, 32'h3, 4'hF, start + 8, 0, 1'b1, resp);
      axi_read_ext(REG_ID, start + 8, 1'b1, value, read_resp);
    join
    if (value[31:8] !== ID_PREFIX[31:8] || read_resp != RESP_OKAY || resp != RESP_OKAY)
      fail($sformatf("requests held through a cfg reset: ID read %h (response %0d), CTRL write response %0d",
                     value, read_resp, resp));
    if (wr_accept_cycle > cfg_rst_end_cycle + 5 || rd_accept_cycle > cfg_rst_end_cycle + 5)
      fail($sformatf("requests held through a cfg reset accepted in cycles %0d and %0d, reset ended in %0d",
                     wr_accept_cycle, rd_accept_cycle, cfg_rst_end_cycle));
    expect_reg(REG_CTRL, 32'h3, '1, "CTRL written in the first cycle after a cfg reset");
    commit_pause = 1'b0;

    finish_case("random case with cfg resets", 1'b1, 1'b0);

    // a COMMIT crossing to the core, with the cfg reset in each core cycle around it
    for (int offset = -4; offset <= 6; offset++) begin
      string what;
      what = $sformatf("cfg reset at offset %0d of a COMMIT", offset);
      restart_into("short", what);
      write_ok(REG_CTRL, 32'h3);
      stage_descriptor(0, resp);
      wait_cfg_ticks(1);
      start = core_cycle + 8;
      fill_ready_seen = 1'b0;
      reset_cfg_at(start + offset, 8);
      axi_write_ext(REG_COMMIT, 32'h0, 4'hF, start, 0, 1'b0, resp);
      wait_resets_over();
      // An OKAY took effect before the reset and must be taken. One accepted later
      // committed the cleared staging registers, which loads nothing.
      must_take = resp == RESP_OKAY && wr_accept_cycle < cfg_rst_at;
      may_take = must_take || resp == RESP_LOST;
      if (resp == RESP_SLVERR) fail($sformatf("%s: COMMIT into a free slot refused", what));
      write_ok(REG_CTRL, 32'h3);
      settle_commit(what, resp, must_take, may_take);
    end

    // a load-done event crossing to cfg
    for (int offset = -2; offset <= 5; offset++) begin
      string what;
      what = $sformatf("cfg reset at offset %0d of the last fill row", offset);
      restart_into("short", what);
      write_ok(REG_CTRL, 32'h3);
      fill_limit = n_fill - 1;
      commits_done = 0;
      commit_now(0);
      wait_fill_index(n_fill - 1);
      start = core_cycle + 3;
      fill_resume_cycle = start;
      fill_limit = MAX_FILL;
      reset_cfg_at(start + offset, 8);
      wait_resets_over();
      fill_resume_cycle = 0;
      read_reg(REG_IRQ_STATUS, value);
      if (value[31:1] !== 0) fail($sformatf("%s: IRQ_STATUS %h", what, value));
      write_ok(REG_IRQ_STATUS, 32'h3);
      write_ok(REG_CTRL, 32'h3);
      wait_cycles(30);
      expect_reg(REG_IRQ_STATUS, 0, '1, {what, ": IRQ_STATUS stays clear"});
      nz_limit = n_chunks;
      finish_case(what, 1'b1, 1'b0);
      check_irq(what, 2'b10);
    end

    // a pass-done event crossing to cfg
    restart_into("short", "pass-end timing");
    release_last_chunk(accepted);
    wait_beats("pass-end timing");
    latency = last_beat_cycle - accepted;
    for (int offset = -3; offset <= 4; offset++) begin
      string what;
      what = $sformatf("cfg reset at offset %0d of a pass end", offset);
      restart_into("short", what);
      write_ok(REG_CTRL, 32'h3);
      release_last_chunk(accepted);
      reset_cfg_at(accepted + latency + offset, 8);
      wait_resets_over();
      read_reg(REG_IRQ_STATUS, value);
      if (value[0] !== 1'b0 || value[31:2] !== 0) fail($sformatf("%s: IRQ_STATUS %h", what, value));
      write_ok(REG_IRQ_STATUS, 32'h3);
      write_ok(REG_CTRL, 32'h3);
      wait_cycles(30);
      expect_reg(REG_IRQ_STATUS, 0, '1, {what, ": IRQ_STATUS stays clear"});
      finish_case(what, 1'b1, 1'b0);
    end
  endtask

  // ---------------------------------------------------------------------------

  task automatic check_reset_values(input string what);
    expect_reg(REG_CTRL, 0, '1, {what, ": CTRL"});
    expect_reg(REG_STATUS, 0, '1, {what, ": STATUS"});
    expect_reg(REG_IRQ_STATUS, 0, '1, {what, ": IRQ_STATUS"});
    expect_reg(REG_PASS_CHUNKS, 0, '1, {what, ": PASS_CHUNKS"});
    expect_reg(REG_START_ROW, 0, '1, {what, ": START_ROW"});
    expect_reg(REG_LOAD_ROWS, 0, '1, {what, ": LOAD_ROWS"});
    expect_reg(REG_CHUNKS_ACCEPTED, 0, '1, {what, ": CHUNKS_ACCEPTED"});
    expect_reg(REG_RESULTS_EMITTED, 0, '1, {what, ": RESULTS_EMITTED"});
    expect_reg(REG_RESULT_STALL_CYCLES, 0, '1, {what, ": RESULT_STALL_CYCLES"});
    expect_reg(REG_LOAD_CYCLES, 0, '1, {what, ": LOAD_CYCLES"});
    if (irq !== 1'b0) fail({what, ": irq high"});
  endtask

  task automatic both_resets_at(input int at, input int core_delay);
    reset_cfg_at(at, 8);
    reset_core_at(at + core_delay, 4);
  endtask

  task automatic test_reset_both();
    int resp;
    int start;
    int accepted;
    int latency;

    fill_owed_exact = 1'b0;

    // from the random start, everything at its reset value
    check_reset_values("after power-up");

    // mid-traffic, both at minimum length, released in either order
    for (int round = 0; round < 3; round++) begin
      string what;
      what = $sformatf("both resets in traffic, round %0d", round);
      if (round > 0) restart_into(case_name, what);
      write_ok(REG_CTRL, 32'h3);
      res_mode = RES_RANDOM;
      res_percent = 70;
      start_case(n_chunks);
      wait_nz_index(n_chunks / 2 + 7 * round);
      park_commits();
      res_mode = RES_HIGH;
      recovery_case = "short";
      restart_nz_limit = 0;
      both_resets_at(core_cycle + 3, 2 * round);
      wait_resets_over();
      after_core_reset(what, 1'b1);
      check_reset_values(what);
      write_ok(REG_CTRL, 32'h3);
      run_short(what, 1'b0);
    end

    // mid-load
    restart_into("short", "before the load step");
    write_ok(REG_CTRL, 32'h3);
    fill_limit = 7;
    commits_done = 0;
    commit_now(0);
    wait_fill_index(7);
    both_resets_at(core_cycle + 2, 0);
    wait_resets_over();
    fill_limit = MAX_FILL;
    after_core_reset("both resets during a load", 1'b1);
    check_reset_values("both resets during a load");
    write_ok(REG_CTRL, 32'h3);
    run_short("short case after both resets during a load", 1'b0);

    // a COMMIT crossing, with both resets in each core cycle around it
    for (int offset = -4; offset <= 6; offset++) begin
      string what;
      what = $sformatf("both resets at offset %0d of a COMMIT", offset);
      restart_into("short", what);
      stage_descriptor(0, resp);
      wait_cfg_ticks(1);
      start = core_cycle + 8;
      both_resets_at(start + offset, 0);
      axi_write_ext(REG_COMMIT, 32'h0, 4'hF, start, 0, 1'b0, resp);
      wait_resets_over();
      fill_ready_seen = 1'b0;
      after_core_reset(what, 1'b1);
      wait_cycles(40);
      if (fill_ready_seen) fail($sformatf("%s: a descriptor survived both resets (COMMIT answered %0d)", what, resp));
      check_reset_values(what);
      write_ok(REG_CTRL, 32'h3);
      run_short(what, 1'b0);
    end

    // load done and pass done crossing, both resets
    for (int offset = -2; offset <= 5; offset++) begin
      string what;
      what = $sformatf("both resets at offset %0d of the last fill row", offset);
      restart_into("short", what);
      write_ok(REG_CTRL, 32'h3);
      fill_limit = n_fill - 1;
      commits_done = 0;
      commit_now(0);
      wait_fill_index(n_fill - 1);
      start = core_cycle + 3;
      fill_resume_cycle = start;
      fill_limit = MAX_FILL;
      both_resets_at(start + offset, 0);
      wait_resets_over();
      fill_resume_cycle = 0;
      after_core_reset(what, 1'b1);
      wait_cycles(30);
      check_reset_values(what);
      write_ok(REG_CTRL, 32'h3);
      run_short(what, 1'b0);
    end

    restart_into("short", "pass-end timing");
    write_ok(REG_CTRL, 32'h3);
    release_last_chunk(accepted);
    wait_beats("pass-end timing");
    latency = last_beat_cycle - accepted;
    for (int offset = -3; offset <= 4; offset++) begin
      string what;
      what = $sformatf("both resets at offset %0d of a pass end", offset);
      restart_into("short", what);
      write_ok(REG_CTRL, 32'h3);
      release_last_chunk(accepted);
      both_resets_at(accepted + latency + offset, 0);
      wait_resets_over();
      after_core_reset(what, 1'b1);
      wait_cycles(30);
      check_reset_values(what);
      write_ok(REG_CTRL, 32'h3);
      run_short(what, 1'b0);
    end
  endtask

  // ===========================================================================
  // Run

  initial begin
    int seed;

    // inputs
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    nz_data = '0;
    nz_valid = 1'b0;
    fill_data = '0;
    fill_valid = 1'b0;
    res_ready = 1'b1;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    core_sample_clk = 1'b0;
    cfg_sample_clk = 1'b0;
    cfg_parity = 0;

    // bench state
    error_count = 0;
    test_done = 1'b0;
    finished = 1'b0;
    core_cycle = 0;
    core_armed = 1'b0;
    cfg_armed = 1'b0;
    core_rst_prev = 1'b1;
    core_resets = 0;
    cfg_resets = 0;
    cfg_rst_end_cycle = 0;
    stream_gen = 0;
    restart_nz_limit = 0;
    nz_index = 0;
    nz_limit = 0;
    nz_gap_percent = 0;
    nz_min_spacing = 0;
    nz_resume_cycle = 0;
    nz_hold = 1'b0;
    last_accept_cycle = -100;
    latency_window = 1'b0;
    spaced_window = 1'b0;
    nz_ready_low_run = 0;
    fill_index = 0;
    fill_rows_committed = 0;
    fill_limit = MAX_FILL;
    fill_resume_cycle = 0;
    fill_gap_percent = 0;
    fill_hold = 1'b0;
    fill_owed_exact = 1'b1;
    fill_ready_seen = 1'b0;
    fill_ready_cycle = -1;
    fill_rise_cycle = -1;
    fill_ready_before = 1'b0;
    first_fill_cycle = -1;
    last_fill_cycle = -1;
    res_mode = RES_HIGH;
    res_percent = 100;
    res_ready_prev = 1'b1;
    sweep_high = 1;
    sweep_low = 1;
    sweep_count = 0;
    sweep_state = 1'b1;
    beat_index = 0;
    last_beat_cycle = 0;
    last_progress_cycle = 0;
    latency_max = 0;
    latency_rows = 0;
    close_latency_max = 0;
    close_latency_rows = 0;
    split_sent = 0;
    split_first_ready_low = 0;
    split_second_late = 0;
    split_first_cycle = 0;
    lanes = 0;
    model_accepted = 0;
    model_results = 0;
    model_fills = 0;
    model_result_stalls = 0;
    cfg_tick = 0;
    cfg_rst_history = 0;
    wr_busy = 1'b0;
    wr_req = 1'b0;
    wr_done = 1'b0;
    wr_phase = PHASE_IDLE;
    wr_resp = 0;
    wr_accept_cycle = 0;
    bready_percent = 100;
    rd_busy = 1'b0;
    rd_req = 1'b0;
    rd_done = 1'b0;
    rd_phase = PHASE_IDLE;
    rd_resp = 0;
    rd_data = '0;
    rd_accept_cycle = 0;
    rready_percent = 100;
    cfg_reset_gen = 0;
    ctrl_enabled = 1'b0;
    irq_high_cycle = -1;
    commits_done = 0;
    commit_pause = 1'b0;
    commit_parked = 1'b0;
    commit_gap_max = 0;
    desc_lock = 1'b0;
    fill_rows_in_flight = 0;
    reader_stop = 1'b0;

    // both resets at their minimum length from the first edge
    core_rst_at = 0;
    core_rst_len = 4;
    cfg_rst_at = 0;
    cfg_rst_len = 8;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "stalls": case_name = "workload";
        "reset_core": case_name = "passes";
        "reset_cfg": case_name = "random";
        "reset_both": case_name = "passes";
        "axi": case_name = "short";
        default: case_name = test_name;
      endcase
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ seed;
    recovery_case = "short";
    load_case(case_name);
    $display("diaspore_spmm_tb: test %s, case %s, seed %0d, core clock %0.3f ns", test_name, case_name, seed,
             period_ns);

    // some streams are offered from the first cycle, through the reset
    if (test_name == "passes" || test_name == "reset_core")
      nz_limit = n_chunks;

    wait_resets_over();
    check_id();

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "longrows": test_longrows();
      "flags": test_flags();
      "random": test_random();
      "passes": test_passes();
      "axi": test_axi();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("FIGURE cycles %0d", core_cycle));
    test_done = 1'b1;
    finish_bench();
  end

  // too many errors end the run early
  always @(negedge core_clk)
    if (error_count >= MAX_ERRORS) finish_bench();

endmodule
