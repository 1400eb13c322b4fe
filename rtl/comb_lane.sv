// Combining lane: weight times RE on both ports, alignment, port sum and the LLRs, one byte each,
// saturated to -31 to 31 for the decoder's 6-bit input stage.
module comb_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] in_y0,
  input  logic [31:0] in_y1,
  input  logic [31:0] in_w0,
  input  logic [31:0] in_w1,
  input  logic [4:0]  in_align0,
  input  logic [4:0]  in_align1,
  input  logic [7:0]  in_shift,
  input  logic [3:0]  in_tag,
  output logic        out_valid,
  output logic [7:0]  out_re,
  output logic [7:0]  out_im,
  output logic [3:0]  out_tag
);

  localparam int STAGES = 8;

  // The rounding shift by sh, and the left shift for sh < 0, both come from
  // t = floor(zc 2**(1 - sh)) and LLR = sat((t + 1) >> 1, 31). Shifts beyond
  // -8 or 40 give the same LLRs as those limits.
  function automatic logic [5:0] shift_amount(input logic signed [7:0] shift);
    if (shift < -8'sd8) begin
      return 6'd0;
    end else if (shift > 8'sd40) begin
      return 6'd48;
    end
    return 6'(shift + 8'sd8);
  endfunction

  function automatic logic signed [9:0] scaled(input logic signed [33:0] sum, input logic [5:0] amount);
    logic signed [42:0] shifted;
    shifted = $signed({sum, 9'd0}) >>> amount;
    if (shifted > 43'sd511) begin
      return 10'sd511;
    end else if (shifted < -43'sd512) begin
      return -10'sd512;
    end
    return 10'(shifted);
  endfunction

  function automatic logic [7:0] llr(input logic signed [9:0] value);
    logic signed [10:0] rounded;
    rounded = (11'(value) + 11'sd1) >>> 1;
    if (rounded > 11'sd31) begin
      return 8'sd31;
    end else if (rounded < -11'sd31) begin
      return -8'sd31;
    end
    return 8'(rounded);
  endfunction

  // FLAGS AND SIDE FIELDS
  logic [STAGES-1:0]      valid;
  logic [STAGES-1:0][3:0] tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag <= {tag[STAGES-2:0], in_tag};
  end

  // INPUT REGISTERS
  // The lane's inputs come straight from registers in the drain, and the
  // lane registers them again before any arithmetic.
  logic [31:0] y0;
  logic [31:0] y1;
  logic [31:0] w0;
  logic [31:0] w1;
  logic [4:0]  align0;
  logic [4:0]  align1;

  always_ff @(posedge clk) begin
    y0 <= in_y0;
    y1 <= in_y1;
    w0 <= in_w0;
    w1 <= in_w1;
    align0 <= in_align0;
    align1 <= in_align1;
  end

  // The shift waits for the products.
  logic [5:0][5:0] amount_held;

  always_ff @(posedge clk) begin
    amount_held <= {amount_held[4:0], shift_amount(in_shift)};
  end

  // PRODUCTS AND PORT ALIGNMENT
  logic signed [32:0] aligned0_i;
  logic signed [32:0] aligned0_q;
  logic signed [32:0] aligned1_i;
  logic signed [32:0] aligned1_q;

  gauss_multiplier u_port0 (
    .clk       (clk),
    .shift     (align0),
    .a_i       (w0[31:16]),
    .a_q       (w0[15:0]),
    .b_i       (y0[31:16]),
    .b_q       (y0[15:0]),
    .product_i (aligned0_i),
    .product_q (aligned0_q)
  );

  gauss_multiplier u_port1 (
    .clk       (clk),
    .shift     (align1),
    .a_i       (w1[31:16]),
    .a_q       (w1[15:0]),
    .b_i       (y1[31:16]),
    .b_q       (y1[15:0]),
    .product_i (aligned1_i),
    .product_q (aligned1_q)
  );

  // PORT SUM
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= 34'(aligned0_i) + 34'(aligned1_i);
    sum_q <= 34'(aligned0_q) + 34'(aligned1_q);
  end

  // LLR SHIFT, ROUNDING AND SATURATION
  logic signed [9:0] scaled_i;
  logic signed [9:0] scaled_q;

  always_ff @(posedge clk) begin
    scaled_i <= scaled(sum_i, amount_held[5]);
    scaled_q <= scaled(sum_q, amount_held[5]);
  end

  always_ff @(posedge clk) begin
    out_re <= llr(scaled_i);
    out_im <= llr(scaled_q);
  end

  assign out_valid = valid[STAGES-1];
  assign out_tag = tag[STAGES-1];

endmodule
