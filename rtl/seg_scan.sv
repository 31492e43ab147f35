// Segmented Sklansky scan of one lane over the four products of a chunk.
// Level 1 forms s1 = p0 (+) p1 and t3 = p2 (+) p3, level 2 forms s2 = s1 (+) p2 and s3 = s1 (+) t3,
// and s0 = p0 is delayed to match. An operator a (+) b gives b when a flag lies in the slots that b
// covers, which we get by adding -0 instead of a, because b + (-0) = b for every adder output.
// Each level is one fp_add (4 cycles), so the sums leave 8 cycles after the products.
module seg_scan
  import diaspore_pkg::*;
#(
  parameter bit CONTROL = 1'b1  // carry valid and chunk control alongside (one lane does)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [1:0]             stall,
  input  logic                   in_valid,
  input  logic [SLOTS-1:0][31:0] in_product,
  input  chunk_ctrl_t            in_ctrl,
  output logic                   out_valid,
  output logic [SLOTS-1:0][31:0] out_sum,
  output chunk_ctrl_t            out_ctrl
);

  localparam logic [31:0] NEG_ZERO = 32'h8000_0000;
  localparam int DEPTH = 4;

  // clock gates, one set per level
  logic [1:0] adder_clk;
  logic [1:0] delay_clk;
  logic [1:0] control_clk;

  for (genvar level = 0; level < 2; level++) begin : g_gate
    clock_gate u_adder_gate (
      .clk         (clk),
      .enable      (~stall[level]),
      .test_enable (scan_en),
      .gated_clk   (adder_clk[level])
    );

    clock_gate u_delay_gate (
      .clk         (clk),
      .enable      (~stall[level]),
      .test_enable (scan_en),
      .gated_clk   (delay_clk[level])
    );

    if (CONTROL) begin : g_control
      clock_gate u_control_gate (
        .clk         (clk),
        .enable      (~stall[level]),
        .test_enable (scan_en),
        .gated_clk   (control_clk[level])
      );
    end else begin : g_no_control
      assign control_clk[level] = 1'b0;
    end
  end

  // control alongside the adders
  logic [3:0] flags_level2;

  if (CONTROL) begin : g_carry_control
    chunk_ctrl_t ctrl_delay [2 * DEPTH];
    logic        valid_delay [2 * DEPTH];

    for (genvar level = 0; level < 2; level++) begin : g_level
      chunk_ctrl_t ctrl_q [DEPTH];
      logic        valid_q [DEPTH];

      always_ff @(posedge control_clk[level]) begin
        if (level == 0) begin
          ctrl_q[0] <= in_ctrl;
          valid_q[0] <= ~rst & in_valid;
        end else begin
          ctrl_q[0] <= ctrl_delay[DEPTH - 1];
          valid_q[0] <= ~rst & valid_delay[DEPTH - 1];
        end
        for (int stage = 1; stage < DEPTH; stage++) begin
          ctrl_q[stage] <= ctrl_q[stage - 1];
          valid_q[stage] <= ~rst & valid_q[stage - 1];
        end
      end

      for (genvar stage = 0; stage < DEPTH; stage++) begin : g_stage
        assign ctrl_delay[DEPTH * level + stage] = ctrl_q[stage];
        assign valid_delay[DEPTH * level + stage] = valid_q[stage];
      end
    end

    assign flags_level2 = ctrl_delay[DEPTH - 1].flags;
    assign out_ctrl = ctrl_delay[2 * DEPTH - 1];
    assign out_valid = valid_delay[2 * DEPTH - 1];
  end else begin : g_flags_only
    logic [3:0] flags_delay [DEPTH];

    always_ff @(posedge delay_clk[0]) begin
      flags_delay[0] <= in_ctrl.flags;
      for (int stage = 1; stage < DEPTH; stage++) begin
        flags_delay[stage] <= flags_delay[stage - 1];
      end
    end

    assign flags_level2 = flags_delay[DEPTH - 1];
    assign out_ctrl = '0;
    assign out_valid = 1'b0;
  end

  // level 1
  logic [31:0] sum_01;
  logic [31:0] sum_23;

  fp_add u_add_01 (
    .clk (adder_clk[0]),
    .a   (in_ctrl.flags[1] ? NEG_ZERO : in_product[0]),
    .b   (in_product[1]),
    .y   (sum_01)
  );

  fp_add u_add_23 (
    .clk (adder_clk[0]),
    .a   (in_ctrl.flags[3] ? NEG_ZERO : in_product[2]),
    .b   (in_product[3]),
    .y   (sum_23)
  );

  // products waiting for level 2 and for the output
  logic [31:0] p0_first [DEPTH];
  logic [31:0] p0_second [DEPTH];
  logic [31:0] p2_delay [DEPTH];
  logic [31:0] s1_delay [DEPTH];

  always_ff @(posedge delay_clk[0]) begin
    p0_first[0] <= in_product[0];
    p2_delay[0] <= in_product[2];
    for (int stage = 1; stage < DEPTH; stage++) begin
      p0_first[stage] <= p0_first[stage - 1];
      p2_delay[stage] <= p2_delay[stage - 1];
    end
  end

  always_ff @(posedge delay_clk[1]) begin
    p0_second[0] <= p0_first[DEPTH - 1];
    s1_delay[0] <= sum_01;
    for (int stage = 1; stage < DEPTH; stage++) begin
      p0_second[stage] <= p0_second[stage - 1];
      s1_delay[stage] <= s1_delay[stage - 1];
    end
  end

  // level 2
  logic [31:0] sum_012;
  logic [31:0] sum_0123;

  fp_add u_add_012 (
    .clk (adder_clk[1]),
    .a   (flags_level2[2] ? NEG_ZERO : sum_01),
    .b   (p2_delay[DEPTH - 1]),
    .y   (sum_012)
  );

  fp_add u_add_0123 (
    .clk (adder_clk[1]),
    .a   ((flags_level2[2] | flags_level2[3]) ? NEG_ZERO : sum_01),
    .b   (sum_23),
    .y   (sum_0123)
  );

  assign out_sum[0] = p0_second[DEPTH - 1];
  assign out_sum[1] = s1_delay[DEPTH - 1];
  assign out_sum[2] = sum_012;
  assign out_sum[3] = sum_0123;

endmodule
