// Weight generator: averaged estimates, per-PRB weights of every symbol, and the LLR scale.
module weight_gen (
  input  logic            clk,
  input  logic            rst,
  input  logic            check_enable, // assertions only
  input  logic            scan_en,
  input  logic            occ_start,
  input  logic            occ_abort,
  input  logic [1:0]      occ_symbols,
  input  logic [8:0]      occ_prbs,
  input  logic [5:0]      occ_offset,
  input  logic            sym_start,
  input  logic [1:0]      sym_index,
  input  logic [3:0]      sym_exp0,
  input  logic [3:0]      sym_exp1,
  input  logic            e0_valid,
  input  logic [40:0]     e0,
  input  logic [3:0]      e0_exp,
  input  logic            est_done,
  input  logic [1:0]      est_done_index,
  input  logic            phasor_valid,
  input  logic [1:0]      phasor_index,
  input  logic [15:0]     phasor_cos,
  input  logic [15:0]     phasor_sin,
  output logic            eb_req,
  output logic            eb_write,
  output logic [1:0]      eb_bank,
  output logic [7:0]      eb_row,
  output logic [63:0]     eb_wdata,
  input  logic            eb_grant,
  input  logic [63:0]     eb_rdata,
  output logic            ww_req,
  output logic [1:0]      ww_bank,
  output logic [7:0]      ww_row,
  output logic [63:0]     ww_wdata,
  output logic [8:0]      ww_rank,
  output logic [1:0]      ww_symbol,
  input  logic            ww_grant,
  output logic [9:0]      wg_done,
  output logic            scale_valid,
  output logic [2:0][4:0] scale_align0,
  output logic [2:0][4:0] scale_align1,
  output logic [2:0][7:0] scale_shift
);

  localparam int FIFO_WORDS = 4;

  function automatic logic [7:0] store_row(input logic [1:0] symbol, input logic [8:0] rank);
    return 8'd66 * 8'(symbol) + 8'(rank[8:2]);
  endfunction

  function automatic logic [5:0] bit_length(input logic [40:0] value);
    logic [63:0] padded;
    logic [31:0] half;
    logic [15:0] quarter;
    logic [7:0]  eighth;
    logic [3:0]  sixteenth;
    logic [1:0]  pair;
    logic [5:0]  position;
    padded = {23'd0, value};
    position[5] = |padded[63:32];
    half = position[5] ? padded[63:32] : padded[31:0];
    position[4] = |half[31:16];
    quarter = position[4] ? half[31:16] : half[15:0];
    position[3] = |quarter[15:8];
    eighth = position[3] ? quarter[15:8] : quarter[7:0];
    position[2] = |eighth[7:4];
    sixteenth = position[2] ? eighth[7:4] : eighth[3:0];
    position[1] = |sixteenth[3:2];
    pair = position[1] ? sixteenth[3:2] : sixteenth[1:0];
    position[0] = pair[1];
    return (value == 41'd0) ? 6'd0 : position + 6'd1;
  endfunction

  function automatic logic [3:0] larger(input logic [3:0] first, input logic [3:0] second);
    return (first > second) ? first : second;
  endfunction

  // sat(rnd(., 14), 16) of a sum that already holds the rounding bias
  function automatic logic signed [15:0] saturate(input logic signed [31:0] value);
    logic signed [17:0] high;
    high = value[31:14];
    if (high > 18'sd32767) begin
      return 16'sd32767;
    end else if (high < -18'sd32767) begin
      return -16'sd32767;
    end
    return 16'(high);
  endfunction

  // OCCASION PARAMETERS
  // Local copies of the active set, which holds from the cycle after
  // occ_start, so that its wide fanout starts at a register of this unit.
  logic [1:0] last_symbol;               // L - 1
  logic [8:0] prbs;
  logic [8:0] last_rank;                 // N - 1

  always_ff @(posedge clk) begin
    last_symbol <= (occ_symbols == 2'd0) ? 2'd0 : occ_symbols - 2'd1;
    prbs <= occ_prbs;
    last_rank <= occ_prbs - 9'd1;
  end

  // OCCASION RECORD
  logic            clear;
  logic [2:0]      symbol_seen;
  logic [2:0]      estimate_seen;
  logic [2:1]      phasor_seen;
  logic            energy_seen;
  logic [2:0][3:0] exponent0;
  logic [2:0][3:0] exponent1;
  logic [40:0]     energy;
  logic [3:0]      energy_exp;
  logic [15:0]     phasor1_cos;
  logic [15:0]     phasor1_sin;
  logic [15:0]     phasor2_cos;
  logic [15:0]     phasor2_sin;
  logic            phasor_accept;

  assign clear = occ_start | occ_abort;

  // A phasor counts only after its symbol's estimates, so one left over from
  // an aborted occasion is ignored.
  assign phasor_accept = phasor_valid && estimate_seen[phasor_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_seen <= 3'd0;
      estimate_seen <= 3'd0;
      phasor_seen <= 2'd0;
      energy_seen <= 1'b0;
    end else begin
      symbol_seen <= (clear ? 3'd0 : symbol_seen) | (sym_start ? (3'd1 << sym_index) : 3'd0);
      estimate_seen <= (clear ? 3'd0 : estimate_seen) | (est_done ? (3'd1 << est_done_index) : 3'd0);
      if (clear) begin
        phasor_seen <= 2'd0;
      end else if (phasor_accept && (phasor_index == 2'd1)) begin
        phasor_seen[1] <= 1'b1;
      end else if (phasor_accept && (phasor_index == 2'd2)) begin
        phasor_seen[2] <= 1'b1;
      end
      if (clear) begin
        energy_seen <= 1'b0;
      end else if (e0_valid) begin
        energy_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      exponent0 <= '0;
      exponent1 <= '0;
    end else if (sym_start) begin
      exponent0[sym_index] <= sym_exp0;
      exponent1[sym_index] <= sym_exp1;
    end
  end

  always_ff @(posedge clk) begin
    if (e0_valid) begin
      energy <= e0;
      energy_exp <= e0_exp;
    end
  end

  always_ff @(posedge clk) begin
    if (phasor_accept && (phasor_index == 2'd1)) begin
      phasor1_cos <= phasor_cos;
      phasor1_sin <= phasor_sin;
    end
    if (phasor_accept && (phasor_index == 2'd2)) begin
      phasor2_cos <= phasor_cos;
      phasor2_sin <= phasor_sin;
    end
  end

  // EXPONENT ALIGNMENT
  // Ex(q) is the largest exponent of port q over the occasion, and d(l, q) =
  // Ex(q) - e(l, q). These settle a cycle after the final symbol starts.
  logic [3:0]      largest0;
  logic [3:0]      largest1;
  logic [2:0][3:0] drop0;
  logic [2:0][3:0] drop1;

  always_ff @(posedge clk) begin
    case (last_symbol)
      2'd0: begin
        largest0 <= exponent0[0];
        largest1 <= exponent1[0];
      end
      2'd1: begin
        largest0 <= larger(exponent0[0], exponent0[1]);
        largest1 <= larger(exponent1[0], exponent1[1]);
      end
      default: begin
        largest0 <= larger(larger(exponent0[0], exponent0[1]), exponent0[2]);
        largest1 <= larger(larger(exponent1[0], exponent1[1]), exponent1[2]);
      end
    endcase
  end

  for (genvar l = 0; l < 3; l++) begin : g_drop
    always_ff @(posedge clk) begin
      drop0[l] <= largest0 - exponent0[l];
      drop1[l] <= largest1 - exponent1[l];
    end
  end

  // LLR SCALE
  // K = m - n + 2 x0 + (L - 1) + offset, with m = max(bl(E0) - 1, 0) and
  // n = bl(2 N) - 1. Each symbol's shift is K - Gx and each port's alignment
  // Gx - G(q), with G(q) = Ex(q) + e(l, q).
  logic [5:0]        energy_length;
  logic [3:0]        prbs_length;
  logic signed [8:0] scale_k;
  logic [2:0]        scale_wait;

  always_ff @(posedge clk) begin
    energy_length <= bit_length(energy);
    prbs_length <= 4'(bit_length({31'd0, prbs, 1'b0}));
    scale_k <= ((energy_length == 6'd0) ? 9'sd0 : 9'($signed({1'b0, energy_length})) - 9'sd1)
               - (9'($signed({1'b0, prbs_length})) - 9'sd1)
               + 9'($signed({1'b0, energy_exp, 1'b0}))
               + 9'($signed({1'b0, last_symbol}))
               + 9'($signed(occ_offset));
  end

  for (genvar l = 0; l < 3; l++) begin : g_scale
    logic [4:0]        weight0;
    logic [4:0]        weight1;
    logic [4:0]        weight_max;
    logic signed [8:0] shift;

    always_ff @(posedge clk) begin
      weight0 <= 5'(largest0) + 5'(exponent0[l]);
      weight1 <= 5'(largest1) + 5'(exponent1[l]);
    end

    assign weight_max = (weight0 > weight1) ? weight0 : weight1;
    assign shift = scale_k - 9'($signed({1'b0, weight_max}));

    always_ff @(posedge clk) begin
      if (l <= int'(last_symbol)) begin
        scale_align0[l] <= weight_max - weight0;
        scale_align1[l] <= weight_max - weight1;
        scale_shift[l] <= 8'(shift);
      end else begin
        scale_align0[l] <= 5'd0;
        scale_align1[l] <= 5'd0;
        scale_shift[l] <= 8'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (check_enable && scale_valid) begin
        assert ((shift >= -9'sd128) && (shift <= 9'sd127));
      end
    end
  end

  // The scale inputs are complete once E0 and the final symbol's exponents
  // are in. Four cycles later every scale register has settled.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      scale_wait <= 3'd0;
      scale_valid <= 1'b0;
    end else begin
      scale_wait <= {scale_wait[1:0], energy_seen && symbol_seen[last_symbol]};
      scale_valid <= scale_wait[2];
    end
  end

  // PASSES
  // A three-symbol occasion first forms the partial sums over the symbol 1
  // rows. The final pass then reads each rank's two words (one for L = 1) and
  // writes its weights in rank order, and for each rank in symbol order.
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    PARTIAL,
    FINAL
  } pass_state_t;

  pass_state_t state;
  logic        partial_done;
  logic        partial_ready;
  logic        final_ready;
  logic        partial_mode;
  logic        busy;
  logic [8:0]  partial_written;
  logic        partial_last;             // the next partial sum taken is the last
  logic        weight_last;              // the next rank completed is the last
  logic        take_partial;
  logic        take_last_weight;

  assign partial_ready = (last_symbol == 2'd2) && !partial_done && phasor_seen[1] && symbol_seen[2]
                         && estimate_seen[0] && estimate_seen[1];
  assign final_ready = ((last_symbol != 2'd2) || partial_done) && estimate_seen[last_symbol]
                       && symbol_seen[last_symbol];
  assign partial_mode = (state == PARTIAL);
  assign busy = (state == PARTIAL) || (state == FINAL);
  assign partial_last = (partial_written == last_rank);
  assign weight_last = (wg_done == {1'b0, last_rank});

  always_ff @(posedge clk) begin
    if (rst || occ_abort) begin
      state <= IDLE;
    end else if (occ_start) begin
      state <= WAIT;
    end else begin
      case (state)
        WAIT: begin
          if (prbs == 9'd0) begin
            state <= WAIT;
          end else if (partial_ready) begin
            state <= PARTIAL;
          end else if (final_ready) begin
            state <= FINAL;
          end
        end
        PARTIAL: begin
          if (take_partial && partial_last) begin
            state <= WAIT;
          end
        end
        FINAL: begin
          if (take_last_weight && weight_last) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      partial_done <= 1'b0;
    end else if (take_partial) begin
      partial_done <= partial_last;
    end
  end

  // Counts that step on a grant use a counter whose step only selects.
  late_counter #(
    .WIDTH (9)
  ) u_partial_count (
    .clk   (clk),
    .clear (rst || clear),
    .step  (take_partial),
    .count (partial_written)
  );

  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The multipliers and their operand and sum registers hold while the
  // output buffer is full. They take a clock gated by the stall, because as
  // an enable the stall would drive some two thousand register selects, and
  // a net that large leads synthesis to map all the logic for area.
  logic advance;
  logic engine_clk;

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      ((busy && advance) | rst),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // WORDS OF A RANK
  // Two-word ranks are read as the word to be derotated (h of the pass's last
  // symbol), then the word added to it (S, or h of symbol 0).
  logic [1:0] derotated_symbol;
  logic [1:0] added_symbol;
  logic       single_word;               // L = 1: hbar is h(p, 0)

  assign derotated_symbol = partial_mode ? 2'd1 : last_symbol;
  assign added_symbol = (!partial_mode && (last_symbol == 2'd2)) ? 2'd1 : 2'd0;
  assign single_word = !partial_mode && (last_symbol == 2'd0);

  // STORE READS
  // A read is issued only when the operand buffer has room for it and for
  // every read still in flight, because read data cannot wait. The count of
  // reserved words covers both.
  logic [8:0] read_rank;
  logic       read_added;                // next word is the added one
  logic       read_done;
  logic       read_request;
  logic       read_taken;
  logic [2:0] read_pending;
  logic [2:0] reserved;
  logic       fifo_room;
  logic       store_write;               // the output holds a partial sum
  logic       rank_step;
  logic       next_added;
  logic       load;
  logic [1:0] words;

  assign fifo_room = (reserved < 3'(FIFO_WORDS));
  assign read_request = busy && !read_done && fifo_room && !store_write;
  assign read_taken = read_request && eb_grant;
  assign rank_step = read_added || single_word;
  assign next_added = !rank_step;

  always_ff @(posedge clk) begin
    if (rst || !busy) begin
      read_added <= 1'b0;
      read_done <= 1'b0;
    end else if (read_taken) begin
      read_added <= next_added;
      read_done <= rank_step && (read_rank == last_rank);
    end
  end

  late_counter #(
    .WIDTH (9)
  ) u_read_count (
    .clk   (clk),
    .clear (rst || !busy),
    .step  (read_taken && rank_step),
    .count (read_rank)
  );

  always_ff @(posedge clk) begin
    if (rst || !busy) begin
      read_pending <= 3'd0;
      reserved <= 3'd0;
    end else begin
      read_pending <= {read_pending[1:0], read_taken};
      reserved <= reserved + 3'(read_taken) - (load ? 3'(words) : 3'd0);
    end
  end

  // OPERAND BUFFER
  // A rank's words move from the buffer into the operand registers ahead of
  // its issue, so the multipliers see registers only. They move only while
  // the engine runs, because the multiplier operands are taken a cycle ahead.
  logic [FIFO_WORDS-1:0][63:0] buffer;
  logic [1:0]                  write_pointer;
  logic [1:0]                  read_pointer;
  logic [2:0]                  fifo_count;
  logic                        issue;
  logic                        operand_valid;
  logic [63:0]                 derotated_operand;
  logic [63:0]                 added_operand;

  assign words = single_word ? 2'd1 : 2'd2;
  assign load = advance && busy && (fifo_count >= 3'(words)) && (!operand_valid || issue);

  always_ff @(posedge gated_clk) begin
    if (read_pending[2]) begin
      buffer[write_pointer] <= eb_rdata;
    end
    if (load) begin
      derotated_operand <= single_word ? 64'd0 : buffer[read_pointer];
      added_operand <= single_word ? buffer[read_pointer] : buffer[read_pointer + 2'd1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !busy) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fifo_count <= 3'd0;
      operand_valid <= 1'b0;
    end else begin
      if (read_pending[2]) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + words;
      end
      fifo_count <= fifo_count + 3'(read_pending[2]) - (load ? 3'(words) : 3'd0);
      operand_valid <= load || (operand_valid && !issue);
    end
  end

  // RANK ISSUE
  // The engine runs in slots of three cycles. A rank enters in the first
  // cycle of a slot, when the multipliers derotate its word, and in the
  // other two they form the weights of symbols 1 and 2 of an earlier rank.
  // The whole engine holds while the output buffer is full.
  logic [1:0]  phase;
  logic        derotate_phase;
  logic [8:0]  issue_rank;
  logic        issue_done;
  logic        phasor_ready;
  logic [11:1] slot_stage;               // a rank issued k cycles ago
  logic        engine_busy;

  assign derotate_phase = (phase == 2'd0);
  assign phasor_ready = (derotated_symbol == 2'd2) ? phasor_seen[2] : (single_word || phasor_seen[1]);
  assign issue = advance && busy && derotate_phase && operand_valid && !issue_done && phasor_ready;
  assign engine_busy = |slot_stage[8:1];

  // The slot waits in its first cycle while the engine is empty, so the
  // first rank enters as soon as its phasor is in.
  logic [1:0] next_phase;

  assign next_phase = (issue || engine_busy || !derotate_phase) ? ((phase == 2'd2) ? 2'd0 : phase + 2'd1) : phase;

  always_ff @(posedge clk) begin
    if (rst || !busy) begin
      phase <= 2'd0;
      issue_rank <= 9'd0;
      issue_done <= 1'b0;
      slot_stage <= '0;
    end else if (advance) begin
      phase <= next_phase;
      if (issue) begin
        issue_rank <= issue_rank + 9'd1;
        issue_done <= (issue_rank == last_rank);
      end
      slot_stage <= {slot_stage[10:1], issue};
    end
  end

  // SHARED MULTIPLIERS
  // v = h P(L-1) >> d in the first cycle of a slot, and P(l) conj(hbar) with
  // the rounding bias for w(p, l, q) in the second (l = 1) and third (l = 2).
  // The operands are chosen a cycle ahead into registers, so the multipliers
  // see no select, and a phasor that arrives in that cycle is taken straight
  // from the input. In the second and third cycles the operand register holds
  // the hbar whose weights are being formed.
  //
  // The derotation adds 2**(13 + d) to h P ahead of the shift by d, which is
  // the rounding bias of hbar moved in front of the shift, so the average
  // needs one adder only.
  logic signed [15:0] average0_i;
  logic signed [15:0] average0_q;
  logic signed [15:0] average1_i;
  logic signed [15:0] average1_q;
  logic signed [15:0] average0_conjugate;  // -hbar(p, 0) Q
  logic signed [15:0] average1_conjugate;  // -hbar(p, 1) Q
  logic [15:0]        next_cos;
  logic [15:0]        next_sin;
  logic [3:0][15:0]   factor_cos;        // one copy for each dot product
  logic [3:0][15:0]   factor_sin;
  logic [63:0]        factor_word;       // one copy for each real part
  logic [63:0]        factor_word_inverted;  // the imaginary parts' copy
  logic [63:0]        next_word;
  logic               factor_conjugate;
  logic signed [32:0] bias0;
  logic signed [32:0] bias1;
  logic [4:0]         shift0;
  logic [4:0]         shift1;
  logic [63:0]        next_derotated;
  logic [3:0]         derotate_drop0;
  logic [3:0]         derotate_drop1;
  logic [3:0]         added_drop0;
  logic [3:0]         added_drop1;
  logic signed [32:0] product0_i;
  logic signed [32:0] product0_q;
  logic signed [32:0] product1_i;
  logic signed [32:0] product1_q;

  assign next_derotated = load ? (single_word ? 64'd0 : buffer[read_pointer]) : derotated_operand;

  // The stored partial sum is already aligned to Ex.
  always_ff @(posedge clk) begin
    derotate_drop0 <= drop0[derotated_symbol];
    derotate_drop1 <= drop1[derotated_symbol];
    added_drop0 <= (added_symbol == 2'd1) ? 4'd0 : drop0[0];
    added_drop1 <= (added_symbol == 2'd1) ? 4'd0 : drop1[0];
  end

  always_comb begin
    case (next_phase)
      2'd0: begin
        if (phasor_accept && (phasor_index == derotated_symbol)) begin
          next_cos = phasor_cos;
          next_sin = phasor_sin;
        end else begin
          next_cos = (derotated_symbol == 2'd2) ? phasor2_cos : phasor1_cos;
          next_sin = (derotated_symbol == 2'd2) ? phasor2_sin : phasor1_sin;
        end
      end
      2'd1: begin
        next_cos = phasor1_cos;
        next_sin = phasor1_sin;
      end
      default: begin
        next_cos = phasor2_cos;
        next_sin = phasor2_sin;
      end
    endcase
  end

  always_comb begin
    case (next_phase)
      2'd0: begin
        next_word = next_derotated;
      end
      2'd1: begin
        next_word = {average1_i, average1_q, average0_i, average0_q};
      end
      default: begin
        next_word = factor_word;
      end
    endcase
  end

  // Each operand bit would otherwise drive the partial products of four dot
  // products (the phasor) or two (the word), which puts a deep buffer tree
  // in front of every multiplier. Synthesis merges identical registers, so
  // the copies differ in polarity or in having a reset.
  always_ff @(posedge engine_clk) begin
    factor_cos[0] <= next_cos;
    factor_sin[0] <= next_sin;
    factor_cos[1] <= ~next_cos;
    factor_sin[1] <= ~next_sin;
    factor_word <= next_word;
    factor_word_inverted <= ~next_word;
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      factor_cos[2] <= 16'd0;
      factor_sin[2] <= 16'd0;
      factor_cos[3] <= 16'd0;
      factor_sin[3] <= 16'd0;
    end else begin
      factor_cos[2] <= next_cos;
      factor_sin[2] <= next_sin;
      factor_cos[3] <= ~next_cos;
      factor_sin[3] <= ~next_sin;
    end
  end

  always_ff @(posedge engine_clk) begin
    case (next_phase)
      2'd0: begin
        factor_conjugate <= 1'b0;
        bias0 <= 33'sd8192 <<< derotate_drop0;
        bias1 <= 33'sd8192 <<< derotate_drop1;
        shift0 <= 5'(derotate_drop0);
        shift1 <= 5'(derotate_drop1);
      end
      2'd1: begin
        factor_conjugate <= 1'b1;
        bias0 <= 33'sd8192;
        bias1 <= 33'sd8192;
        shift0 <= 5'd0;
        shift1 <= 5'd0;
      end
      default: begin
        factor_conjugate <= 1'b1;
      end
    endcase
  end

  // P h and P conj(hbar): the real part is cos hI -+ sin hQ and the
  // imaginary part sin hI +- cos hQ.
  dot_product u_real0 (
    .clk      (engine_clk),
    .enable   (1'b1),
    .subtract (!factor_conjugate),
    .bias     (bias0),
    .shift    (shift0),
    .a1       (factor_cos[0]),
    .b1       (factor_word[31:16]),
    .a2       (factor_sin[0]),
    .b2       (factor_word[15:0]),
    .result   (product0_i)
  );

  dot_product u_imaginary0 (
    .clk      (engine_clk),
    .enable   (1'b1),
    .subtract (factor_conjugate),
    .bias     (bias0),
    .shift    (shift0),
    .a1       (~factor_sin[1]),
    .b1       (~factor_word_inverted[31:16]),
    .a2       (~factor_cos[1]),
    .b2       (~factor_word_inverted[15:0]),
    .result   (product0_q)
  );

  dot_product u_real1 (
    .clk      (engine_clk),
    .enable   (1'b1),
    .subtract (!factor_conjugate),
    .bias     (bias1),
    .shift    (shift1),
    .a1       (factor_cos[2]),
    .b1       (factor_word[63:48]),
    .a2       (factor_sin[2]),
    .b2       (factor_word[47:32]),
    .result   (product1_i)
  );

  dot_product u_imaginary1 (
    .clk      (engine_clk),
    .enable   (1'b1),
    .subtract (factor_conjugate),
    .bias     (bias1),
    .shift    (shift1),
    .a1       (~factor_sin[3]),
    .b1       (~factor_word_inverted[63:48]),
    .a2       (~factor_cos[3]),
    .b2       (~factor_word_inverted[47:32]),
    .result   (product1_q)
  );

  // AVERAGE
  // hbar = sat(rnd(base + v, 14), 16), where the added word is scaled to 14
  // fraction bits and aligned ahead of the product. The early conjugate
  // needs -hbar Q with no adder behind the saturation, so a second sum forms
  // ~t + 2**14, whose shift by 14 is -(t >> 14), and saturation is symmetric.
  logic [63:0]        added_held;
  logic signed [31:0] base0_i;
  logic signed [31:0] base0_q;
  logic signed [31:0] base1_i;
  logic signed [31:0] base1_q;
  logic signed [31:0] total0_i;
  logic signed [31:0] total0_q;
  logic signed [31:0] total0_n;
  logic signed [31:0] total1_i;
  logic signed [31:0] total1_q;
  logic signed [31:0] total1_n;

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      added_held <= added_operand;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (slot_stage[1]) begin
      base0_i <= $signed({added_held[31:16], 14'd0}) >>> added_drop0;
      base0_q <= $signed({added_held[15:0], 14'd0}) >>> added_drop0;
      base1_i <= $signed({added_held[63:48], 14'd0}) >>> added_drop1;
      base1_q <= $signed({added_held[47:32], 14'd0}) >>> added_drop1;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (slot_stage[3]) begin
      total0_i <= base0_i + 32'(product0_i);
      total0_q <= base0_q + 32'(product0_q);
      total0_n <= ~base0_q + ~32'(product0_q) + 32'sd16385;
      total1_i <= base1_i + 32'(product1_i);
      total1_q <= base1_q + 32'(product1_q);
      total1_n <= ~base1_q + ~32'(product1_q) + 32'sd16385;
    end
  end

  logic [63:0] average_word;
  logic [63:0] first_word;

  assign average_word = {saturate(total1_i), saturate(total1_q), saturate(total0_i), saturate(total0_q)};
  assign first_word = {saturate(total1_i), saturate(total1_n), saturate(total0_i), saturate(total0_n)};

  always_ff @(posedge engine_clk) begin
    if (slot_stage[4]) begin
      average0_i <= saturate(total0_i);
      average0_q <= saturate(total0_q);
      average0_conjugate <= saturate(total0_n);
      average1_i <= saturate(total1_i);
      average1_q <= saturate(total1_q);
      average1_conjugate <= saturate(total1_n);
    end
  end

  // WEIGHTS
  // w(p, 0, q) is conj(hbar) itself, and w(p, l, q) = sat(rnd(conj(hbar)
  // P(l), 14), 16) comes from the multipliers. The first rank's w(p, 0, q)
  // leaves as soon as its hbar is there, because it starts the drain, and so
  // does every rank's for L = 1. Otherwise w(p, 0, q) waits for the previous
  // rank's last weight, held from the cycle its hbar goes to the multipliers.
  logic [63:0] conjugate_word;
  logic [63:0] weight_word;
  logic        first_pending;            // the first rank's w(p, 0, q) is still to go
  logic        early_stage;              // the first rank has taken its early write

  assign weight_word = {saturate(32'(product1_i)), saturate(32'(product1_q)),
                        saturate(32'(product0_i)), saturate(32'(product0_q))};

  always_ff @(posedge engine_clk) begin
    if (next_phase == 2'd1) begin
      conjugate_word <= {average1_i, average1_conjugate, average0_i, average0_conjugate};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !busy) begin
      first_pending <= 1'b1;
      early_stage <= 1'b0;
    end else if (advance) begin
      if (slot_stage[4] && !partial_mode) begin
        first_pending <= 1'b0;
      end
      if (slot_stage[4] && !partial_mode && first_pending) begin
        early_stage <= 1'b1;
      end else if (slot_stage[9]) begin
        early_stage <= 1'b0;
      end
    end
  end

  // OUTPUT BUFFER
  // Two entries, written by the engine and read in order. A grant only moves
  // the read pointer and the count, because grants come late in the cycle.
  // The engine holds while both entries are full.
  logic        push;
  logic        push_store;
  logic [63:0] push_data;
  logic [1:0]  push_symbol;
  logic [8:0]  push_rank;
  logic [7:0]  push_row;
  logic        push_early;
  logic        push_zero;
  logic        push_one;
  logic        push_two;
  logic        out_valid;
  logic        out_taken;
  logic [1:0]  out_count;
  logic [1:0]  next_count;
  logic        entry_write;              // entry the next push goes to
  logic        entry_read;               // entry at the output
  logic [1:0]        entry_store;
  logic [1:0][63:0]  entry_data;
  logic [1:0][8:0]   entry_rank;
  logic [1:0][1:0]   entry_symbol;
  logic [1:0][7:0]   entry_row;

  assign push_early = slot_stage[4] && (partial_mode || first_pending || (last_symbol == 2'd0));
  assign push_zero = slot_stage[9] && !partial_mode && !early_stage && (last_symbol != 2'd0);
  assign push_one = slot_stage[10] && !partial_mode && (last_symbol != 2'd0);
  assign push_two = slot_stage[11] && !partial_mode && (last_symbol == 2'd2);
  assign push_store = partial_mode;
  assign push = advance && (push_early || push_zero || push_one || push_two);
  assign push_symbol = partial_mode ? 2'd1 : ((push_early || push_zero) ? 2'd0 : (push_one ? 2'd1 : 2'd2));
  assign push_row = store_row(push_symbol, push_rank);

  always_comb begin
    if (partial_mode) begin
      push_data = average_word;
    end else if (push_early) begin
      push_data = first_word;
    end else if (push_zero) begin
      push_data = conjugate_word;
    end else begin
      push_data = weight_word;
    end
  end

  // Writes leave in rank order, so a count gives their rank.
  always_ff @(posedge clk) begin
    if (rst || !busy) begin
      push_rank <= 9'd0;
    end else if (push && (partial_mode || (push_symbol == last_symbol))) begin
      push_rank <= push_rank + 9'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      entry_store[entry_write] <= push_store;
      entry_data[entry_write] <= push_data;
      entry_rank[entry_write] <= push_rank;
      entry_symbol[entry_write] <= push_symbol;
      entry_row[entry_write] <= push_row;
    end
  end

  assign out_valid = (out_count != 2'd0);
  assign store_write = out_valid && entry_store[entry_read];
  assign out_taken = out_valid && (entry_store[entry_read] ? eb_grant : ww_grant);
  assign next_count = out_count + 2'(push) - 2'(out_taken);

  always_ff @(posedge clk) begin
    if (rst || !busy) begin
      out_count <= 2'd0;
      entry_write <= 1'b0;
      entry_read <= 1'b0;
      advance <= 1'b1;
    end else begin
      out_count <= next_count;
      entry_write <= entry_write ^ push;
      entry_read <= entry_read ^ out_taken;
      advance <= (next_count != 2'd2);
    end
  end

  // STORE PORTS
  assign ww_req = out_valid && !entry_store[entry_read];
  assign ww_bank = entry_rank[entry_read][1:0];
  assign ww_row = entry_row[entry_read];
  assign ww_wdata = entry_data[entry_read];
  assign ww_rank = entry_rank[entry_read];
  assign ww_symbol = entry_symbol[entry_read];

  assign eb_req = store_write || read_request;
  assign eb_write = store_write;
  assign eb_bank = store_write ? entry_rank[entry_read][1:0] : read_rank[1:0];
  assign eb_row = store_write ? entry_row[entry_read]
                              : store_row((read_added || single_word) ? added_symbol : derotated_symbol, read_rank);
  assign eb_wdata = entry_data[entry_read];

  // PROGRESS
  assign take_partial = out_taken && entry_store[entry_read];
  assign take_last_weight = out_taken && !entry_store[entry_read] && (entry_symbol[entry_read] == last_symbol);

  late_counter #(
    .WIDTH (10)
  ) u_done_count (
    .clk   (clk),
    .clear (rst || clear),
    .step  (take_last_weight),
    .count (wg_done)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!ww_req || scale_valid);
      assert (!phasor_valid || (phasor_index != 2'd0));
      assert (!(read_pending[2] && (fifo_count == 3'(FIFO_WORDS))));
      assert (!(push && (out_count == 2'd2)));
    end
  end

endmodule
