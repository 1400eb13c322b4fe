// Sum or difference of two products in two stages, the first holding registered 16 x 8 partial products.
module dot_product #(
  parameter int ROUND = 0                // round adds 2**(ROUND-1) ahead of a rounding shift
) (
  input  logic               clk,
  input  logic               enable,
  input  logic               subtract,   // a1 b1 - a2 b2
  input  logic               round,
  input  logic signed [15:0] a1,
  input  logic signed [15:0] b1,
  input  logic signed [15:0] a2,
  input  logic signed [15:0] b2,
  output logic signed [32:0] result
);

  localparam logic signed [32:0] BIAS = (ROUND > 0) ? (33'sd1 <<< (ROUND - 1)) : 33'sd0;

  // PARTIAL PRODUCTS
  // The low byte of b is unsigned and the high byte signed, so each full
  // product is high * 256 + low. A subtraction inverts the second product's
  // partial products here, and the sum then adds 257 to complete the
  // negation, so the sum needs no select.
  logic signed [23:0] first_low;
  logic signed [23:0] first_high;
  logic signed [23:0] second_low;
  logic signed [23:0] second_high;
  logic               subtract_held;
  logic               round_held;
  logic signed [23:0] second_mask;

  assign second_mask = {24{subtract}};

  always_ff @(posedge clk) begin
    if (enable) begin
      first_low <= a1 * $signed({1'b0, b1[7:0]});
      first_high <= a1 * $signed(b1[15:8]);
      second_low <= (a2 * $signed({1'b0, b2[7:0]})) ^ second_mask;
      second_high <= (a2 * $signed(b2[15:8])) ^ second_mask;
      subtract_held <= subtract;
      round_held <= round;
    end
  end

  // SUM
  logic signed [32:0] constant;

  assign constant = (subtract_held ? 33'sd257 : 33'sd0) + (round_held ? BIAS : 33'sd0);

  assign result = (33'(first_high) <<< 8) + 33'(first_low)
                + (33'(second_high) <<< 8) + 33'(second_low)
                + constant;

endmodule
