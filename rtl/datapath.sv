// Datapath from the x data register to the result port: multipliers, scan, accumulator, result.
module datapath
  import diaspore_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [DP_STALL_COPIES-1:0]   stall,
  input  logic                         res_ready_q,
  input  logic                         xd_valid,
  input  logic [SLOTS-1:0][31:0]       xd_value,
  input  logic [SLOTS-1:0][X_BITS-1:0] xd_x,
  input  chunk_ctrl_t                  xd_ctrl,
  output logic [RES_BITS-1:0]          res_data,
  output logic                         res_valid,
  output logic                         split_hold_next,
  output logic                         pass_done,
  output logic [2:0]                   results_count
);

  localparam int MUL_DEPTH = 4;

  // stall copies by unit
  // At two lanes the accumulator has 23 clock gates, more than three copies can drive at about six
  // each, so it shares copy 3 with the second scan level and copy 7 with the result register.
  logic [1:0] stall_mul;
  logic [1:0] stall_scan;
  logic [4:0] stall_accum;
  logic       stall_result;

  assign stall_mul = stall[1:0];
  assign stall_scan = stall[3:2];
  assign stall_accum = stall[7:3];
  assign stall_result = stall[7];

  // multipliers, one gate each
  logic [LANES-1:0][SLOTS-1:0][31:0] product;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_mul_lane
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_mul_slot
      logic mul_clk;

      clock_gate u_mul_gate (
        .clk         (clk),
        .enable      (~stall_mul[slot / 2]),
        .test_enable (scan_en),
        .gated_clk   (mul_clk)
      );

      fp_mul u_mul (
        .clk (mul_clk),
        .a   (xd_value[slot]),
        .b   (xd_x[slot][32*lane +: 32]),
        .y   (product[lane][slot])
      );
    end
  end

  // chunk control beside the multipliers
  logic        mul_ctrl_clk;
  logic        mul_valid [MUL_DEPTH];
  chunk_ctrl_t mul_ctrl [MUL_DEPTH];

  clock_gate u_mul_ctrl_gate (
    .clk         (clk),
    .enable      (~stall_mul[1]),
    .test_enable (scan_en),
    .gated_clk   (mul_ctrl_clk)
  );

  always_ff @(posedge mul_ctrl_clk) begin
    mul_valid[0] <= ~rst & xd_valid;
    mul_ctrl[0] <= xd_ctrl;
    for (int stage = 1; stage < MUL_DEPTH; stage++) begin
      mul_valid[stage] <= ~rst & mul_valid[stage - 1];
      mul_ctrl[stage] <= mul_ctrl[stage - 1];
    end
  end

  // scan, control carried by lane 0
  logic                              scan_valid [LANES];
  chunk_ctrl_t                       scan_ctrl [LANES];
  logic [LANES-1:0][SLOTS-1:0][31:0] scan_sum;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_scan
    seg_scan #(
      .CONTROL (lane == 0)
    ) u_scan (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .stall      (stall_scan),
      .in_valid   (mul_valid[MUL_DEPTH - 1]),
      .in_product (product[lane]),
      .in_ctrl    (mul_ctrl[MUL_DEPTH - 1]),
      .out_valid  (scan_valid[lane]),
      .out_sum    (scan_sum[lane]),
      .out_ctrl   (scan_ctrl[lane])
    );
  end

  // open-row accumulator and delay line
  logic                              accum_valid;
  chunk_ctrl_t                       accum_ctrl;
  logic [LANES-1:0][31:0]            accum_closed;
  logic [LANES-1:0][SLOTS-2:0][31:0] accum_sum;

  accum u_accum (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .stall      (stall_accum),
    .in_valid   (scan_valid[0]),
    .in_ctrl    (scan_ctrl[0]),
    .in_sum     (scan_sum),
    .out_valid  (accum_valid),
    .out_ctrl   (accum_ctrl),
    .out_closed (accum_closed),
    .out_sum    (accum_sum)
  );

  // result register and port
  result u_result (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .stall           (stall_result),
    .res_ready_q     (res_ready_q),
    .in_valid        (accum_valid),
    .in_ctrl         (accum_ctrl),
    .in_closed       (accum_closed),
    .in_sum          (accum_sum),
    .res_data        (res_data),
    .res_valid       (res_valid),
    .split_hold_next (split_hold_next),
    .pass_done       (pass_done),
    .results_count   (results_count)
  );

endmodule
