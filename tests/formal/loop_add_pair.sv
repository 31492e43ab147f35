// The accumulator beside a copy whose loop adder flushes at a changed exponent bound
// (accum_loop, written by loop_add_proof.sh). The copies are related register by register:
// every register is equal in both, except the loop adder's result and the four partials of
// each lane, which only have to read the same to an fp_add. state_related is that relation,
// part_related splits it into the shared registers (bit 0) and each lane's, and step_agrees
// holds when the outputs and the pins of every clock gate agree.
module loop_add_pair
  import diaspore_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic [4:0]                        stall,
  input  logic                              in_valid,
  input  chunk_ctrl_t                       in_ctrl,
  input  logic [LANES-1:0][SLOTS-1:0][31:0] in_sum,
  output logic [LANES:0]                    part_related,
  output logic                              state_related,
  output logic                              step_agrees
);

  // An operand with a zero exponent field reads as a zero of its sign, whatever its mantissa.
  function automatic logic [31:0] as_read(input logic [31:0] value);
    return (value[30:23] == 8'd0) ? {value[31], 31'd0} : value;
  endfunction

  `define ADDER_STATE(adder) { \
      adder.s1_sign, adder.s1_subtract, adder.s1_nan, adder.s1_inf, adder.s1_inf_sign, \
      adder.s1_exp, adder.s1_exp_diff, adder.s1_mant_big, adder.s1_mant_small, \
      adder.s2_sign, adder.s2_subtract, adder.s2_nan, adder.s2_inf, adder.s2_inf_sign, \
      adder.s2_exp, adder.s2_mant_big, adder.s2_mant_small, \
      adder.s3_sign, adder.s3_subtract, adder.s3_nan, adder.s3_inf, adder.s3_inf_sign, \
      adder.s3_exp, adder.s3_sum, adder.s3_leading_zeros}

  `define GATE_PINS(gate) {gate.enable, gate.test_enable}

  // both copies
  logic                              gold_valid;
  logic                              gate_valid;
  chunk_ctrl_t                       gold_ctrl;
  chunk_ctrl_t                       gate_ctrl;
  logic [LANES-1:0][31:0]            gold_closed;
  logic [LANES-1:0][31:0]            gate_closed;
  logic [LANES-1:0][SLOTS-2:0][31:0] gold_sum;
  logic [LANES-1:0][SLOTS-2:0][31:0] gate_sum;

  accum gold (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .stall      (stall),
    .in_valid   (in_valid),
    .in_ctrl    (in_ctrl),
    .in_sum     (in_sum),
    .out_valid  (gold_valid),
    .out_ctrl   (gold_ctrl),
    .out_closed (gold_closed),
    .out_sum    (gold_sum)
  );

  accum_loop gate (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .stall      (stall),
    .in_valid   (in_valid),
    .in_ctrl    (in_ctrl),
    .in_sum     (in_sum),
    .out_valid  (gate_valid),
    .out_ctrl   (gate_ctrl),
    .out_closed (gate_closed),
    .out_sum    (gate_sum)
  );

  // registers shared by the lanes
  logic        tracking_related;
  logic [3:0]  loop_control_related;
  logic [15:0] ctrl_line_related;

  assign tracking_related = gold.contributions == gate.contributions && gold.next_index == gate.next_index;

  for (genvar stage = 0; stage < 4; stage++) begin : g_loop_stage
    assign loop_control_related[stage] =
        gold.loop_valid[stage] == gate.loop_valid[stage] &&
        gold.loop_index[stage] == gate.loop_index[stage] &&
        gold.written_delay[stage] == gate.written_delay[stage];
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_ctrl_bank
    for (genvar stage = 0; stage < 4; stage++) begin : g_stage
      assign ctrl_line_related[4 * bank + stage] =
          gold.g_ctrl_bank[bank].valid_q[stage] == gate.g_ctrl_bank[bank].valid_q[stage] &&
          gold.g_ctrl_bank[bank].ctrl_q[stage] == gate.g_ctrl_bank[bank].ctrl_q[stage];
    end
  end

  // clock gates shared by the lanes
  logic [8:0] shared_gates_agree;

  assign shared_gates_agree[0] = `GATE_PINS(gold.u_track_gate) == `GATE_PINS(gate.u_track_gate);

  for (genvar index = 0; index < 4; index++) begin : g_shared_gate
    assign shared_gates_agree[1 + index] =
        `GATE_PINS(gold.g_partial_gate[index].u_partial_gate) == `GATE_PINS(gate.g_partial_gate[index].u_partial_gate);
    assign shared_gates_agree[5 + index] =
        `GATE_PINS(gold.g_line_gate[index].u_line_gate) == `GATE_PINS(gate.g_line_gate[index].u_line_gate);
  end

  // lanes
  logic [LANES-1:0] lane_related;
  logic [LANES-1:0] lane_gates_agree;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        adders_related;
    logic [3:0]  partials_related;
    logic [15:0] sum_line_related;
    logic [3:0]  data_gates_agree;

    assign adders_related =
        `ADDER_STATE(gold.g_lane[lane].u_loop_add) == `ADDER_STATE(gate.g_lane[lane].u_loop_add) &&
        as_read(gold.g_lane[lane].u_loop_add.y) == as_read(gate.g_lane[lane].u_loop_add.y) &&
        `ADDER_STATE(gold.g_lane[lane].u_add_01) == `ADDER_STATE(gate.g_lane[lane].u_add_01) &&
        gold.g_lane[lane].u_add_01.y == gate.g_lane[lane].u_add_01.y &&
        `ADDER_STATE(gold.g_lane[lane].u_add_23) == `ADDER_STATE(gate.g_lane[lane].u_add_23) &&
        gold.g_lane[lane].u_add_23.y == gate.g_lane[lane].u_add_23.y &&
        `ADDER_STATE(gold.g_lane[lane].u_add_total) == `ADDER_STATE(gate.g_lane[lane].u_add_total) &&
        gold.g_lane[lane].u_add_total.y == gate.g_lane[lane].u_add_total.y &&
        `ADDER_STATE(gold.g_lane[lane].u_close_add) == `ADDER_STATE(gate.g_lane[lane].u_close_add) &&
        gold.g_lane[lane].u_close_add.y == gate.g_lane[lane].u_close_add.y;

    for (genvar index = 0; index < 4; index++) begin : g_partial
      assign partials_related[index] =
          as_read(gold.g_lane[lane].g_partial[index].partial_q) == as_read(gate.g_lane[lane].g_partial[index].partial_q);

      assign data_gates_agree[index] =
          `GATE_PINS(gold.g_lane[lane].g_data_gate[index].u_data_gate) ==
          `GATE_PINS(gate.g_lane[lane].g_data_gate[index].u_data_gate);
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_sum_bank
      for (genvar stage = 0; stage < 4; stage++) begin : g_stage
        assign sum_line_related[4 * bank + stage] =
            gold.g_lane[lane].g_sum_bank[bank].sum_q[stage] == gate.g_lane[lane].g_sum_bank[bank].sum_q[stage];
      end
    end

    assign lane_related[lane] = adders_related && &partials_related && &sum_line_related;

    assign lane_gates_agree[lane] =
        `GATE_PINS(gold.g_lane[lane].u_loop_gate) == `GATE_PINS(gate.g_lane[lane].u_loop_gate) &&
        `GATE_PINS(gold.g_lane[lane].u_reduce_gate) == `GATE_PINS(gate.g_lane[lane].u_reduce_gate) &&
        `GATE_PINS(gold.g_lane[lane].u_close_gate) == `GATE_PINS(gate.g_lane[lane].u_close_gate) &&
        &data_gates_agree;
  end

  `undef ADDER_STATE
  `undef GATE_PINS

  assign part_related = {lane_related, tracking_related && &loop_control_related && &ctrl_line_related};
  assign state_related = &part_related;

  assign step_agrees =
      gold_valid == gate_valid && gold_ctrl == gate_ctrl && gold_closed == gate_closed && gold_sum == gate_sum &&
      &shared_gates_agree && &lane_gates_agree;

endmodule
