// Second-order phase loop with the frequency and the absolute phase kept across occasions.
module phase_loop (
  input  logic        clk,
  input  logic        rst,
  input  logic        check_enable,   // assertions only
  input  logic        scan_en,
  input  logic        occ_start,
  input  logic [6:0]  occ_slot,
  input  logic [3:0]  occ_start_symbol,
  input  logic [15:0] kp,
  input  logic [15:0] ki,
  input  logic        phi_valid,
  input  logic [1:0]  phi_index,
  input  logic        phi_zero,
  input  logic [15:0] phi,
  input  logic        freq_write,
  input  logic        abs_write,
  input  logic [15:0] host_value,
  output logic        theta_valid,
  output logic [1:0]  theta_index,
  output logic [15:0] theta,
  output logic [15:0] freq,
  output logic [15:0] abs_phase,
  output logic [15:0] theta1,
  output logic [15:0] theta2,
  output logic [15:0] phi1,
  output logic [15:0] phi2
);

  // PIPELINE FLAGS
  logic       error_valid;
  logic       product_valid;
  logic [4:0] gap_valid;
  logic       gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
      product_valid <= 1'b0;
      theta_valid <= 1'b0;
    end else begin
      error_valid <= phi_valid;
      product_valid <= error_valid;
      theta_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_valid <= 5'd0;
    end else begin
      gap_valid <= {gap_valid[3:0], occ_start};
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (phi_valid | error_valid | product_valid | occ_start | (|gap_valid[3:0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // STATE
  logic [15:0] frequency;
  logic [15:0] absolute;
  logic [10:0] position;                 // 14 slot + symbol of the latest occasion

  assign freq = frequency;
  assign abs_phase = absolute;

  // LOOP ERROR
  // pred = theta(l-1) + f and err = phi(l) - pred, with theta(0) = 0. A zero
  // residual has no angle, and phi(l) is pred, so the error is zero. The
  // error and gain registers are the Kp multiplier's operands, and at an
  // occasion start they take f and the symbol gap instead, because that
  // multiplier is free then. Both predictions are formed from registers of
  // this unit, so the angle from the vectoring meets a single subtraction.
  logic [15:0]        predicted_first;   // symbol 1
  logic [15:0]        predicted_second;  // symbol 2
  logic [15:0]        predicted_now;
  logic [15:0]        predicted;
  logic signed [15:0] error;
  logic signed [15:0] error_inverted;    // the Ki multiplier's copy
  logic signed [15:0] next_error;
  logic [15:0]        gain;
  logic [15:0]        ki_held;
  logic [15:0]        frequency_used;
  logic [15:0]        phi_held;
  logic [1:0]         index_held;
  logic [15:0]        frequency_snapshot;
  logic [10:0]        gap;

  assign predicted_first = frequency;
  assign predicted_second = theta1 + frequency;
  assign predicted_now = (phi_index == 2'd1) ? predicted_first : predicted_second;
  assign next_error = phi_zero ? 16'sd0 : $signed(phi - predicted_now);

  // The Ki multiplier has its own copy of the error, stored inverted so that
  // synthesis keeps both copies and each drives half the partial products.
  always_ff @(posedge gated_clk) begin
    predicted <= predicted_now;
    if (gap_valid[2]) begin
      error <= frequency_snapshot;
      gain <= {5'd0, gap};
    end else begin
      error <= next_error;
      gain <= kp;
    end
    error_inverted <= ~next_error;
    ki_held <= ki;
    frequency_used <= frequency;
    phi_held <= phi_zero ? predicted_now : phi;
    index_held <= phi_index;
  end

  // GAIN PRODUCTS
  logic signed [23:0] kp_low;
  logic signed [23:0] kp_high;
  logic signed [23:0] ki_low;
  logic signed [23:0] ki_high;
  logic signed [15:0] error_ki;
  logic [15:0]        predicted_held;
  logic [15:0]        frequency_held;
  logic [15:0]        phi_product;
  logic [1:0]         index_product;

  assign error_ki = ~error_inverted;

  always_ff @(posedge gated_clk) begin
    kp_low <= error * $signed({1'b0, gain[7:0]});
    kp_high <= error * $signed({1'b0, gain[15:8]});
    ki_low <= error_ki * $signed({1'b0, ki_held[7:0]});
    ki_high <= error_ki * $signed({1'b0, ki_held[15:8]});
    predicted_held <= predicted;
    frequency_held <= frequency_used;
    phi_product <= phi_held;
    index_product <= index_held;
  end

  // UPDATE
  // wrap16(p + rnd(err k, 15)) is bits 30:15 of p 2**15 + err k + 2**14, so
  // one sum gives both the rounding and the update.
  logic [30:0] theta_sum;
  logic [30:0] frequency_sum;
  logic        frequency_dirty;          // the host wrote FREQ during the update

  assign theta_sum = {predicted_held, 15'h4000} + (31'(kp_high) << 8) + 31'(kp_low);
  assign frequency_sum = {frequency_held, 15'h4000} + (31'(ki_high) << 8) + 31'(ki_low);

  always_ff @(posedge clk) begin
    if (rst) begin
      frequency_dirty <= 1'b0;
    end else if (phi_valid) begin
      frequency_dirty <= freq_write;
    end else if (error_valid) begin
      frequency_dirty <= frequency_dirty | freq_write;
    end
  end

  // A host write wins over a loop update in the same cycle, and one made
  // while the update was in flight also stands.
  always_ff @(posedge clk) begin
    if (rst) begin
      frequency <= 16'd0;
    end else if (freq_write) begin
      frequency <= host_value;
    end else if (product_valid && !frequency_dirty) begin
      frequency <= frequency_sum[30:15];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || occ_start) begin
      theta1 <= 16'd0;
      theta2 <= 16'd0;
      phi1 <= 16'd0;
      phi2 <= 16'd0;
    end else if (product_valid) begin
      if (index_product == 2'd1) begin
        theta1 <= theta_sum[30:15];
        phi1 <= phi_product;
      end else begin
        theta2 <= theta_sum[30:15];
        phi2 <= phi_product;
      end
    end
  end

  // The rotation takes the update from a register of its own rather than
  // through the select of THETA.
  always_ff @(posedge clk) begin
    if (product_valid) begin
      theta_index <= index_product;
      theta <= theta_sum[30:15];
    end
  end

  // ABSOLUTE PHASE
  // At an occasion start the track advances by f (new - pos) modulo 1120
  // symbols, with f as it stands then. The occasion's slot and start are
  // valid from the next cycle.
  logic [10:0]        new_position;
  logic signed [11:0] difference;

  always_ff @(posedge gated_clk) begin
    if (occ_start) begin
      frequency_snapshot <= frequency;
    end
    new_position <= 11'(({4'd0, occ_slot} << 4) - ({4'd0, occ_slot} << 1) + {7'd0, occ_start_symbol});
    difference <= $signed({1'b0, new_position}) - $signed({1'b0, position});
  end

  always_comb begin
    if (difference < -12'sd1120) begin
      gap = 11'(difference + 12'sd2240);
    end else if (difference < 0) begin
      gap = 11'(difference + 12'sd1120);
    end else if (difference >= 12'sd1120) begin
      gap = 11'(difference - 12'sd1120);
    end else begin
      gap = 11'(difference);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      absolute <= 16'd0;
    end else if (abs_write) begin
      absolute <= host_value;
    end else if (gap_valid[4]) begin
      absolute <= absolute + 16'(kp_low) + {8'(kp_high), 8'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 11'd0;
    end else if (gap_valid[4]) begin
      position <= new_position;
    end
  end

  // CHECKS
  // An occasion starts only after the updates of the one before it have been made.
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!phi_valid || (phi_index == 2'd1) || (phi_index == 2'd2));
      assert (!(occ_start && (phi_valid || error_valid || product_valid || (|gap_valid))));
    end
  end

endmodule
