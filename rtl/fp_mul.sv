// FP32 multiplier, round to nearest even, subnormals flushed to zero.
// Operands are taken on the first clock edge and the product is registered on the fourth, so y
// holds the product of the operands presented four edges earlier. Stage 1 reduces the 24 partial
// products to two rows with carry-save adders, stage 2 adds the rows, stage 3 normalizes and rounds,
// and stage 4 checks the exponent range and selects the special results.
module fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // unpack
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [22:0] frac_a;
  logic [22:0] frac_b;
  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign frac_a = a[22:0];
  assign frac_b = b[22:0];
  assign zero_a = (exp_a == 8'd0);
  assign zero_b = (exp_b == 8'd0);
  assign inf_a = (exp_a == 8'hFF) && (frac_a == 23'd0);
  assign inf_b = (exp_b == 8'hFF) && (frac_b == 23'd0);
  assign nan_a = (exp_a == 8'hFF) && (frac_a != 23'd0);
  assign nan_b = (exp_b == 8'hFF) && (frac_b != 23'd0);

  // stage 1: classes, exponent sum, carry-save partial products
  localparam int TREE_LEVELS = 7;

  function automatic int rows_at(input int level);
    int count;
    count = 24;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic [23:0] mant_a;
  logic [23:0] mant_b;
  logic [47:0] partial [24];
  logic [9:0]  exp_sum;

  assign mant_a = {1'b1, frac_a};
  assign mant_b = {1'b1, frac_b};
  assign exp_sum = {2'b00, exp_a} + {2'b00, exp_b};

  for (genvar row = 0; row < 24; row++) begin : g_partial
    assign partial[row] = {24'd0, mant_a & {24{mant_b[row]}}} << row;
  end

  for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_at(level);
    localparam int OUT_ROWS = rows_at(level + 1);
    logic [47:0] rows_in [IN_ROWS];
    logic [47:0] rows_out [OUT_ROWS];

    for (genvar row = 0; row < IN_ROWS; row++) begin : g_in
      if (level == 0) begin : g_first
        assign rows_in[row] = partial[row];
      end else begin : g_next
        assign rows_in[row] = g_level[level - 1].rows_out[row];
      end
    end

    for (genvar group = 0; group < IN_ROWS / 3; group++) begin : g_csa
      logic [47:0] first;
      logic [47:0] second;
      logic [47:0] third;
      logic [47:0] majority;
      assign first = rows_in[3 * group];
      assign second = rows_in[3 * group + 1];
      assign third = rows_in[3 * group + 2];
      assign majority = (first & second) | (first & third) | (second & third);
      assign rows_out[2 * group] = first ^ second ^ third;
      assign rows_out[2 * group + 1] = {majority[46:0], 1'b0};
    end

    for (genvar row = 0; row < IN_ROWS % 3; row++) begin : g_pass
      assign rows_out[2 * (IN_ROWS / 3) + row] = rows_in[3 * (IN_ROWS / 3) + row];
    end
  end

  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;
  logic [9:0]  s1_exp_sum;
  logic [47:0] s1_sum_row;
  logic [47:0] s1_carry_row;

  always_ff @(posedge clk) begin
    s1_sign <= sign_a ^ sign_b;
    s1_nan <= nan_a | nan_b | (inf_a & zero_b) | (zero_a & inf_b);
    s1_inf <= inf_a | inf_b;
    s1_zero <= zero_a | zero_b;
    s1_exp_sum <= exp_sum;
    s1_sum_row <= g_level[TREE_LEVELS - 1].rows_out[0];
    s1_carry_row <= g_level[TREE_LEVELS - 1].rows_out[1];
  end

  // stage 2: full product
  logic [47:0] product;

  assign product = s1_sum_row + s1_carry_row;

  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;
  logic [9:0]  s2_exp_sum;
  logic [47:0] s2_product;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= s1_zero;
    s2_exp_sum <= s1_exp_sum;
    s2_product <= product;
  end

  // stage 3: normalize and round
  // Both normalizations are rounded side by side and the leading product bit picks one at the end,
  // to keep the wide select off the incrementer input.
  logic [23:0] mant_high;
  logic [23:0] mant_low;
  logic        round_up_high;
  logic        round_up_low;
  logic [24:0] inc_high;
  logic [24:0] inc_low;
  logic [24:0] mant_rounded;

  assign mant_high = s2_product[47:24];
  assign mant_low = s2_product[46:23];
  assign round_up_high = s2_product[23] & ((|s2_product[22:0]) | mant_high[0]);
  assign round_up_low = s2_product[22] & ((|s2_product[21:0]) | mant_low[0]);
  assign inc_high = {1'b0, mant_high} + 25'd1;
  assign inc_low = {1'b0, mant_low} + 25'd1;

  always_comb begin
    if (s2_product[47]) begin
      mant_rounded = round_up_high ? inc_high : {1'b0, mant_high};
    end else begin
      mant_rounded = round_up_low ? inc_low : {1'b0, mant_low};
    end
  end

  logic        s3_sign;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_zero;
  logic [9:0]  s3_exp_sum;
  logic [1:0]  s3_exp_step;
  logic [22:0] s3_frac;

  always_ff @(posedge clk) begin
    s3_sign <= s2_sign;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_zero <= s2_zero;
    s3_exp_sum <= s2_exp_sum;
    s3_exp_step <= {1'b0, s2_product[47]} + {1'b0, mant_rounded[24]};
    s3_frac <= mant_rounded[22:0];
  end

  // stage 4: exponent range and special results
  // The biased exponent is exp_a + exp_b - 127 plus the normalize and rounding steps. It is kept
  // wide and signed so that underflow below 1 and overflow above 254 are both seen.
  logic signed [11:0] exp_result;
  logic               overflow;
  logic               underflow;
  logic [31:0]        result;

  assign exp_result = $signed({2'b00, s3_exp_sum}) - 12'sd127 + $signed({10'd0, s3_exp_step});
  assign overflow = (exp_result > 12'sd254);
  assign underflow = (exp_result < 12'sd1);

  always_comb begin
    if (s3_nan) begin
      result = CANONICAL_NAN;
    end else if (s3_inf || (overflow && !s3_zero)) begin
      result = {s3_sign, 8'hFF, 23'd0};
    end else if (s3_zero || underflow) begin
      result = {s3_sign, 31'd0};
    end else begin
      result = {s3_sign, exp_result[7:0], s3_frac};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
