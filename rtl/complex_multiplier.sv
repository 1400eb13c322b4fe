// Complex multiplier in two stages, built from two dot products.
module complex_multiplier #(
  parameter int ROUND = 0                // round adds 2**(ROUND-1) ahead of a rounding shift
) (
  input  logic               clk,
  input  logic               enable,
  input  logic               conjugate,  // a times conj(b)
  input  logic               round,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  output logic signed [32:0] product_i,
  output logic signed [32:0] product_q
);

  // a b = (ai bi - aq bq, aq bi + ai bq) and a conj(b) = (ai bi + aq bq, aq bi - ai bq).
  dot_product #(
    .ROUND (ROUND)
  ) u_real (
    .clk      (clk),
    .enable   (enable),
    .subtract (!conjugate),
    .round    (round),
    .a1       (a_i),
    .b1       (b_i),
    .a2       (a_q),
    .b2       (b_q),
    .result   (product_i)
  );

  dot_product #(
    .ROUND (ROUND)
  ) u_imaginary (
    .clk      (clk),
    .enable   (enable),
    .subtract (conjugate),
    .round    (round),
    .a1       (a_q),
    .b1       (b_i),
    .a2       (a_i),
    .b2       (b_q),
    .result   (product_q)
  );

endmodule
