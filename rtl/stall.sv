// Registered stall and its equal copies
module stall
  import diaspore_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       res_ready,
  input  logic                       split_hold_next,
  input  logic                       fill_valid,
  input  logic                       fill_ready,
  input  logic                       fifo_empty,
  input  logic                       issue_idle,

  output logic [DP_STALL_COPIES-1:0] stall_datapath,
  output logic                       stall_fifo,
  output logic                       stall_issue,
  output logic                       stall_xtile,
  output logic                       res_ready_q,
  output logic                       result_stalled,
  output logic                       load_stalled
);

  logic hold_early;
  logic stall_next;

  // The late port inputs (res_ready, fill_valid) meet the early terms in one gate ahead of the copies.
  assign hold_early = ~rst & (split_hold_next | (fifo_empty & issue_idle));
  assign stall_next = (~res_ready & ~rst) | (fill_valid & fill_ready) | hold_early;

  // copies, one register each
  always_ff @(posedge clk) begin
    stall_datapath <= {DP_STALL_COPIES{stall_next}};
    stall_fifo <= stall_next;
    stall_issue <= stall_next;
    stall_xtile <= stall_next;
  end

  // res_ready of the last cycle, which a split beat waits for
  always_ff @(posedge clk) begin
    res_ready_q <= res_ready;
  end

  // causes, for the counters
  always_ff @(posedge clk) begin
    result_stalled <= ~rst & (~res_ready | split_hold_next);
    load_stalled <= fill_valid & fill_ready;
  end

endmodule
