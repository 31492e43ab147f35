// FP32 adder, round to nearest even, subnormals flushed to zero.
// Operands are taken on the first clock edge and the sum is registered on the fourth. Stage 1 orders
// the operands by magnitude, stage 2 aligns the smaller one with guard, round and sticky bits,
// stage 3 adds and counts leading zeros, and stage 4 normalizes, rounds and checks the exponent range.
module fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // unpack
  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;

  assign zero_a = (a[30:23] == 8'd0);
  assign zero_b = (b[30:23] == 8'd0);
  assign inf_a = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
  assign inf_b = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
  assign nan_a = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign nan_b = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
  assign magnitude_a = zero_a ? 31'd0 : a[30:0];
  assign magnitude_b = zero_b ? 31'd0 : b[30:0];

  // stage 1: order by magnitude
  logic        swap;
  logic [30:0] magnitude_big;
  logic [30:0] magnitude_small;
  logic [7:0]  exp_diff_ab;
  logic [7:0]  exp_diff_ba;

  assign swap = (magnitude_b > magnitude_a);
  assign magnitude_big = swap ? magnitude_b : magnitude_a;
  assign magnitude_small = swap ? magnitude_a : magnitude_b;
  assign exp_diff_ab = magnitude_a[30:23] - magnitude_b[30:23];
  assign exp_diff_ba = magnitude_b[30:23] - magnitude_a[30:23];

  logic        s1_sign;
  logic        s1_subtract;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic [7:0]  s1_exp;
  logic [7:0]  s1_exp_diff;
  logic [23:0] s1_mant_big;
  logic [23:0] s1_mant_small;

  always_ff @(posedge clk) begin
    s1_sign <= swap ? b[31] : a[31];
    s1_subtract <= a[31] ^ b[31];
    s1_nan <= nan_a | nan_b | (inf_a & inf_b & (a[31] ^ b[31]));
    s1_inf <= inf_a | inf_b;
    s1_inf_sign <= inf_a ? a[31] : b[31];
    s1_exp <= magnitude_big[30:23];
    s1_exp_diff <= swap ? exp_diff_ba : exp_diff_ab;
    s1_mant_big <= {magnitude_big[30:23] != 8'd0, magnitude_big[22:0]};
    s1_mant_small <= {magnitude_small[30:23] != 8'd0, magnitude_small[22:0]};
  end

  // stage 2: align the smaller operand
  // The shifted operand keeps two bits below the guard position, and everything shifted further is
  // folded into the sticky bit. Distances of 27 and more leave only the sticky bit.
  logic [49:0] small_wide;
  logic [49:0] small_shifted;
  logic [26:0] small_aligned;

  assign small_wide = {s1_mant_small, 26'd0};
  assign small_shifted = (s1_exp_diff > 8'd26) ? {49'd0, |s1_mant_small} : small_wide >> s1_exp_diff;
  assign small_aligned = {small_shifted[49:24], (|small_shifted[23:0])};

  logic        s2_sign;
  logic        s2_subtract;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic [7:0]  s2_exp;
  logic [23:0] s2_mant_big;
  logic [26:0] s2_mant_small;

  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_subtract <= s1_subtract;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_exp <= s1_exp;
    s2_mant_big <= s1_mant_big;
    s2_mant_small <= small_aligned;
  end

  // stage 3: add and count leading zeros
  logic [27:0] big_extended;
  logic [27:0] small_extended;
  logic [27:0] sum;
  logic [4:0]  leading_zeros;

  assign big_extended = {1'b0, s2_mant_big, 3'b000};
  assign small_extended = {1'b0, s2_mant_small};
  assign sum = s2_subtract ? big_extended - small_extended : big_extended + small_extended;

  always_comb begin
    leading_zeros = 5'd27;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      if (sum[bit_index]) begin
        leading_zeros = 5'(26 - bit_index);
      end
    end
  end

  logic        s3_sign;
  logic        s3_subtract;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;
  logic [7:0]  s3_exp;
  logic [27:0] s3_sum;
  logic [4:0]  s3_leading_zeros;

  always_ff @(posedge clk) begin
    s3_sign <= s2_sign;
    s3_subtract <= s2_subtract;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
    s3_exp <= s2_exp;
    s3_sum <= sum;
    s3_leading_zeros <= leading_zeros;
  end

  // stage 4: normalize, round, range check
  logic [26:0]        normalized;
  logic [23:0]        mant;
  logic               round_up;
  logic [24:0]        mant_rounded;
  logic signed [9:0]  exp_normalized;
  logic signed [9:0]  exp_result;
  logic               sum_zero;
  logic [31:0]        result;

  assign sum_zero = (s3_sum == 28'd0);

  always_comb begin
    if (s3_sum[27]) begin
      normalized = {s3_sum[27:2], s3_sum[1] | s3_sum[0]};
      exp_normalized = $signed({2'b00, s3_exp}) + 10'sd1;
    end else begin
      normalized = s3_sum[26:0] << s3_leading_zeros;
      exp_normalized = $signed({2'b00, s3_exp}) - $signed({5'd0, s3_leading_zeros});
    end
  end

  assign mant = normalized[26:3];
  assign round_up = normalized[2] & ((|normalized[1:0]) | mant[0]);
  assign mant_rounded = {1'b0, mant} + {24'd0, round_up};
  assign exp_result = exp_normalized + $signed({9'd0, mant_rounded[24]});

  // An exact zero is +0 unless both operands were -0, which only an addition of like signs gives.
  always_comb begin
    if (s3_nan) begin
      result = CANONICAL_NAN;
    end else if (s3_inf) begin
      result = {s3_inf_sign, 8'hFF, 23'd0};
    end else if (sum_zero) begin
      result = {s3_sign & ~s3_subtract, 31'd0};
    end else if (exp_result > 10'sd254) begin
      result = {s3_sign, 8'hFF, 23'd0};
    end else if (exp_result < 10'sd1) begin
      result = {s3_sign, 31'd0};
    end else begin
      result = {s3_sign, exp_result[7:0], mant_rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
