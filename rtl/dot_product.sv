// Sum or difference of two products, shifted right, in three registered stages.
module dot_product (
  input  logic               clk,
  input  logic               enable,
  input  logic               subtract,   // a1 b1 - a2 b2
  input  logic signed [32:0] bias,       // added ahead of the shift
  input  logic [4:0]         shift,      // arithmetic right shift of the result
  input  logic signed [15:0] a1,
  input  logic signed [15:0] b1,
  input  logic signed [15:0] a2,
  input  logic signed [15:0] b2,
  output logic signed [32:0] result
);

  // PARTIAL PRODUCTS
  // The low byte of b is unsigned and the high byte signed, so each full
  // product is high * 256 + low. A subtraction inverts the second product's
  // partial products here, and its pair sum then adds 257 to complete the
  // negation, so no sum needs a select.
  logic signed [23:0] first_low;
  logic signed [23:0] first_high;
  logic signed [23:0] second_low;
  logic signed [23:0] second_high;
  logic               subtract_held;
  logic signed [32:0] bias_held;
  logic [4:0]         shift_held;
  logic signed [23:0] second_mask;

  assign second_mask = {24{subtract}};

  always_ff @(posedge clk) begin
    if (enable) begin
      first_low <= a1 * $signed({1'b0, b1[7:0]});
      first_high <= a1 * $signed(b1[15:8]);
      second_low <= (a2 * $signed({1'b0, b2[7:0]})) ^ second_mask;
      second_high <= (a2 * $signed(b2[15:8])) ^ second_mask;
      subtract_held <= subtract;
      bias_held <= bias;
      shift_held <= shift;
    end
  end

  // PAIR SUMS
  logic signed [32:0] first_sum;
  logic signed [32:0] second_sum;
  logic signed [32:0] second_constant;
  logic [4:0]         shift_pair;

  assign second_constant = subtract_held ? 33'sd257 : 33'sd0;

  always_ff @(posedge clk) begin
    if (enable) begin
      first_sum <= (33'(first_high) <<< 8) + 33'(first_low) + bias_held;
      second_sum <= (33'(second_high) <<< 8) + 33'(second_low) + second_constant;
      shift_pair <= shift_held;
    end
  end

  // RESULT
  logic signed [32:0] total;

  assign total = first_sum + second_sum;

  always_ff @(posedge clk) begin
    if (enable) begin
      result <= total >>> shift_pair;
    end
  end

endmodule
