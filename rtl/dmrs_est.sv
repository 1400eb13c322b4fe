// Least-squares DMRS estimator with the symbol 0 energy and the residual of each later symbol.
module dmrs_est (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        occ_start,
  input  logic        occ_abort,
  input  logic [1:0]  occ_symbols,
  input  logic        sym_start,
  input  logic [1:0]  sym_index,
  input  logic [3:0]  sym_exp0,
  input  logic [3:0]  sym_exp1,
  input  logic        sym_end,
  input  logic        dmrs_valid,
  input  logic [31:0] dmrs_y0,
  input  logic [31:0] dmrs_y1,
  input  logic [1:0]  dmrs_slot,
  input  logic [8:0]  dmrs_rank,
  input  logic        dmrs_a,
  input  logic        dmrs_b,
  output logic        ea_req,
  output logic        ea_write,
  output logic [1:0]  ea_bank,
  output logic [7:0]  ea_row,
  output logic [63:0] ea_wdata,
  input  logic [63:0] ea_rdata,
  output logic        e0_valid,
  output logic [40:0] e0,
  output logic [3:0]  e0_exp,
  output logic        resid_valid,
  output logic [1:0]  resid_index,
  output logic [42:0] resid_i,
  output logic [42:0] resid_q,
  output logic        est_done,
  output logic [1:0]  est_done_index
);

  localparam int PRB_STAGES = 8;
  localparam int END_STAGES = 9;

  // PIPELINE FLAGS
  // DMRS REs are at least 4 cycles apart and a PRB's three take 12, so one
  // adder serves both ports in consecutive cycles, and one dot product unit
  // forms the four real residual terms of a PRB in four cycles. A PRB runs
  // through its stages before the next one ends. The end of a symbol follows
  // its last PRB through a longer shift register. An abort clears what is in
  // flight unless a symbol end is in flight or comes with it, because then
  // everything in flight belongs to that complete symbol.
  logic                  port0_valid;    // RE summed for port 0
  logic                  port1_valid;    // RE summed for port 1
  logic [PRB_STAGES-1:0] prb_stage;      // stage k of a complete PRB
  logic [END_STAGES-1:0] end_stage;      // stage k of a symbol end
  logic                  keep;           // everything in flight precedes a symbol end
  logic [1:0]            in_slot;

  assign keep = !occ_abort || sym_end || (|end_stage[END_STAGES-2:0]);

  always_ff @(posedge clk) begin
    if (rst || occ_start) begin
      port0_valid <= 1'b0;
      port1_valid <= 1'b0;
      prb_stage <= '0;
      end_stage <= '0;
    end else begin
      port0_valid <= dmrs_valid && keep;
      port1_valid <= port0_valid && keep;
      prb_stage <= {prb_stage[PRB_STAGES-2:0], port0_valid && (in_slot == 2'd2)} & {PRB_STAGES{keep}};
      end_stage <= {end_stage[END_STAGES-2:0], sym_end};
    end
  end

  // OCCASION CONTROL
  logic       busy;
  logic       stopping;                  // aborted, last complete symbol in flight
  logic [1:0] symbol;                    // symbol being received
  logic [1:0] end_symbol;
  logic [1:0] final_symbol;
  logic       final_end;

  assign final_symbol = (occ_symbols == 2'd0) ? 2'd0 : occ_symbols - 2'd1;
  assign final_end = end_stage[END_STAGES-1] && (end_symbol == final_symbol);

  // An abort drops the symbol being received, but a symbol that was already
  // complete still gives its residual, so the loop update stands.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      stopping <= 1'b0;
    end else if (occ_start) begin
      busy <= 1'b1;
      stopping <= 1'b0;
    end else if (occ_abort) begin
      busy <= keep;
      stopping <= keep;
    end else if (final_end || (stopping && end_stage[END_STAGES-1])) begin
      busy <= 1'b0;
      stopping <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol <= 2'd0;
    end else if (sym_start) begin
      symbol <= sym_index;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_end) begin
      end_symbol <= symbol;
    end
  end

  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // EXPONENTS
  logic [2:0][3:0] exponent0;            // e(l, 0) by symbol
  logic [2:0][3:0] exponent1;            // e(l, 1) by symbol

  always_ff @(posedge clk) begin
    if (sym_start) begin
      exponent0[sym_index] <= sym_exp0;
      exponent1[sym_index] <= sym_exp1;
    end
  end

  assign e0_exp = (exponent0[0] > exponent1[0]) ? exponent0[0] : exponent1[0];

  // INPUT REGISTERS
  logic signed [15:0] y0_i;
  logic signed [15:0] y0_q;
  logic signed [15:0] y1_i;
  logic signed [15:0] y1_q;
  logic               in_a;
  logic               in_b;
  logic [8:0]         in_rank;
  logic [1:0]         in_symbol;

  always_ff @(posedge gated_clk) begin
    if (dmrs_valid) begin
      y0_i <= dmrs_y0[31:16];
      y0_q <= dmrs_y0[15:0];
      y1_i <= dmrs_y1[31:16];
      y1_q <= dmrs_y1[15:0];
      in_a <= dmrs_a;
      in_b <= dmrs_b;
      in_slot <= dmrs_slot;
      in_rank <= dmrs_rank;
      in_symbol <= symbol;
    end
  end

  // DESCRAMBLING AND PRB SUM
  // Multiplying by sqrt(2) conj(r) only changes signs, dI = sa yI + sb yQ and
  // dQ = sa yQ - sb yI, and a negation is the complement plus one.
  logic signed [18:0] sum0_i;
  logic signed [18:0] sum0_q;
  logic signed [18:0] sum1_i;
  logic signed [18:0] sum1_q;
  logic signed [18:0] base_i;
  logic signed [18:0] base_q;
  logic signed [18:0] re_i;
  logic signed [18:0] re_q;
  logic signed [18:0] sign_a;
  logic signed [18:0] sign_b;
  logic signed [18:0] carry_i;
  logic signed [18:0] carry_q;
  logic signed [18:0] next_i;
  logic signed [18:0] next_q;

  assign sign_a = {19{in_a}};
  assign sign_b = {19{in_b}};
  assign carry_i = 19'(in_a) + 19'(in_b);
  assign carry_q = 19'(in_a) + 19'(!in_b);
  assign re_i = port1_valid ? 19'(y1_i) : 19'(y0_i);
  assign re_q = port1_valid ? 19'(y1_q) : 19'(y0_q);
  assign base_i = (in_slot == 2'd0) ? 19'sd0 : (port1_valid ? sum1_i : sum0_i);
  assign base_q = (in_slot == 2'd0) ? 19'sd0 : (port1_valid ? sum1_q : sum0_q);
  assign next_i = base_i + (re_i ^ sign_a) + (re_q ^ sign_b) + carry_i;
  assign next_q = base_q + (re_q ^ sign_a) + (re_i ^ ~sign_b) + carry_q;

  always_ff @(posedge gated_clk) begin
    if (port0_valid) begin
      sum0_i <= next_i;
      sum0_q <= next_q;
    end
    if (port1_valid) begin
      sum1_i <= next_i;
      sum1_q <= next_q;
    end
  end

  // ESTIMATE
  // h = sat(rnd(sum, 2), 16), port 0 in PRB stage 0 and port 1 in stage 1.
  function automatic logic signed [15:0] round_estimate(input logic signed [18:0] sum);
    logic signed [16:0] rounded;
    rounded = 17'((sum + 19'sd2) >>> 2);
    if (rounded > 17'sd32767) begin
      return 16'sd32767;
    end else if (rounded < -17'sd32767) begin
      return -16'sd32767;
    end
    return 16'(rounded);
  endfunction

  logic signed [15:0] estimate0_i;
  logic signed [15:0] estimate0_q;
  logic signed [15:0] estimate1_i;
  logic signed [15:0] estimate1_q;
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;
  logic [8:0]         prb_rank;
  logic [1:0]         prb_symbol;

  assign rounded_i = round_estimate(prb_stage[1] ? sum1_i : sum0_i);
  assign rounded_q = round_estimate(prb_stage[1] ? sum1_q : sum0_q);

  always_ff @(posedge gated_clk) begin
    if (prb_stage[0]) begin
      estimate0_i <= rounded_i;
      estimate0_q <= rounded_q;
      prb_rank <= in_rank;
      prb_symbol <= in_symbol;
    end
    if (prb_stage[1]) begin
      estimate1_i <= rounded_i;
      estimate1_q <= rounded_q;
    end
  end

  // ESTIMATE STORE PORT
  // The symbol 0 estimate of a PRB is read at its first DMRS RE and arrives
  // long before the PRB's last one. The estimate is written in PRB stage 2,
  // which never meets the next PRB's read.
  logic       reference_read;
  logic       estimate_write;
  logic [2:0] read_wait;

  assign reference_read = port0_valid && (in_slot == 2'd0) && (in_symbol != 2'd0);
  assign estimate_write = prb_stage[2];

  assign ea_req = reference_read | estimate_write;
  assign ea_write = estimate_write;
  assign ea_bank = estimate_write ? prb_rank[1:0] : in_rank[1:0];
  assign ea_row = estimate_write ? (8'(prb_rank[8:2]) + 8'd66 * 8'(prb_symbol)) : 8'(in_rank[8:2]);
  assign ea_wdata = {estimate1_i, estimate1_q, estimate0_i, estimate0_q};

  always_ff @(posedge clk) begin
    if (rst || occ_start || occ_abort) begin
      read_wait <= 3'd0;
    end else begin
      read_wait <= {read_wait[1:0], reference_read};
    end
  end

  logic signed [15:0] reference0_i;
  logic signed [15:0] reference0_q;
  logic signed [15:0] reference1_i;
  logic signed [15:0] reference1_q;

  always_ff @(posedge gated_clk) begin
    if (read_wait[2]) begin
      reference0_i <= ea_rdata[31:16];
      reference0_q <= ea_rdata[15:0];
      reference1_i <= ea_rdata[63:48];
      reference1_q <= ea_rdata[47:32];
    end
  end

  // RESIDUAL TERMS
  // t = h conj(h0) in PRB stages 1 to 4: port 0 real and imaginary, then port
  // 1. Symbol 0 takes the estimate as its own reference, which gives the
  // energy in the real part through the same path.
  logic               term_step;
  logic               term_port;
  logic               term_imaginary;
  logic signed [15:0] factor_i;
  logic signed [15:0] factor_q;
  logic signed [15:0] reference_i;
  logic signed [15:0] reference_q;
  logic signed [32:0] term;

  assign term_step = |prb_stage[4:1];
  assign term_port = prb_stage[3] | prb_stage[4];
  assign term_imaginary = prb_stage[2] | prb_stage[4];
  assign factor_i = term_port ? estimate1_i : estimate0_i;
  assign factor_q = term_port ? estimate1_q : estimate0_q;
  assign reference_i = (prb_symbol == 2'd0) ? factor_i : (term_port ? reference1_i : reference0_i);
  assign reference_q = (prb_symbol == 2'd0) ? factor_q : (term_port ? reference1_q : reference0_q);

  // Real part hI h0I + hQ h0Q, imaginary part hQ h0I - hI h0Q.
  dot_product u_term (
    .clk      (gated_clk),
    .enable   (term_step),
    .subtract (term_imaginary),
    .round    (1'b0),
    .a1       (term_imaginary ? factor_q : factor_i),
    .b1       (reference_i),
    .a2       (term_imaginary ? factor_i : factor_q),
    .b2       (reference_q),
    .result   (term)
  );

  // ALIGNMENT
  // Port q is shifted right by gx - g(q), g(q) = e(l, q) + e(0, q). For l = 0
  // this is 2 (x0 - e(0, q)), the shift of the energy.
  logic [4:0]         weight0;
  logic [4:0]         weight1;
  logic [4:0]         weight_max;
  logic signed [31:0] term_held;
  logic [4:0]         align;
  logic signed [31:0] shifted;

  assign weight0 = 5'(exponent0[prb_symbol]) + 5'(exponent0[0]);
  assign weight1 = 5'(exponent1[prb_symbol]) + 5'(exponent1[0]);
  assign weight_max = (weight0 > weight1) ? weight0 : weight1;

  always_ff @(posedge gated_clk) begin
    if (|prb_stage[5:2]) begin
      term_held <= 32'(term);
      align <= weight_max - ((prb_stage[4] | prb_stage[5]) ? weight1 : weight0);
    end
    if (|prb_stage[6:3]) begin
      shifted <= term_held >>> align;
    end
  end

  // RESIDUAL SUM
  logic signed [42:0] residual_i;
  logic signed [42:0] residual_q;
  logic signed [42:0] residual_base;
  logic               residual_clear;    // no PRB summed since the last symbol end
  logic               sum_imaginary;
  logic               sum_port0;

  assign sum_imaginary = prb_stage[5] | prb_stage[7];
  assign sum_port0 = prb_stage[4] | prb_stage[5];
  assign residual_base = (residual_clear && sum_port0) ? 43'sd0 : (sum_imaginary ? residual_q : residual_i);

  // A symbol's first PRB restarts both sums with its port 0 terms.
  always_ff @(posedge clk) begin
    if (rst || occ_start || !keep || end_stage[END_STAGES-1]) begin
      residual_clear <= 1'b1;
    end else if (prb_stage[5]) begin
      residual_clear <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (prb_stage[4] || prb_stage[6]) begin
      residual_i <= residual_base + 43'(shifted);
    end
    if (prb_stage[5] || prb_stage[7]) begin
      residual_q <= residual_base + 43'(shifted);
    end
  end

  // OUTPUTS
  assign e0_valid = end_stage[END_STAGES-1] && (end_symbol == 2'd0);
  assign e0 = residual_clear ? 41'd0 : 41'(residual_i);
  assign resid_valid = end_stage[END_STAGES-1] && (end_symbol != 2'd0);
  assign resid_index = end_symbol;
  assign resid_i = residual_clear ? 43'd0 : residual_i;
  assign resid_q = residual_clear ? 43'd0 : residual_q;
  assign est_done = end_stage[3];
  assign est_done_index = end_symbol;

  // CHECKS
  logic [1:0] expected_slot;

  always_ff @(posedge clk) begin
    if (rst || occ_start || occ_abort || sym_start) begin
      expected_slot <= 2'd0;
    end else if (dmrs_valid) begin
      expected_slot <= (dmrs_slot == 2'd2) ? 2'd0 : dmrs_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(dmrs_valid && sym_end));
      assert (!dmrs_valid || (dmrs_slot == expected_slot));
      assert (!(reference_read && estimate_write));
      assert (!(prb_stage[0] && (|prb_stage[PRB_STAGES-1:1])));
    end
  end

endmodule
