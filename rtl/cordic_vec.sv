// Residual angle by normalization and 14 CORDIC vectoring iterations, one or two a stage.
module cordic_vec (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [1:0]  in_index,
  input  logic [42:0] in_i,
  input  logic [42:0] in_q,
  output logic        out_valid,
  output logic [1:0]  out_index,
  output logic        out_zero,          // the residual was zero and has no angle
  output logic [15:0] out_phi
);

  localparam int STAGES = 12;
  localparam int SINGLES = 4;            // iterations 0 to 3 take a stage each

  // Arctangents of 2**-i in 2**-16 turn.
  localparam logic [13:0][15:0] ATAN = {
    16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81,
    16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  typedef struct packed {
    logic signed [16:0] x;
    logic signed [16:0] y;
    logic [15:0]        z;
  } vector_t;

  function automatic vector_t vector_step(input vector_t value, input int i);
    vector_t result;
    if (!value.y[16]) begin
      result.x = value.x + (value.y >>> i);
      result.y = value.y - (value.x >>> i);
      result.z = value.z + ATAN[i];
    end else begin
      result.x = value.x - (value.y >>> i);
      result.y = value.y + (value.x >>> i);
      result.z = value.z - ATAN[i];
    end
    return result;
  endfunction

  function automatic logic [4:0] bit_length(input logic [28:0] value);
    logic [31:0] padded;
    logic [15:0] half;
    logic [7:0]  quarter;
    logic [3:0]  eighth;
    logic [1:0]  pair;
    logic [4:0]  position;
    padded = {3'd0, value};
    position[4] = |padded[31:16];
    half = position[4] ? padded[31:16] : padded[15:0];
    position[3] = |half[15:8];
    quarter = position[3] ? half[15:8] : half[7:0];
    position[2] = |quarter[7:4];
    eighth = position[2] ? quarter[7:4] : quarter[3:0];
    position[1] = |eighth[3:2];
    pair = position[1] ? eighth[3:2] : eighth[1:0];
    position[0] = pair[1];
    return (value == 29'd0) ? 5'd0 : position + 5'd1;
  endfunction

  // CLOCK GATE
  logic [STAGES-1:0] valid;
  logic              gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | (|valid[STAGES-2:0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  logic [STAGES-1:0][1:0] index;
  logic [STAGES-1:0]      zero;

  always_ff @(posedge gated_clk) begin
    index <= {index[STAGES-2:0], in_index};
    zero <= {zero[STAGES-2:0], (in_i == 43'd0) && (in_q == 43'd0)};
  end

  // MAGNITUDE
  // Only bits 14 and up of max(|RI|, |RQ|) set the shift, and the bit length
  // of the OR of both magnitudes is that of the larger one.
  logic signed [42:0] raw_i;
  logic signed [42:0] raw_q;
  logic [42:0]        magnitude_i;
  logic [42:0]        magnitude_q;
  logic [28:0]        magnitude_high;

  assign magnitude_i = in_i[42] ? 43'(-in_i) : in_i;
  assign magnitude_q = in_q[42] ? 43'(-in_q) : in_q;

  always_ff @(posedge gated_clk) begin
    raw_i <= in_i;
    raw_q <= in_q;
    magnitude_high <= magnitude_i[42:14] | magnitude_q[42:14];
  end

  // NORMALIZATION
  logic signed [42:0] held_i;
  logic signed [42:0] held_q;
  logic [4:0]         shift;

  always_ff @(posedge gated_clk) begin
    held_i <= raw_i;
    held_q <= raw_q;
    shift <= bit_length(magnitude_high);
  end

  // A negative x turns the vector by half a turn. The negation -(R >> s) is
  // taken as ~R >> s here, and the missing +1 of both x and y is added in the
  // first iteration.
  logic signed [42:0] normal_i;
  logic signed [42:0] normal_q;
  logic signed [16:0] folded_x;
  logic signed [16:0] folded_y;
  logic               negative;

  assign normal_i = held_i >>> shift;
  assign normal_q = held_q >>> shift;

  always_ff @(posedge gated_clk) begin
    negative <= held_i[42];
    folded_x <= normal_i[16:0] ^ {17{held_i[42]}};
    folded_y <= normal_q[16:0] ^ {17{held_i[42]}};
  end

  // FIRST ITERATION
  // With x' = X + c and y' = Y + c, iteration 0 needs X + Y + 2c, X - Y and
  // Y - X.
  logic               ahead;             // y' >= 0
  logic signed [16:0] folded_sum;
  logic signed [16:0] x_minus_y;
  logic signed [16:0] y_minus_x;
  vector_t            vector [STAGES-3];

  assign ahead = !folded_y[16] || (negative && (&folded_y));
  assign folded_sum = folded_x + folded_y + {15'd0, negative, 1'b0};
  assign x_minus_y = folded_x - folded_y;
  assign y_minus_x = folded_y - folded_x;

  always_ff @(posedge gated_clk) begin
    vector[0].x <= ahead ? folded_sum : x_minus_y;
    vector[0].y <= ahead ? y_minus_x : folded_sum;
    vector[0].z <= (negative ? 16'd32768 : 16'd0) + (ahead ? ATAN[0] : -ATAN[0]);
  end

  // REMAINING ITERATIONS
  // The wide early iterations take a stage each, and the later ones, whose
  // shifted operands are short, two a stage.
  for (genvar stage = 1; stage < SINGLES; stage++) begin : g_single
    always_ff @(posedge gated_clk) begin
      vector[stage] <= vector_step(vector[stage-1], stage);
    end
  end

  for (genvar stage = SINGLES; stage < STAGES - 3; stage++) begin : g_pair
    localparam int FIRST = 2 * stage - SINGLES;

    always_ff @(posedge gated_clk) begin
      vector[stage] <= vector_step(vector_step(vector[stage-1], FIRST), FIRST + 1);
    end
  end

  assign out_valid = valid[STAGES-1];
  assign out_index = index[STAGES-1];
  assign out_zero = zero[STAGES-1];
  assign out_phi = vector[STAGES-4].z;

endmodule
