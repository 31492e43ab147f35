// Diaspore-SpMM top level
module diaspore_spmm
  import diaspore_pkg::*;
(
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  // nonzero stream
  input  logic [191:0] nz_data,
  input  logic         nz_valid,
  output logic         nz_ready,
  // x tile fill
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] fill_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         fill_valid,
  output logic         fill_ready,
  // results
  output logic [239:0] res_data,
  output logic         res_valid,
  input  logic         res_ready,
  // AXI4-Lite slave on cfg_clk
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic         irq,
  // scan, stitched by the layout flow
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic                           core_rst_q;
  logic                           cfg_rst_q;

  logic [DP_STALL_COPIES-1:0]     stall_datapath;
  logic                           stall_fifo;
  logic                           stall_issue;
  logic                           stall_xtile;
  logic                           res_ready_q;
  logic                           result_stalled;
  logic                           load_stalled;

  logic                           chunk_accepted;
  logic                           take;
  logic                           chunk_valid;
  logic [NZ_BITS-1:0]             chunk_data;
  logic [FIFO_ADDR_BITS:0]        fifo_level;
  logic                           fifo_empty;

  logic                           issue_valid;
  logic [SLOTS-1:0][COL_BITS-1:0] issue_col;
  logic [SLOTS-1:0][31:0]         issue_value;
  chunk_ctrl_t                    issue_ctrl;
  logic                           load_start;
  logic [8:0]                     load_rows;
  logic                           load_done;
  logic                           core_pending;
  logic                           core_loading;
  logic                           core_pass_open;
  logic                           issue_idle;

  logic                           xd_valid;
  logic [SLOTS-1:0][31:0]         xd_value;
  logic [SLOTS-1:0][X_BITS-1:0]   xd_x;
  chunk_ctrl_t                    xd_ctrl;

  logic                           datapath_res_valid;
  logic                           split_hold_next;
  logic                           pass_done;
  logic [2:0]                     results_count;

  logic [31:0]                    chunks_accepted;
  logic [31:0]                    results_emitted;
  logic [31:0]                    result_stall_cycles;
  logic [31:0]                    load_cycles;
  logic                           load_done_toggle;
  logic                           pass_done_toggle;

  logic                           commit_toggle;
  logic [23:0]                    stage_chunks;
  logic [ROW_BITS-1:0]            stage_start_row;
  logic [8:0]                     stage_load_rows;

  // resets, registered at the pins
  always_ff @(posedge core_clk) begin
    core_rst_q <= ~core_rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_rst_q <= ~cfg_rst_n;
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

  // nonzero input and FIFO
  nz_fifo u_nz_fifo (
    .clk         (core_clk),
    .rst         (core_rst_q),
    .rst_pin_n   (core_rst_n),
    .scan_en     (scan_en),
    .stall       (stall_fifo),
    .nz_data     (nz_data),
    .nz_valid    (nz_valid),
    .nz_ready    (nz_ready),
    .accepted    (chunk_accepted),
    .take        (take),
    .chunk_valid (chunk_valid),
    .chunk_data  (chunk_data),
    .level       (fifo_level),
    .empty       (fifo_empty)
  );

  // issue
  issue u_issue (
    .clk             (core_clk),
    .rst             (core_rst_q),
    .rst_pin_n       (core_rst_n),
    .cfg_rst         (cfg_rst_q),
    .scan_en         (scan_en),
    .stall           (stall_issue),
    .commit_toggle   (commit_toggle),
    .stage_chunks    (stage_chunks),
    .stage_start_row (stage_start_row),
    .stage_load_rows (stage_load_rows),
    .chunk_valid     (chunk_valid),
    .chunk_data      (chunk_data),
    .take            (take),
    .issue_valid     (issue_valid),
    .issue_col       (issue_col),
    .issue_value     (issue_value),
    .issue_ctrl      (issue_ctrl),
    .load_start      (load_start),
    .load_rows       (load_rows),
    .load_done       (load_done),
    .pending         (core_pending),
    .loading         (core_loading),
    .pass_open       (core_pass_open),
    .idle            (issue_idle)
  );

  // x tile
  xtile u_xtile (
    .clk         (core_clk),
    .rst         (core_rst_q),
    .rst_pin_n   (core_rst_n),
    .scan_en     (scan_en),
    .stall       (stall_xtile),
    .issue_valid (issue_valid),
    .issue_col   (issue_col),
    .issue_value (issue_value),
    .issue_ctrl  (issue_ctrl),
    .load_start  (load_start),
    .load_rows   (load_rows),
    .load_done   (load_done),
    .fill_data   (fill_data[X_BITS-1:0]),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .xd_valid    (xd_valid),
    .xd_value    (xd_value),
    .xd_x        (xd_x),
    .xd_ctrl     (xd_ctrl)
  );

  // stall
  stall u_stall (
    .clk             (core_clk),
    .rst             (core_rst_q),
    .res_ready       (res_ready),
    .split_hold_next (split_hold_next),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fifo_empty      (fifo_empty),
    .issue_idle      (issue_idle),
    .stall_datapath  (stall_datapath),
    .stall_fifo      (stall_fifo),
    .stall_issue     (stall_issue),
    .stall_xtile     (stall_xtile),
    .res_ready_q     (res_ready_q),
    .result_stalled  (result_stalled),
    .load_stalled    (load_stalled)
  );

  // multiply, scan, accumulate and results
  datapath u_datapath (
    .clk             (core_clk),
    .rst             (core_rst_q),
    .scan_en         (scan_en),
    .stall           (stall_datapath),
    .res_ready_q     (res_ready_q),
    .xd_valid        (xd_valid),
    .xd_value        (xd_value),
    .xd_x            (xd_x),
    .xd_ctrl         (xd_ctrl),
    .res_data        (res_data),
    .res_valid       (datapath_res_valid),
    .split_hold_next (split_hold_next),
    .pass_done       (pass_done),
    .results_count   (results_count)
  );

  assign res_valid = datapath_res_valid & ~core_rst_q;

  // counters and events for the register block
  core_counters u_core_counters (
    .clk                 (core_clk),
    .rst                 (core_rst_q),
    .scan_en             (scan_en),
    .chunk_accepted      (chunk_accepted),
    .results_count       (results_count),
    .result_stalled      (result_stalled),
    .load_stalled        (load_stalled),
    .chunks_accepted     (chunks_accepted),
    .results_emitted     (results_emitted),
    .result_stall_cycles (result_stall_cycles),
    .load_cycles         (load_cycles)
  );

  event_toggle u_load_done_event (
    .clk         (core_clk),
    .rst         (core_rst_q),
    .event_pulse (load_done),
    .toggle      (load_done_toggle)
  );

  event_toggle u_pass_done_event (
    .clk         (core_clk),
    .rst         (core_rst_q),
    .event_pulse (pass_done),
    .toggle      (pass_done_toggle)
  );

  // registers on cfg_clk
  cfg_regs u_cfg_regs (
    .clk                 (cfg_clk),
    .rst                 (cfg_rst_q),
    .scan_en             (scan_en),
    .axi_awaddr          (axi_awaddr),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_araddr          (axi_araddr),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .irq                 (irq),
    .core_rst            (core_rst_q),
    .core_pending        (core_pending),
    .core_loading        (core_loading),
    .core_pass_open      (core_pass_open),
    .fifo_level          (fifo_level),
    .chunks_accepted     (chunks_accepted),
    .results_emitted     (results_emitted),
    .result_stall_cycles (result_stall_cycles),
    .load_cycles         (load_cycles),
    .load_done_toggle    (load_done_toggle),
    .pass_done_toggle    (pass_done_toggle),
    .commit_toggle       (commit_toggle),
    .pass_chunks         (stage_chunks),
    .start_row           (stage_start_row),
    .load_rows           (stage_load_rows)
  );

endmodule
