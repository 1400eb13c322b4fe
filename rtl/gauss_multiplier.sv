// Complex multiplier with three real products (Gauss) and an output shift, in four stages.
module gauss_multiplier (
  input  logic               clk,
  input  logic [4:0]         shift,      // arithmetic right shift of both parts
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  output logic signed [32:0] product_i,
  output logic signed [32:0] product_q
);

  // a b = (k1 - k3, k1 + k2) with k1 = bi (ai + aq), k2 = ai (bq - bi) and
  // k3 = aq (bi + bq).

  // PRE-ADDITION
  logic signed [15:0] held_a_i;
  logic signed [15:0] held_a_q;
  logic signed [15:0] held_b_i;
  logic signed [16:0] a_sum;
  logic signed [16:0] b_difference;
  logic signed [16:0] b_sum;
  logic [4:0]         shift_added;

  always_ff @(posedge clk) begin
    held_a_i <= a_i;
    held_a_q <= a_q;
    held_b_i <= b_i;
    a_sum <= 17'(a_i) + 17'(a_q);
    b_difference <= 17'(b_q) - 17'(b_i);
    b_sum <= 17'(b_i) + 17'(b_q);
    shift_added <= shift;
  end

  // PARTIAL PRODUCTS
  // Each 17-bit factor splits into an unsigned low byte and a signed high
  // part, so each product is high * 256 + low.
  logic signed [23:0] k1_low;
  logic signed [24:0] k1_high;
  logic signed [23:0] k2_low;
  logic signed [24:0] k2_high;
  logic signed [23:0] k3_low;
  logic signed [24:0] k3_high;
  logic [4:0]         shift_partial;

  always_ff @(posedge clk) begin
    k1_low <= held_b_i * $signed({1'b0, a_sum[7:0]});
    k1_high <= held_b_i * $signed(a_sum[16:8]);
    k2_low <= held_a_i * $signed({1'b0, b_difference[7:0]});
    k2_high <= held_a_i * $signed(b_difference[16:8]);
    k3_low <= held_a_q * $signed({1'b0, b_sum[7:0]});
    k3_high <= held_a_q * $signed(b_sum[16:8]);
    shift_partial <= shift_added;
  end

  // PRODUCTS
  logic signed [32:0] k1;
  logic signed [32:0] k2;
  logic signed [32:0] k3;
  logic [4:0]         shift_product;

  always_ff @(posedge clk) begin
    k1 <= (33'(k1_high) <<< 8) + 33'(k1_low);
    k2 <= (33'(k2_high) <<< 8) + 33'(k2_low);
    k3 <= (33'(k3_high) <<< 8) + 33'(k3_low);
    shift_product <= shift_partial;
  end

  // SUMS AND SHIFT
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;

  assign sum_i = k1 - k3;
  assign sum_q = k1 + k2;

  always_ff @(posedge clk) begin
    product_i <= sum_i >>> shift_product;
    product_q <= sum_q >>> shift_product;
  end

endmodule
