// Weight generator: averaged estimates, per-PRB weights of every symbol, and the LLR scale.
module weight_gen (
  input  logic            clk,
  input  logic            rst,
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

  function automatic logic signed [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sd32767;
    end else if (value < -19'sd32767) begin
      return -16'sd32767;
    end
    return 16'(value);
  endfunction

  // OCCASION RECORD
  logic            clear;
  logic [1:0]      last_symbol;          // L - 1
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
  assign last_symbol = (occ_symbols == 2'd0) ? 2'd0 : occ_symbols - 2'd1;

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
    prbs_length <= 4'(bit_length({31'd0, occ_prbs, 1'b0}));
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

    assign weight0 = 5'(largest0) + 5'(exponent0[l]);
    assign weight1 = 5'(largest1) + 5'(exponent1[l]);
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
      if (!rst && scale_valid) begin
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
  logic        take_partial;
  logic        take_last_weight;

  assign partial_ready = (last_symbol == 2'd2) && !partial_done && phasor_seen[1] && symbol_seen[2]
                         && estimate_seen[0] && estimate_seen[1];
  assign final_ready = ((last_symbol != 2'd2) || partial_done) && estimate_seen[last_symbol]
                       && symbol_seen[last_symbol];
  assign partial_mode = (state == PARTIAL);
  assign busy = (state == PARTIAL) || (state == FINAL);

  always_ff @(posedge clk) begin
    if (rst || occ_abort) begin
      state <= IDLE;
    end else if (occ_start) begin
      state <= WAIT;
    end else begin
      case (state)
        WAIT: begin
          if (occ_prbs == 9'd0) begin
            state <= WAIT;
          end else if (partial_ready) begin
            state <= PARTIAL;
          end else if (final_ready) begin
            state <= FINAL;
          end
        end
        PARTIAL: begin
          if (take_partial && (partial_written == occ_prbs - 9'd1)) begin
            state <= WAIT;
          end
        end
        FINAL: begin
          if (take_last_weight && (wg_done == 10'(occ_prbs) - 10'd1)) begin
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
      partial_written <= 9'd0;
    end else if (take_partial) begin
      partial_written <= partial_written + 9'd1;
      partial_done <= (partial_written == occ_prbs - 9'd1);
    end
  end

  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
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
  // every read still in flight, because read data cannot wait.
  logic [8:0] read_rank;
  logic       read_added;                // next word is the added one
  logic       read_active;
  logic       read_request;
  logic       read_taken;
  logic [2:0] read_pending;
  logic [2:0] fifo_count;
  logic [1:0] pending_count;
  logic       fifo_room;
  logic       store_write;               // the output holds a partial sum

  assign pending_count = 2'(read_pending[0]) + 2'(read_pending[1]) + 2'(read_pending[2]);
  assign fifo_room = (3'(fifo_count) + 3'(pending_count)) < 3'(FIFO_WORDS);
  assign read_active = busy && (read_rank != occ_prbs);
  assign read_request = read_active && fifo_room && !store_write;
  assign read_taken = read_request && eb_grant;

  always_ff @(posedge clk) begin
    if (rst || !busy) begin
      read_rank <= 9'd0;
      read_added <= 1'b0;
    end else if (read_taken) begin
      if (read_added || single_word) begin
        read_rank <= read_rank + 9'd1;
        read_added <= 1'b0;
      end else begin
        read_added <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !busy) begin
      read_pending <= 3'd0;
    end else begin
      read_pending <= {read_pending[1:0], read_taken};
    end
  end

  // OPERAND BUFFER
  // A rank's words move from the buffer into the operand registers ahead of
  // its issue, so the multipliers see registers only. They move only while
  // the engine runs, because the multiplier operands are taken a cycle ahead.
  logic [FIFO_WORDS-1:0][63:0] buffer;
  logic [1:0]                  write_pointer;
  logic [1:0]                  read_pointer;
  logic [1:0]                  words;
  logic                        load;
  logic                        issue;
  logic                        operand_valid;
  logic [63:0]                 derotated_operand;
  logic [63:0]                 added_operand;
  logic                        skid_valid;
  logic                        advance;

  assign advance = !skid_valid;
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
  logic        phasor_ready;
  logic [10:1] slot_stage;               // a rank issued k cycles ago
  logic        engine_busy;

  assign derotate_phase = (phase == 2'd0);
  assign phasor_ready = (derotated_symbol == 2'd2) ? phasor_seen[2] : (single_word || phasor_seen[1]);
  assign issue = advance && busy && derotate_phase && operand_valid && (issue_rank != occ_prbs) && phasor_ready;
  assign engine_busy = |slot_stage[8:1];

  // The slot waits in its first cycle while the engine is empty, so the
  // first rank enters as soon as its phasor is in.
  logic [1:0] next_phase;

  assign next_phase = (issue || engine_busy || !derotate_phase) ? ((phase == 2'd2) ? 2'd0 : phase + 2'd1) : phase;

  always_ff @(posedge clk) begin
    if (rst || !busy) begin
      phase <= 2'd0;
      issue_rank <= 9'd0;
      slot_stage <= '0;
    end else if (advance) begin
      phase <= next_phase;
      if (issue) begin
        issue_rank <= issue_rank + 9'd1;
      end
      slot_stage <= {slot_stage[9:1], issue};
    end
  end

  // SHARED MULTIPLIERS
  // v = h P(L-1) in the first cycle of a slot, and P(l) conj(hbar) with the
  // rounding bias for w(p, l, q) in the second (l = 1) and third (l = 2). The
  // operands are chosen a cycle ahead into registers, so the multipliers see
  // no select, and a phasor that arrives in that cycle is taken straight from
  // the input. In the second and third cycles the operand register holds the
  // hbar whose weights are being formed.
  logic signed [15:0] average0_i;
  logic signed [15:0] average0_q;
  logic signed [15:0] average1_i;
  logic signed [15:0] average1_q;
  logic [15:0]        factor_cos;
  logic [15:0]        factor_sin;
  logic [63:0]        factor_word;
  logic               factor_conjugate;
  logic [63:0]        next_derotated;
  logic signed [32:0] product0_i;
  logic signed [32:0] product0_q;
  logic signed [32:0] product1_i;
  logic signed [32:0] product1_q;

  assign next_derotated = load ? (single_word ? 64'd0 : buffer[read_pointer]) : derotated_operand;

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      case (next_phase)
        2'd0: begin
          if (phasor_accept && (phasor_index == derotated_symbol)) begin
            factor_cos <= phasor_cos;
            factor_sin <= phasor_sin;
          end else begin
            factor_cos <= (derotated_symbol == 2'd2) ? phasor2_cos : phasor1_cos;
            factor_sin <= (derotated_symbol == 2'd2) ? phasor2_sin : phasor1_sin;
          end
          factor_word <= next_derotated;
          factor_conjugate <= 1'b0;
        end
        2'd1: begin
          factor_cos <= phasor1_cos;
          factor_sin <= phasor1_sin;
          factor_word <= {average1_i, average1_q, average0_i, average0_q};
          factor_conjugate <= 1'b1;
        end
        default: begin
          factor_cos <= phasor2_cos;
          factor_sin <= phasor2_sin;
          factor_conjugate <= 1'b1;
        end
      endcase
    end
  end

  complex_multiplier #(
    .ROUND (14)
  ) u_multiplier0 (
    .clk       (gated_clk),
    .enable    (advance),
    .conjugate (factor_conjugate),
    .round     (factor_conjugate),
    .a_i       (factor_cos),
    .a_q       (factor_sin),
    .b_i       (factor_word[31:16]),
    .b_q       (factor_word[15:0]),
    .product_i (product0_i),
    .product_q (product0_q)
  );

  complex_multiplier #(
    .ROUND (14)
  ) u_multiplier1 (
    .clk       (gated_clk),
    .enable    (advance),
    .conjugate (factor_conjugate),
    .round     (factor_conjugate),
    .a_i       (factor_cos),
    .a_q       (factor_sin),
    .b_i       (factor_word[63:48]),
    .b_q       (factor_word[47:32]),
    .product_i (product1_i),
    .product_q (product1_q)
  );

  // Each product is used in the cycle after this register takes it.
  logic signed [32:0] product_held0_i;
  logic signed [32:0] product_held0_q;
  logic signed [32:0] product_held1_i;
  logic signed [32:0] product_held1_q;

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      product_held0_i <= product0_i;
      product_held0_q <= product0_q;
      product_held1_i <= product1_i;
      product_held1_q <= product1_q;
    end
  end

  // DEROTATION
  // v = h P >> d(l, q) for the derotated word, and the added word is scaled
  // to 14 fraction bits and aligned the same way.
  logic [63:0]        added_held;
  logic [3:0]         derotate_drop0;
  logic [3:0]         derotate_drop1;
  logic [3:0]         added_drop0;
  logic [3:0]         added_drop1;
  logic signed [30:0] aligned0_i;
  logic signed [30:0] aligned0_q;
  logic signed [30:0] aligned1_i;
  logic signed [30:0] aligned1_q;
  logic signed [29:0] base0_i;
  logic signed [29:0] base0_q;
  logic signed [29:0] base1_i;
  logic signed [29:0] base1_q;

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      added_held <= added_operand;
    end
  end

  // The stored partial sum is already aligned to Ex.
  always_ff @(posedge clk) begin
    derotate_drop0 <= drop0[derotated_symbol];
    derotate_drop1 <= drop1[derotated_symbol];
    added_drop0 <= (added_symbol == 2'd1) ? 4'd0 : drop0[0];
    added_drop1 <= (added_symbol == 2'd1) ? 4'd0 : drop1[0];
  end

  always_ff @(posedge gated_clk) begin
    if (advance && slot_stage[2]) begin
      aligned0_i <= 31'(product_held0_i) >>> derotate_drop0;
      aligned0_q <= 31'(product_held0_q) >>> derotate_drop0;
      aligned1_i <= 31'(product_held1_i) >>> derotate_drop1;
      aligned1_q <= 31'(product_held1_q) >>> derotate_drop1;
      base0_i <= $signed({added_held[31:16], 14'd0}) >>> added_drop0;
      base0_q <= $signed({added_held[15:0], 14'd0}) >>> added_drop0;
      base1_i <= $signed({added_held[63:48], 14'd0}) >>> added_drop1;
      base1_q <= $signed({added_held[47:32], 14'd0}) >>> added_drop1;
    end
  end

  // AVERAGE
  // hbar = sat(rnd(base + v, 14), 16), the sum and the saturation in
  // separate cycles. For L = 1 v is zero and hbar = h(p, 0).
  logic signed [31:0] total0_i;
  logic signed [31:0] total0_q;
  logic signed [31:0] total1_i;
  logic signed [31:0] total1_q;

  always_ff @(posedge gated_clk) begin
    if (advance && slot_stage[3]) begin
      total0_i <= 32'(base0_i) + 32'(aligned0_i) + 32'sd8192;
      total0_q <= 32'(base0_q) + 32'(aligned0_q) + 32'sd8192;
      total1_i <= 32'(base1_i) + 32'(aligned1_i) + 32'sd8192;
      total1_q <= 32'(base1_q) + 32'(aligned1_q) + 32'sd8192;
    end
    if (advance && slot_stage[4]) begin
      average0_i <= saturate(19'(total0_i >>> 14));
      average0_q <= saturate(19'(total0_q >>> 14));
      average1_i <= saturate(19'(total1_i >>> 14));
      average1_q <= saturate(19'(total1_q >>> 14));
    end
  end

  // WEIGHTS
  // w(p, 0, q) is conj(hbar) itself, and w(p, l, q) = sat(rnd(conj(hbar)
  // P(l), 14), 16) comes from the multipliers. The first rank's w(p, 0, q)
  // leaves as soon as its hbar is there, because it starts the drain. Every
  // other rank's waits for the previous rank's last weight.
  logic [63:0] first_word;
  logic [63:0] conjugate_word;
  logic [63:0] average_word;
  logic [63:0] weight_word;
  logic        first_pending;            // the first rank's w(p, 0, q) is still to go
  logic        early_stage;              // the first rank has taken its early write

  assign first_word = {average1_i, 16'(-average1_q), average0_i, 16'(-average0_q)};
  assign conjugate_word = {factor_word[63:48], 16'(-factor_word[47:32]), factor_word[31:16], 16'(-factor_word[15:0])};
  assign average_word = {average1_i, average1_q, average0_i, average0_q};
  assign weight_word = {saturate(19'(product_held1_i >>> 14)), saturate(19'(product_held1_q >>> 14)),
                        saturate(19'(product_held0_i >>> 14)), saturate(19'(product_held0_q >>> 14))};

  always_ff @(posedge clk) begin
    if (rst || !busy) begin
      first_pending <= 1'b1;
      early_stage <= 1'b0;
    end else if (advance) begin
      if (slot_stage[5] && !partial_mode) begin
        first_pending <= 1'b0;
      end
      if (slot_stage[5] && !partial_mode && first_pending) begin
        early_stage <= 1'b1;
      end else if (slot_stage[8]) begin
        early_stage <= 1'b0;
      end
    end
  end

  // OUTPUT BUFFER
  // Grants come late in the cycle, so a refused write is held in the output
  // register and the next one in the skid register, and the engine stops a
  // cycle later.
  logic        push;
  logic        push_store;
  logic [63:0] push_data;
  logic [1:0]  push_symbol;
  logic        out_valid;
  logic        out_store;
  logic [63:0] out_data;
  logic [8:0]  out_rank;
  logic [1:0]  out_symbol;
  logic        skid_store;
  logic [63:0] skid_data;
  logic [8:0]  skid_rank;
  logic [1:0]  skid_symbol;
  logic        out_taken;
  logic        out_move;
  logic        push_early;
  logic        push_zero;
  logic        push_one;
  logic        push_two;
  logic [8:0]  push_rank;

  assign push_early = slot_stage[5] && (partial_mode || first_pending);
  assign push_zero = slot_stage[8] && !partial_mode && !early_stage;
  assign push_one = slot_stage[9] && !partial_mode && (last_symbol != 2'd0);
  assign push_two = slot_stage[10] && !partial_mode && (last_symbol == 2'd2);
  assign push_store = partial_mode;
  assign push = advance && (push_early || push_zero || push_one || push_two);
  assign push_symbol = partial_mode ? 2'd1 : ((push_early || push_zero) ? 2'd0 : (push_one ? 2'd1 : 2'd2));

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

  assign out_taken = out_valid && (out_store ? eb_grant : ww_grant);
  assign out_move = !out_valid || out_taken;
  assign store_write = out_valid && out_store;

  always_ff @(posedge clk) begin
    if (rst || !busy) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_move) begin
      out_valid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_move) begin
      out_store <= skid_valid ? skid_store : push_store;
      out_data <= skid_valid ? skid_data : push_data;
      out_rank <= skid_valid ? skid_rank : push_rank;
      out_symbol <= skid_valid ? skid_symbol : push_symbol;
    end else if (push) begin
      skid_store <= push_store;
      skid_data <= push_data;
      skid_rank <= push_rank;
      skid_symbol <= push_symbol;
    end
  end

  // STORE PORTS
  assign ww_req = out_valid && !out_store;
  assign ww_bank = out_rank[1:0];
  assign ww_row = store_row(out_symbol, out_rank);
  assign ww_wdata = out_data;
  assign ww_rank = out_rank;
  assign ww_symbol = out_symbol;

  assign eb_req = store_write || read_request;
  assign eb_write = store_write;
  assign eb_bank = store_write ? out_rank[1:0] : read_rank[1:0];
  assign eb_row = store_write ? store_row(2'd1, out_rank)
                              : store_row((read_added || single_word) ? added_symbol : derotated_symbol, read_rank);
  assign eb_wdata = out_data;

  // PROGRESS
  assign take_partial = out_taken && out_store;
  assign take_last_weight = out_taken && !out_store && (out_symbol == last_symbol);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      wg_done <= 10'd0;
    end else if (take_last_weight) begin
      wg_done <= wg_done + 10'd1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!ww_req || scale_valid);
      assert (!phasor_valid || (phasor_index != 2'd0));
      assert (!(read_pending[2] && (fifo_count == 3'(FIFO_WORDS))));
    end
  end

endmodule
