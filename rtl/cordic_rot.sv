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
    logic signed [15:0] z;
  } vector_t;

  function automatic vector_t rotate_step(input vector_t value, input int i);
    vector_t result;
    if (!value.z[15]) begin
      result.x = value.x - (value.y >>> i);
      result.y = value.y + (value.x >>> i);
      result.z = value.z - $signed(ATAN[i]);
    end else begin
      result.x = value.x + (value.y >>> i);
      result.y = value.y - (value.x >>> i);
      result.z = value.z + $signed(ATAN[i]);
    end
    return result;
  endfunction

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

  always_ff @(posedge gated_clk) begin
    index <= {index[STAGES-2:0], in_index};
  end

  // QUADRANT FOLD AND FIRST TWO ITERATIONS
  // With b = 8192 - theta, the quadrant is b[15:14] and the angle left after
  // iteration 0 is b[13:0] taken as signed. Iteration 0 sets y to +-9949 and
  // iteration 1 then gives one of two constant vectors.
  logic [15:0] folded;
  logic [1:0]  quadrant [STAGES-1];
  vector_t     vector [STAGES-1];

  assign folded = 16'd8192 - in_theta;

  always_ff @(posedge gated_clk) begin
    quadrant[0] <= folded[15:14];
    if (folded[13]) begin
      vector[0].x <= 16'sd14923;
      vector[0].y <= 16'sd4975;
      vector[0].z <= 16'(signed'(folded[13:0])) + 16'sd4836;
    end else begin
      vector[0].x <= 16'sd14924;
      vector[0].y <= -16'sd4975;
      vector[0].z <= 16'(signed'(folded[13:0])) - 16'sd4836;
    end
  end

  // REMAINING ITERATIONS
  for (genvar stage = 1; stage < STAGES - 1; stage++) begin : g_stage
    always_ff @(posedge gated_clk) begin
      vector[stage] <= rotate_step(rotate_step(vector[stage-1], 2 * stage), 2 * stage + 1);
      quadrant[stage] <= quadrant[stage-1];
    end
  end

  // QUADRANT AND CLAMP
  logic signed [15:0] last_x;
  logic signed [15:0] last_y;

  assign last_x = vector[STAGES-2].x;
  assign last_y = vector[STAGES-2].y;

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
