// Stand-in for the datapath in the control bench: it reports each chunk or token that leaves the xd stage
module datapath
  import diaspore_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         scan_en,
  input  logic [DP_STALL_COPIES-1:0]   stall,
  input  logic                         res_ready_q,
  input  logic                         xd_valid,
  input  logic [SLOTS-1:0][31:0]       xd_value,
  input  logic [SLOTS-1:0][X_BITS-1:0] xd_x,
  input  chunk_ctrl_t                  xd_ctrl,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [RES_BITS-1:0]          res_data,
  output logic                         res_valid,
  output logic                         split_hold_next,
  output logic                         pass_done,
  output logic [2:0]                   results_count
);

  // one "result" per chunk or token that moves on, and a pass-done pulse for each pass end
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_done <= 1'b0;
      results_count <= 3'd0;
    end else begin
      pass_done <= xd_valid & ~stall[0] & xd_ctrl.pass_end;
      results_count <= {2'b00, xd_valid & ~stall[0]};
    end
  end

  assign res_data = '0;
  assign res_valid = 1'b0;
  assign split_hold_next = 1'b0;

endmodule
