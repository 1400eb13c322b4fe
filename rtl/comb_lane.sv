// Combining lane: weight times RE on both ports, alignment, port sum and the 8-bit LLRs.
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

  localparam int STAGES = 7;

  // The rounding shift by sh, and the left shift for sh < 0, both come from
  // t = floor(zc 2**(1 - sh)) and LLR = sat((t + 1) >> 1, 8). Shifts beyond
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
    if (rounded > 11'sd127) begin
      return 8'sd127;
    end else if (rounded < -11'sd127) begin
      return -8'sd127;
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

  // The alignments and the shift wait for the products.
  logic [2:0][4:0] align0_held;
  logic [2:0][4:0] align1_held;
  logic [4:0]      align0;
  logic [4:0]      align1;
  logic [4:0][5:0] amount_held;

  always_ff @(posedge clk) begin
    align0_held <= {align0_held[1:0], in_align0};
    align1_held <= {align1_held[1:0], in_align1};
    amount_held <= {amount_held[3:0], shift_amount(in_shift)};
  end

  assign align0 = align0_held[2];
  assign align1 = align1_held[2];

  // PRODUCTS
  logic signed [32:0] product0_i;
  logic signed [32:0] product0_q;
  logic signed [32:0] product1_i;
  logic signed [32:0] product1_q;

  gauss_multiplier u_port0 (
    .clk       (clk),
    .a_i       (in_w0[31:16]),
    .a_q       (in_w0[15:0]),
    .b_i       (in_y0[31:16]),
    .b_q       (in_y0[15:0]),
    .product_i (product0_i),
    .product_q (product0_q)
  );

  gauss_multiplier u_port1 (
    .clk       (clk),
    .a_i       (in_w1[31:16]),
    .a_q       (in_w1[15:0]),
    .b_i       (in_y1[31:16]),
    .b_q       (in_y1[15:0]),
    .product_i (product1_i),
    .product_q (product1_q)
  );

  logic signed [32:0] u0_i;
  logic signed [32:0] u0_q;
  logic signed [32:0] u1_i;
  logic signed [32:0] u1_q;

  always_ff @(posedge clk) begin
    u0_i <= product0_i;
    u0_q <= product0_q;
    u1_i <= product1_i;
    u1_q <= product1_q;
  end

  // PORT ALIGNMENT AND SUM
  logic signed [32:0] aligned0_i;
  logic signed [32:0] aligned0_q;
  logic signed [32:0] aligned1_i;
  logic signed [32:0] aligned1_q;
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;

  always_ff @(posedge clk) begin
    aligned0_i <= u0_i >>> align0;
    aligned0_q <= u0_q >>> align0;
    aligned1_i <= u1_i >>> align1;
    aligned1_q <= u1_q >>> align1;
  end

  always_ff @(posedge clk) begin
    sum_i <= 34'(aligned0_i) + 34'(aligned1_i);
    sum_q <= 34'(aligned0_q) + 34'(aligned1_q);
  end

  // LLR SHIFT, ROUNDING AND SATURATION
  logic signed [9:0] scaled_i;
  logic signed [9:0] scaled_q;

  always_ff @(posedge clk) begin
    scaled_i <= scaled(sum_i, amount_held[4]);
    scaled_q <= scaled(sum_q, amount_held[4]);
  end

  always_ff @(posedge clk) begin
    out_re <= llr(scaled_i);
    out_im <= llr(scaled_q);
  end

  assign out_valid = valid[STAGES-1];
  assign out_tag = tag[STAGES-1];

endmodule
