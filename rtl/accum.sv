// Open-row accumulator for every lane, with the delay line that keeps each chunk together.
// The tail s3 of every chunk is contribution j of the row that is open at its end (j = 0 when the
// chunk has a flag, else one more than the chunk before), and the loop adder adds it to partial
// a[j mod 4]. A chunk whose first flag closes a carried row reads the four partials four cycles
// later, when the row's last contribution has been written, then reduces ((a0 + a1) + (a2 + a3)) and
// adds the closing segment s_(f-1). The in-chunk sums s0 to s2 wait 16 cycles beside these adds, so
// the chunk leaves with its closed sum 16 cycles after it came in.
module accum
  import diaspore_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic [4:0]                        stall,
  input  logic                              in_valid,
  input  chunk_ctrl_t                       in_ctrl,
  input  logic [LANES-1:0][SLOTS-1:0][31:0] in_sum,
  output logic                              out_valid,
  output chunk_ctrl_t                       out_ctrl,
  output logic [LANES-1:0][31:0]            out_closed,
  output logic [LANES-1:0][SLOTS-2:0][31:0] out_sum
);

  localparam logic [31:0] NEG_ZERO = 32'h8000_0000;
  localparam int ADD_DEPTH = 4;
  localparam int LINE_DEPTH = 16;
  localparam int LINE_BANK = 4;
  localparam int CLOSE_STAGE = 11;

  // stall copies by bank
  logic stall_track;
  logic stall_loop;
  logic stall_line;
  logic stall_close;
  logic stall_tail;

  assign {stall_tail, stall_close, stall_line, stall_loop, stall_track} = stall;

  // partial tracking
  logic       track_clk;
  logic       has_flag;
  logic [1:0] index_now;
  logic       from_zero;
  logic [3:0] written_now;
  logic [2:0] contributions;
  logic [1:0] next_index;

  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (~stall_track),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  assign has_flag = |in_ctrl.flags;
  assign index_now = has_flag ? 2'd0 : next_index;
  assign from_zero = has_flag | (contributions < 3'd4);

  for (genvar slot = 0; slot < 4; slot++) begin : g_written
    assign written_now[slot] = (contributions > 3'(slot));
  end

  always_ff @(posedge track_clk) begin
    if (rst) begin
      contributions <= 3'd0;
      next_index <= 2'd0;
    end else if (in_valid) begin
      contributions <= has_flag ? 3'd1 : (contributions == 3'd4 ? 3'd4 : contributions + 3'd1);
      next_index <= index_now + 2'd1;
    end
  end

  // loop adder control, and the written mask for the reduce
  logic       loop_valid [ADD_DEPTH];
  logic [1:0] loop_index [ADD_DEPTH];
  logic [3:0] written_delay [ADD_DEPTH];

  always_ff @(posedge track_clk) begin
    loop_valid[0] <= ~rst & in_valid;
    loop_index[0] <= index_now;
    written_delay[0] <= written_now;
    for (int stage = 1; stage < ADD_DEPTH; stage++) begin
      loop_valid[stage] <= ~rst & loop_valid[stage - 1];
      loop_index[stage] <= loop_index[stage - 1];
      written_delay[stage] <= written_delay[stage - 1];
    end
  end

  // partials, one gate per index shared by the lanes
  logic [3:0] partial_clk;
  logic [3:0] partial_write;

  for (genvar index = 0; index < 4; index++) begin : g_partial_gate
    assign partial_write[index] = loop_valid[ADD_DEPTH - 1] & (loop_index[ADD_DEPTH - 1] == 2'(index));

    clock_gate u_partial_gate (
      .clk         (clk),
      .enable      (~stall_loop & partial_write[index]),
      .test_enable (scan_en),
      .gated_clk   (partial_clk[index])
    );
  end

  // delay line of the chunk control
  logic        line_clk [LINE_DEPTH / LINE_BANK];
  logic        valid_line [LINE_DEPTH];
  chunk_ctrl_t ctrl_line [LINE_DEPTH];

  for (genvar bank = 0; bank < LINE_DEPTH / LINE_BANK; bank++) begin : g_line_gate
    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (~stall_line),
      .test_enable (scan_en),
      .gated_clk   (line_clk[bank])
    );
  end

  for (genvar bank = 0; bank < LINE_DEPTH / LINE_BANK; bank++) begin : g_ctrl_bank
    logic        valid_q [LINE_BANK];
    chunk_ctrl_t ctrl_q [LINE_BANK];

    always_ff @(posedge line_clk[bank]) begin
      if (bank == 0) begin
        valid_q[0] <= ~rst & in_valid;
        ctrl_q[0] <= in_ctrl;
      end else begin
        valid_q[0] <= ~rst & valid_line[LINE_BANK * bank - 1];
        ctrl_q[0] <= ctrl_line[LINE_BANK * bank - 1];
      end
      for (int stage = 1; stage < LINE_BANK; stage++) begin
        valid_q[stage] <= ~rst & valid_q[stage - 1];
        ctrl_q[stage] <= ctrl_q[stage - 1];
      end
    end

    for (genvar stage = 0; stage < LINE_BANK; stage++) begin : g_stage
      assign valid_line[LINE_BANK * bank + stage] = valid_q[stage];
      assign ctrl_line[LINE_BANK * bank + stage] = ctrl_q[stage];
    end
  end

  assign out_valid = valid_line[LINE_DEPTH - 1];
  assign out_ctrl = ctrl_line[LINE_DEPTH - 1];

  // closing segment select
  logic [3:0] close_flags;
  logic [1:0] close_select;

  assign close_flags = ctrl_line[CLOSE_STAGE].flags;

  always_comb begin
    if (close_flags[0]) begin
      close_select = 2'd0;
    end else if (close_flags[1]) begin
      close_select = 2'd1;
    end else if (close_flags[2]) begin
      close_select = 2'd2;
    end else begin
      close_select = 2'd3;
    end
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        loop_clk;
    logic        reduce_clk;
    logic        close_clk;
    logic        data_clk [LINE_DEPTH / LINE_BANK];
    logic [31:0] partial [4];
    logic [31:0] loop_sum;
    logic [31:0] loop_operand;
    logic [31:0] pair_01;
    logic [31:0] pair_23;
    logic [31:0] reduced;
    logic [31:0] closing;
    logic [SLOTS-2:0][31:0] sum_line [LINE_DEPTH];

    clock_gate u_loop_gate (
      .clk         (clk),
      .enable      (~stall_loop),
      .test_enable (scan_en),
      .gated_clk   (loop_clk)
    );

    clock_gate u_reduce_gate (
      .clk         (clk),
      .enable      (~stall_line),
      .test_enable (scan_en),
      .gated_clk   (reduce_clk)
    );

    clock_gate u_close_gate (
      .clk         (clk),
      .enable      (~stall_close),
      .test_enable (scan_en),
      .gated_clk   (close_clk)
    );

    for (genvar bank = 0; bank < LINE_DEPTH / LINE_BANK; bank++) begin : g_data_gate
      clock_gate u_data_gate (
        .clk         (clk),
        .enable      (bank < LINE_DEPTH / LINE_BANK / 2 ? ~stall_close : ~stall_tail),
        .test_enable (scan_en),
        .gated_clk   (data_clk[bank])
      );
    end

    // loop add
    // A contribution four chunks after the last one to the same partial reads the adder output
    // directly, because the partial register is written only at the end of that cycle.
    always_comb begin
      if (from_zero) begin
        loop_operand = 32'd0;
      end else if (partial_write[index_now]) begin
        loop_operand = loop_sum;
      end else begin
        loop_operand = partial[index_now];
      end
    end

    fp_add u_loop_add (
      .clk (loop_clk),
      .a   (loop_operand),
      .b   (in_sum[lane][3]),
      .y   (loop_sum)
    );

    for (genvar index = 0; index < 4; index++) begin : g_partial
      logic [31:0] partial_q;

      always_ff @(posedge partial_clk[index]) begin
        partial_q <= loop_sum;
      end

      assign partial[index] = partial_q;
    end

    // reduce, partials the row never wrote taken as +0
    fp_add u_add_01 (
      .clk (reduce_clk),
      .a   (written_delay[ADD_DEPTH - 1][0] ? partial[0] : 32'd0),
      .b   (written_delay[ADD_DEPTH - 1][1] ? partial[1] : 32'd0),
      .y   (pair_01)
    );

    fp_add u_add_23 (
      .clk (reduce_clk),
      .a   (written_delay[ADD_DEPTH - 1][2] ? partial[2] : 32'd0),
      .b   (written_delay[ADD_DEPTH - 1][3] ? partial[3] : 32'd0),
      .y   (pair_23)
    );

    fp_add u_add_total (
      .clk (close_clk),
      .a   (pair_01),
      .b   (pair_23),
      .y   (reduced)
    );

    // close: a flag at slot 0 leaves the carried sum alone, which adding -0 does exactly
    always_comb begin
      case (close_select)
        2'd1: closing = sum_line[CLOSE_STAGE][0];
        2'd2: closing = sum_line[CLOSE_STAGE][1];
        2'd3: closing = sum_line[CLOSE_STAGE][2];
        default: closing = NEG_ZERO;
      endcase
    end

    fp_add u_close_add (
      .clk (close_clk),
      .a   (reduced),
      .b   (closing),
      .y   (out_closed[lane])
    );

    // in-chunk sums
    for (genvar bank = 0; bank < LINE_DEPTH / LINE_BANK; bank++) begin : g_sum_bank
      logic [SLOTS-2:0][31:0] sum_q [LINE_BANK];

      always_ff @(posedge data_clk[bank]) begin
        if (bank == 0) begin
          sum_q[0] <= in_sum[lane][SLOTS-2:0];
        end else begin
          sum_q[0] <= sum_line[LINE_BANK * bank - 1];
        end
        for (int stage = 1; stage < LINE_BANK; stage++) begin
          sum_q[stage] <= sum_q[stage - 1];
        end
      end

      for (genvar stage = 0; stage < LINE_BANK; stage++) begin : g_stage
        assign sum_line[LINE_BANK * bank + stage] = sum_q[stage];
      end
    end

    assign out_sum[lane] = sum_line[LINE_DEPTH - 1];
  end

endmodule
