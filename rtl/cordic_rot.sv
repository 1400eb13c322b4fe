// Phasor exp(-j theta) by 14 CORDIC rotation iterations on a quadrant-folded angle.
module cordic_rot (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [1:0]  in_index,
  input  logic [15:0] in_theta,
  output logic        out_valid,
  output logic [1:0]  out_index,
  output logic [15:0] out_cos,
  output logic [15:0] out_sin
);

  localparam int STAGES = 8;

  // Arctangents of 2**-i in 2**-16 turn.
  localparam logic [13:0][15:0] ATAN = {
    16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81,
    16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
  };

  typedef struct packed {
    logic signed [15:0] x;
    logic signed [15:0] y;
  } vector_t;

  // One iteration in a given direction, where down (z >= 0) turns by -A[i].
  function automatic vector_t rotate_step(input vector_t value, input int i, input logic down);
    vector_t result;
    if (down) begin
      result.x = value.x - (value.y >>> i);
      result.y = value.y + (value.x >>> i);
    end else begin
      result.x = value.x + (value.y >>> i);
      result.y = value.y - (value.x >>> i);
    end
    return result;
  endfunction

  // Change of the angle over iterations i to i + count - 1 in the directions
  // given, first iteration in the highest bit.
  function automatic logic signed [15:0] angle_change(input int i, input int count, input logic [2:0] downs);
    logic signed [15:0] change;
    change = 16'sd0;
    for (int k = 0; k < count; k++) begin
      if (downs[count-1-k]) begin
        change = change - $signed(ATAN[i+k]);
      end else begin
        change = change + $signed(ATAN[i+k]);
      end
    end
    return change;
  endfunction

  // Iterations 2 to 5 start from one of two constant vectors and take their
  // directions from the angle alone, so their result is one of 32 constants.
  // Index bit 4 picks the start vector and bits 3 to 0 are the directions of
  // iterations 2 to 5.
  typedef vector_t [31:0] early_table_t;

  function automatic early_table_t early_table();
    early_table_t result;
    vector_t      value;
    for (int index = 0; index < 32; index++) begin
      value.x = index[4] ? 16'sd14923 : 16'sd14924;
      value.y = index[4] ? 16'sd4975 : -16'sd4975;
      for (int i = 2; i < 6; i++) begin
        value = rotate_step(value, i, index[5-i]);
      end
      result[index] = value;
    end
    return result;
  endfunction

  localparam early_table_t EARLY = early_table();

  function automatic logic signed [15:0] clamp(input logic signed [15:0] value);
    if (value > 16'sd16384) begin
      return 16'sd16384;
    end else if (value < -16'sd16384) begin
      return -16'sd16384;
    end
    return value;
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
  logic [STAGES-2:0][1:0] quadrant;

  always_ff @(posedge gated_clk) begin
    index <= {index[STAGES-2:0], in_index};
    quadrant[STAGES-2:1] <= quadrant[STAGES-3:0];
  end

  // QUADRANT FOLD AND FIRST TWO ITERATIONS
  // With b = 8192 - theta, the quadrant is b[15:14] and the angle left after
  // iteration 0 is b[13:0] taken as signed. Iteration 0 sets y to +-9949 and
  // iteration 1 then gives one of two constant vectors.
  logic [15:0]        folded;
  logic [1:0]         start;             // b[13], which picks the start vector
  logic signed [15:0] angle2;            // angle before iteration 2

  assign folded = 16'd8192 - in_theta;

  always_ff @(posedge gated_clk) begin
    quadrant[0] <= folded[15:14];
    start[0] <= folded[13];
    start[1] <= start[0];
    if (folded[13]) begin
      angle2 <= 16'(signed'(folded[13:0])) + 16'sd4836;
    end else begin
      angle2 <= 16'(signed'(folded[13:0])) - 16'sd4836;
    end
  end

  // DIRECTIONS
  // The directions depend on the angle only. A stage finds three of them
  // from one registered angle: the sums of the angle and every constant
  // change are formed at once, and each direction found selects among the
  // next sums, so the stage holds one adder and three selects.
  logic [4:0][2:0]    down;              // directions of iterations 3 k + 2 to 3 k + 4
  logic               down10;            // iteration 10, a stage later
  logic signed [15:0] angle5;
  logic signed [15:0] angle8;
  logic signed [15:0] angle11;

  function automatic logic [2:0] directions(input logic signed [15:0] angle, input int i);
    logic [2:0]         result;
    logic signed [15:0] first [2];
    logic signed [15:0] second [4];
    for (int a = 0; a < 2; a++) begin
      first[a] = angle + angle_change(i, 1, 3'(a));
    end
    for (int a = 0; a < 4; a++) begin
      second[a] = angle + angle_change(i, 2, 3'(a));
    end
    result[2] = !angle[15];
    result[1] = !first[result[2]][15];
    result[0] = !second[{result[2], result[1]}][15];
    return result;
  endfunction

  function automatic logic signed [15:0] angle_after(input logic signed [15:0] angle, input int i, input logic [2:0] downs);
    logic signed [15:0] sums [8];
    for (int a = 0; a < 8; a++) begin
      sums[a] = angle + angle_change(i, 3, 3'(a));
    end
    return sums[downs];
  endfunction

  logic [2:0] next_down0;
  logic [2:0] next_down1;
  logic [2:0] next_down2;
  logic [2:0] next_down3;

  assign next_down0 = directions(angle2, 2);
  assign next_down1 = directions(angle5, 5);
  assign next_down2 = directions(angle8, 8);
  assign next_down3 = directions(angle11, 11);

  always_ff @(posedge gated_clk) begin
    down[0] <= next_down0;
    angle5 <= angle_after(angle2, 2, next_down0);
    down[1] <= next_down1;
    angle8 <= angle_after(angle5, 5, next_down1);
    down[2] <= next_down2;
    angle11 <= angle_after(angle8, 8, next_down2);
    down[3] <= next_down3;
    down[4] <= down[3];
    down10 <= down[2][0];
  end

  // ITERATIONS
  // vector[k] holds the result of iterations 2 to 2 k + 5.
  vector_t vector [5];

  always_ff @(posedge gated_clk) begin
    vector[0] <= EARLY[{start[1], down[0], next_down1[2]}];
    vector[1] <= rotate_step(rotate_step(vector[0], 6, down[1][1]), 7, down[1][0]);
    vector[2] <= rotate_step(rotate_step(vector[1], 8, down[2][2]), 9, down[2][1]);
    vector[3] <= rotate_step(rotate_step(vector[2], 10, down10), 11, down[3][2]);
    vector[4] <= rotate_step(rotate_step(vector[3], 12, down[4][1]), 13, down[4][0]);
  end

  // QUADRANT AND CLAMP
  logic signed [15:0] last_x;
  logic signed [15:0] last_y;

  assign last_x = vector[4].x;
  assign last_y = vector[4].y;

  always_ff @(posedge gated_clk) begin
    case (quadrant[STAGES-2])
      2'd0: begin
        out_cos <= clamp(last_x);
        out_sin <= clamp(last_y);
      end
      2'd1: begin
        out_cos <= clamp(-last_y);
        out_sin <= clamp(last_x);
      end
      2'd2: begin
        out_cos <= clamp(-last_x);
        out_sin <= clamp(-last_y);
      end
      default: begin
        out_cos <= clamp(last_y);
        out_sin <= clamp(-last_x);
      end
    endcase
  end

  assign out_valid = valid[STAGES-1];
  assign out_index = index[STAGES-1];

endmodule
