// Result assembly and the result register at the port.
// Each flag of a chunk closes one row: the first flag closes the carried row (when one is carried in)
// with the accumulator's closed sum, and every later flag at slot i closes the row of slot i-1 with
// s_(i-1). The closed rows are packed from slot 0 up, and the result register holds exactly the beat
// on the port, so res_data comes straight from flops. At two lanes a chunk that closes three or four
// rows loads its first two into the result register and the rest into a second-beat register, and
// split_hold_next holds the pipeline until the first beat has gone.
module result
  import diaspore_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              stall,
  input  logic                              res_ready_q,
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

  // closed rows by flag position
  logic [ROW_BITS-1:0]    carried_row;
  logic [SLOTS-1:0]       first_flag;
  logic [SLOTS-1:0]       closes;
  logic [ROW_BITS-1:0]    close_row [SLOTS];
  logic [LANES-1:0][31:0] close_sum [SLOTS];
  logic [1:0]             position [SLOTS];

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

  // beats
  // A slot is kept as {valid, row, sum}. At two lanes a row takes two slots, so the first beat
  // carries rows 0 and 1 of the chunk and the second beat rows 2 and 3.
  localparam int SLOT_BITS = 1 + ROW_BITS + 32;

  logic [SLOTS-1:0][SLOT_BITS-1:0] first_beat;
  logic [SLOTS-1:0][SLOT_BITS-1:0] second_q;
  logic                            second_done_q;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_first_beat
    assign first_beat[slot] = {packed_valid[slot / LANES], packed_row[slot / LANES],
                               packed_sum[slot / LANES][slot % LANES]};
  end

  // carried row and second beat
  logic chunk_clk;

  clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (~stall & in_valid),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    carried_row <= slot_row[3];
  end

  // split hold
  // A split chunk is seen one stage ahead, so the stall unit can register the hold for the cycle in
  // which the first beat sits in the result register. The hold repeats while res_ready_q is low,
  // because that beat may only leave after a cycle with res_ready high.
  logic split;
  logic hold_q;
  logic move_up;

  if (LANES == 1) begin : g_one_lane
    assign split = 1'b0;
    assign hold_q = 1'b0;
    assign split_hold_next = 1'b0;
    assign second_q = '0;
    assign second_done_q = 1'b0;
  end else begin : g_two_lanes
    logic [2:0] close_count;

    assign close_count = 3'(closes[0]) + 3'(closes[1]) + 3'(closes[2]) + 3'(closes[3]);
    assign split = close_count > 3'd2;
    assign split_hold_next = ~rst & ((in_valid & split & ~stall) | (hold_q & ~res_ready_q));

    always_ff @(posedge clk) begin
      hold_q <= split_hold_next;
    end

    always_ff @(posedge chunk_clk) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        second_q[slot] <= {packed_valid[slot / 2 + 2], packed_row[slot / 2 + 2], packed_sum[slot / 2 + 2][slot % 2]};
      end
      second_done_q <= in_ctrl.pass_end;
    end
  end

  assign move_up = hold_q & res_ready_q;

  // result register
  // It also loads in a held cycle in which the first beat of a split chunk leaves, and then takes
  // the second beat. The stages in front of it stay held in that cycle.
  logic                            beat_clk;
  logic [SLOTS-1:0][SLOT_BITS-1:0] beat_q;
  logic                            beat_valid_q;
  logic                            done_q;
  logic [SLOTS-1:0]                slot_valid;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (~stall | move_up),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (hold_q) begin
      beat_q <= second_q;
      beat_valid_q <= ~rst;
      done_q <= ~rst & second_done_q;
    end else begin
      beat_q <= first_beat;
      beat_valid_q <= ~rst & packed_valid[0];
      done_q <= ~rst & in_valid & in_ctrl.pass_end & ~split;
    end
  end

  // port
  // The lane field of an odd slot at two lanes is its valid bit, and every other lane bit is zero.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_port
    localparam bit ODD_LANE = (slot % LANES) == 1;

    assign slot_valid[slot] = beat_q[slot][SLOT_BITS-1];
    assign res_data[60*slot +: 60] = {1'b0, beat_q[slot][SLOT_BITS-1 -: 1 + ROW_BITS],
                                      1'b0, ODD_LANE ? slot_valid[slot] : 1'b0, beat_q[slot][31:0]};
  end

  assign res_valid = ~rst & ((beat_valid_q & ~stall) | move_up);
  assign pass_done = done_q & ~stall & ~rst;

  assign results_count = res_valid ? 3'(slot_valid[0]) + 3'(slot_valid[1]) + 3'(slot_valid[2]) + 3'(slot_valid[3])
                                   : 3'd0;

endmodule
