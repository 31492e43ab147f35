// Result assembly and the result register at the port.
// Each flag of a chunk closes one row: the first flag closes the carried row (when one is carried in)
// with the accumulator's closed sum, and every later flag at slot i closes the row of slot i-1 with
// s_(i-1). The closed rows are packed from slot 0 up in slot order and then lane order. At two lanes a
// chunk with more than four results is sent as two beats, and split_hold_next asks the stall unit for
// the extra cycle while the chunk is still one stage before the register.
module result
  import diaspore_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              stall,
  input  logic                              in_valid,
  input  chunk_ctrl_t                       in_ctrl,
  input  logic [LANES-1:0][31:0]            in_closed,
  input  logic [LANES-1:0][SLOTS-2:0][31:0] in_sum,
  output logic [RES_BITS-1:0]               res_data,
  output logic                              res_valid,
  output logic                              split_hold_next,
  output logic                              pass_done,
  output logic [2:0]                        results_count
);

  // row numbers of the slots
  logic [ROW_BITS-1:0] slot_row [SLOTS];
  logic [8:0]          inc_01;
  logic [9:0]          inc_012;

  assign inc_01 = {1'b0, in_ctrl.inc[0]} + {1'b0, in_ctrl.inc[1]};
  assign inc_012 = {1'b0, inc_01} + {2'b00, in_ctrl.inc[2]};
  assign slot_row[0] = in_ctrl.row0;
  assign slot_row[1] = in_ctrl.row0 + ROW_BITS'(in_ctrl.inc[0]);
  assign slot_row[2] = in_ctrl.row0 + ROW_BITS'(inc_01);
  assign slot_row[3] = in_ctrl.row0 + ROW_BITS'(inc_012);

  // carried row number
  logic                gate_enable_carried;
  logic                carried_clk;
  logic [ROW_BITS-1:0] carried_row;

  assign gate_enable_carried = ~stall & in_valid;

  clock_gate u_carried_gate (
    .clk         (clk),
    .enable      (gate_enable_carried),
    .test_enable (scan_en),
    .gated_clk   (carried_clk)
  );

  always_ff @(posedge carried_clk) begin
    carried_row <= slot_row[3];
  end

  // closed rows by flag position
  logic [SLOTS-1:0]                first_flag;
  logic [SLOTS-1:0]                closes;
  logic [ROW_BITS-1:0]             close_row [SLOTS];
  logic [LANES-1:0][31:0]          close_sum [SLOTS];
  logic [1:0]                      position [SLOTS];
  logic [2:0]                      close_count;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_close
    if (slot == 0) begin : g_first
      assign first_flag[slot] = in_ctrl.flags[slot];
      assign close_row[slot] = carried_row;
      assign close_sum[slot] = in_closed;
      assign position[slot] = 2'd0;
    end else begin : g_later
      assign first_flag[slot] = in_ctrl.flags[slot] & ~(|in_ctrl.flags[slot-1:0]);
      assign close_row[slot] = first_flag[slot] ? carried_row : slot_row[slot - 1];
      assign position[slot] = position[slot - 1] + {1'b0, closes[slot - 1]};
      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign close_sum[slot][lane] = first_flag[slot] ? in_closed[lane] : in_sum[lane][slot - 1];
      end
    end
    assign closes[slot] = in_valid & in_ctrl.flags[slot] & (~first_flag[slot] | in_ctrl.carry_open);
  end

  assign close_count = 3'(closes[0]) + 3'(closes[1]) + 3'(closes[2]) + 3'(closes[3]);

  // pack into result order
  logic [SLOTS-1:0]       packed_valid;
  logic [ROW_BITS-1:0]    packed_row [SLOTS];
  logic [LANES-1:0][31:0] packed_sum [SLOTS];

  always_comb begin
    for (int entry = 0; entry < SLOTS; entry++) begin
      packed_valid[entry] = 1'b0;
      packed_row[entry] = '0;
      packed_sum[entry] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (closes[slot] && position[slot] == 2'(entry)) begin
          packed_valid[entry] = 1'b1;
          packed_row[entry] = packed_row[entry] | close_row[slot];
          packed_sum[entry] = packed_sum[entry] | close_sum[slot];
        end
      end
    end
  end

  // result register
  logic                   result_clk;
  logic                   chunk_valid_q;
  logic                   pass_end_q;
  logic [SLOTS-1:0]       valid_q;
  logic [2:0]             count_q;
  logic [ROW_BITS-1:0]    row_q [SLOTS];
  logic [LANES-1:0][31:0] sum_q [SLOTS];

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    chunk_valid_q <= ~rst & in_valid;
    pass_end_q <= in_ctrl.pass_end;
    valid_q <= rst ? '0 : packed_valid;
    count_q <= close_count;
    for (int entry = 0; entry < SLOTS; entry++) begin
      row_q[entry] <= packed_row[entry];
      sum_q[entry] <= packed_sum[entry];
    end
  end

  assign pass_done = chunk_valid_q & pass_end_q & ~stall & ~rst;

  // port beats
  if (LANES == 1) begin : g_one_lane
    assign split_hold_next = 1'b0;
    assign res_valid = valid_q[0] & ~stall & ~rst;
    assign results_count = res_valid ? count_q : 3'd0;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign res_data[60*slot +: 60] = {1'b0, valid_q[slot], row_q[slot], 2'b00, sum_q[slot][0]};
    end
  end else begin : g_two_lanes
    // The split-hold cycle is a stalled cycle in which the first beat still leaves. The second beat
    // follows in the next unstalled cycle, and only then does the register take the next chunk.
    logic split;
    logic hold_q;
    logic second_q;
    logic beat_valid;

    assign split = close_count[2] | (close_count[1] & close_count[0]);
    assign split_hold_next = in_valid & split & ~stall & ~rst;
    assign beat_valid = second_q ? valid_q[2] : valid_q[0];
    assign res_valid = beat_valid & (~stall | hold_q) & ~rst;

    always_ff @(posedge clk) begin
      hold_q <= split_hold_next;
      if (rst) begin
        second_q <= 1'b0;
      end else if (hold_q) begin
        second_q <= 1'b1;
      end else if (!stall) begin
        second_q <= 1'b0;
      end
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      localparam int PAIR = slot / 2;
      localparam int LANE = slot % 2;
      logic                valid_slot;
      logic [ROW_BITS-1:0] row_slot;
      logic [31:0]         sum_slot;

      assign valid_slot = second_q ? valid_q[PAIR + 2] : valid_q[PAIR];
      assign row_slot = second_q ? row_q[PAIR + 2] : row_q[PAIR];
      assign sum_slot = second_q ? sum_q[PAIR + 2][LANE] : sum_q[PAIR][LANE];
      assign res_data[60*slot +: 60] = {1'b0, valid_slot, row_slot, valid_slot ? 2'(LANE) : 2'b00, sum_slot};
    end

    logic [1:0] pair_valid;

    assign pair_valid = second_q ? valid_q[3:2] : valid_q[1:0];
    assign results_count = res_valid ? {pair_valid[1], pair_valid[0] & ~pair_valid[1], 1'b0} : 3'd0;
  end

endmodule
