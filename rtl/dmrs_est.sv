// Least-squares DMRS estimator with the symbol 0 energy and the residual of each later symbol.
module dmrs_est (
  input  logic        clk,
  input  logic        rst,
  input  logic        check_enable,   // assertions only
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
  // dot product unit forms the four real residual terms of a PRB in four
  // cycles. A PRB runs through its stages before the next one ends. The end
  // of a symbol follows its last PRB through a longer shift register. An
  // abort clears what is in flight unless a symbol end is in flight or comes
  // with it, because then everything in flight belongs to that complete
  // symbol.
  logic                  re_valid;       // RE of both ports in the input registers
  logic [PRB_STAGES-1:0] prb_stage;      // stage k of a complete PRB
  logic [END_STAGES-1:0] end_stage;      // stage k of a symbol end
  logic                  keep;           // everything in flight precedes a symbol end
  logic [1:0]            in_slot;
  logic                  prb_complete;

  assign keep = !occ_abort || sym_end || (|end_stage[END_STAGES-2:0]);
  assign prb_complete = re_valid && (in_slot == 2'd2);

  always_ff @(posedge clk) begin
    if (rst || occ_start) begin
      re_valid <= 1'b0;
      prb_stage <= '0;
      end_stage <= '0;
    end else begin
      re_valid <= dmrs_valid && keep;
      prb_stage <= {prb_stage[PRB_STAGES-2:0], prb_complete} & {PRB_STAGES{keep}};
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

  // ALIGNMENT
  // Port q of symbol l is shifted right by gx - g(q), g(q) = e(l, q) +
  // e(0, q). For l = 0 this is 2 (x0 - e(0, q)), the shift of the energy. The
  // shifts of every symbol follow the exponent registers two cycles behind,
  // long before the symbol's first PRB is complete.
  logic [2:0][4:0] weight0;
  logic [2:0][4:0] weight1;
  logic [2:0][4:0] symbol_align0;
  logic [2:0][4:0] symbol_align1;

  for (genvar l = 0; l < 3; l++) begin : g_align
    logic [4:0] weight_max;

    assign weight_max = (weight0[l] > weight1[l]) ? weight0[l] : weight1[l];

    always_ff @(posedge clk) begin
      weight0[l] <= 5'(exponent0[l]) + 5'(exponent0[0]);
      weight1[l] <= 5'(exponent1[l]) + 5'(exponent1[0]);
      symbol_align0[l] <= weight_max - weight0[l];
      symbol_align1[l] <= weight_max - weight1[l];
    end
  end

  // INPUT REGISTERS
  // Multiplying by sqrt(2) conj(r) only changes signs, dI = sa yI + sb yQ and
  // dQ = sa yQ - sb yI, and a negation is the complement plus one. The
  // complements are taken here and the carries added in the PRB sum.
  logic signed [15:0] first0_i;          // sa yI of port 0
  logic signed [15:0] second0_i;         // sb yQ
  logic signed [15:0] first0_q;          // sa yQ
  logic signed [15:0] second0_q;         // -sb yI
  logic signed [15:0] first1_i;
  logic signed [15:0] second1_i;
  logic signed [15:0] first1_q;
  logic signed [15:0] second1_q;
  logic [1:0]         carry_i;
  logic [1:0]         carry_q;
  logic [8:0]         in_rank;
  logic [1:0]         in_symbol;
  logic [15:0]        sign_a;
  logic [15:0]        sign_b;

  assign sign_a = {16{dmrs_a}};
  assign sign_b = {16{dmrs_b}};

  // The descrambled values are used only in the cycle after they are taken,
  // so they need no enable.
  always_ff @(posedge gated_clk) begin
    first0_i <= dmrs_y0[31:16] ^ sign_a;
    second0_i <= dmrs_y0[15:0] ^ sign_b;
    first0_q <= dmrs_y0[15:0] ^ sign_a;
    second0_q <= dmrs_y0[31:16] ^ ~sign_b;
    first1_i <= dmrs_y1[31:16] ^ sign_a;
    second1_i <= dmrs_y1[15:0] ^ sign_b;
    first1_q <= dmrs_y1[15:0] ^ sign_a;
    second1_q <= dmrs_y1[31:16] ^ ~sign_b;
    carry_i <= 2'(dmrs_a) + 2'(dmrs_b);
    carry_q <= 2'(dmrs_a) + 2'(!dmrs_b);
  end

  always_ff @(posedge gated_clk) begin
    if (dmrs_valid) begin
      in_slot <= dmrs_slot;
      in_rank <= dmrs_rank;
      in_symbol <= symbol;
    end
  end

  // PRB SUM
  // Each port has its own adders. A PRB's sum starts at 2, the rounding bias
  // of the estimate, so no adder follows the last RE's sum.
  logic signed [18:0] sum0_i;
  logic signed [18:0] sum0_q;
  logic signed [18:0] sum1_i;
  logic signed [18:0] sum1_q;
  logic signed [18:0] base0_i;
  logic signed [18:0] base0_q;
  logic signed [18:0] base1_i;
  logic signed [18:0] base1_q;
  logic signed [18:0] next0_i;
  logic signed [18:0] next0_q;
  logic signed [18:0] next1_i;
  logic signed [18:0] next1_q;
  logic               first_re;

  assign first_re = (in_slot == 2'd0);
  assign base0_i = first_re ? 19'sd2 : sum0_i;
  assign base0_q = first_re ? 19'sd2 : sum0_q;
  assign base1_i = first_re ? 19'sd2 : sum1_i;
  assign base1_q = first_re ? 19'sd2 : sum1_q;
  assign next0_i = base0_i + 19'(first0_i) + 19'(second0_i) + 19'(carry_i);
  assign next0_q = base0_q + 19'(first0_q) + 19'(second0_q) + 19'(carry_q);
  assign next1_i = base1_i + 19'(first1_i) + 19'(second1_i) + 19'(carry_i);
  assign next1_q = base1_q + 19'(first1_q) + 19'(second1_q) + 19'(carry_q);

  always_ff @(posedge gated_clk) begin
    if (re_valid) begin
      sum0_i <= next0_i;
      sum0_q <= next0_q;
      sum1_i <= next1_i;
      sum1_q <= next1_q;
    end
  end

  // ESTIMATE
  // h = sat(rnd(sum, 2), 16), taken from the biased sum of the last RE. The
  // sum is registered before the saturation, which comes in PRB stage 0, and
  // is used only then.
  function automatic logic signed [15:0] saturate(input logic signed [16:0] rounded);
    if (rounded > 17'sd32767) begin
      return 16'sd32767;
    end else if (rounded < -17'sd32767) begin
      return -16'sd32767;
    end
    return 16'(rounded);
  endfunction

  logic signed [16:0] rounded0_i;
  logic signed [16:0] rounded0_q;
  logic signed [16:0] rounded1_i;
  logic signed [16:0] rounded1_q;
  logic signed [15:0] saturated0_i;
  logic signed [15:0] saturated0_q;
  logic signed [15:0] saturated1_i;
  logic signed [15:0] saturated1_q;
  logic signed [15:0] estimate0_i;
  logic signed [15:0] estimate0_q;
  logic signed [15:0] estimate1_i;
  logic signed [15:0] estimate1_q;
  logic [1:0]         prb_symbol;
  logic [4:0]         align0;
  logic [4:0]         align1;

  always_ff @(posedge gated_clk) begin
    rounded0_i <= next0_i[18:2];
    rounded0_q <= next0_q[18:2];
    rounded1_i <= next1_i[18:2];
    rounded1_q <= next1_q[18:2];
  end

  always_ff @(posedge gated_clk) begin
    if (prb_complete) begin
      prb_symbol <= in_symbol;
      align0 <= symbol_align0[in_symbol];
      align1 <= symbol_align1[in_symbol];
    end
  end

  assign saturated0_i = saturate(rounded0_i);
  assign saturated0_q = saturate(rounded0_q);
  assign saturated1_i = saturate(rounded1_i);
  assign saturated1_q = saturate(rounded1_q);

  always_ff @(posedge gated_clk) begin
    if (prb_stage[0]) begin
      estimate0_i <= saturated0_i;
      estimate0_q <= saturated0_q;
      estimate1_i <= saturated1_i;
      estimate1_q <= saturated1_q;
    end
  end

  // ESTIMATE STORE PORT
  // The port registers its requests, so the store sees flops only. The
  // symbol 0 estimate of a PRB is read at its first DMRS RE and arrives long
  // before the PRB's last one. The estimate is written in PRB stage 1, at
  // least two cycles before the next PRB's read.
  logic       read_next;
  logic       write_next;
  logic [7:0] write_row;
  logic       reference_read;
  logic [2:0] read_wait;

  assign read_next = dmrs_valid && keep && (dmrs_slot == 2'd0) && (symbol != 2'd0);
  assign write_next = prb_stage[0] && keep;
  assign write_row = 8'(in_rank[8:2]) + 8'd66 * 8'(in_symbol);

  always_ff @(posedge clk) begin
    if (rst || occ_start) begin
      ea_req <= 1'b0;
      ea_write <= 1'b0;
    end else begin
      ea_req <= read_next || write_next;
      ea_write <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_next) begin
      ea_bank <= in_rank[1:0];
      ea_row <= write_row;
    end else begin
      ea_bank <= dmrs_rank[1:0];
      ea_row <= 8'(dmrs_rank[8:2]);
    end
  end

  assign ea_wdata = {estimate1_i, estimate1_q, estimate0_i, estimate0_q};
  assign reference_read = ea_req && !ea_write;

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
  // t = h conj(h0) >> (gx - g(q)), one real term a cycle from PRB stage 1:
  // port 0 real and imaginary, then port 1. The real part is hI h0I + hQ h0Q
  // and the imaginary part hQ h0I - hI h0Q. The operands of term k are
  // registered in stage k, so the multipliers see flops only, and the dot
  // product runs freely because only the stages of a term are read. A symbol
  // 0 PRB is its own reference, which gives the energy in the real part.
  logic signed [15:0] factor1;
  logic signed [15:0] factor2;
  logic signed [15:0] reference_i;
  logic signed [15:0] reference_q;
  logic               term_subtract;
  logic [4:0]         term_shift;
  logic               own_reference;
  logic signed [32:0] term;

  assign own_reference = (prb_symbol == 2'd0);

  always_ff @(posedge gated_clk) begin
    if (prb_stage[0]) begin
      factor1 <= saturated0_i;
      factor2 <= saturated0_q;
      reference_i <= own_reference ? saturated0_i : reference0_i;
      reference_q <= own_reference ? saturated0_q : reference0_q;
      term_shift <= align0;
    end else if (prb_stage[2]) begin
      factor1 <= estimate1_i;
      factor2 <= estimate1_q;
      reference_i <= own_reference ? estimate1_i : reference1_i;
      reference_q <= own_reference ? estimate1_q : reference1_q;
      term_shift <= align1;
    end else begin
      factor1 <= factor2;
      factor2 <= factor1;
    end
    term_subtract <= prb_stage[1] || prb_stage[3];
  end

  dot_product u_term (
    .clk      (gated_clk),
    .enable   (1'b1),
    .subtract (term_subtract),
    .bias     (33'sd0),
    .shift    (term_shift),
    .a1       (factor1),
    .b1       (reference_i),
    .a2       (factor2),
    .b2       (reference_q),
    .result   (term)
  );

  // RESIDUAL SUM
  // Real terms go to the I sum in stages 4 and 6, imaginary terms to the Q
  // sum in stages 5 and 7.
  logic signed [42:0] residual_i;
  logic signed [42:0] residual_q;
  logic               residual_clear;    // no PRB summed since the last symbol end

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
      residual_i <= (residual_clear ? 43'sd0 : residual_i) + 43'(term);
    end
    if (prb_stage[5] || prb_stage[7]) begin
      residual_q <= (residual_clear ? 43'sd0 : residual_q) + 43'(term);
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
    if (check_enable) begin
      assert (!(dmrs_valid && sym_end));
      assert (!dmrs_valid || (dmrs_slot == expected_slot));
      assert (!(read_next && write_next));
      assert (!(prb_stage[0] && (|prb_stage[PRB_STAGES-1:1])));
    end
  end

endmodule
