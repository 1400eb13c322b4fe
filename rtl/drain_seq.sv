// Drain of an occasion, with the data word reads, lane weights, lane inputs and lane clock enable.
module drain_seq
  import langkawi_pkg::*;
#(
  parameter int CREDITS = 13               // beats that the LLR packer can hold
)
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   check_enable,
  input  logic                   occ_start,
  input  logic                   occ_abort,
  input  logic [1:0]             occ_symbols,
  input  logic [8:0]             occ_prbs,
  input  logic                   rx_done,

  // DATA STORE
  output logic                   rd_req,
  output logic [11:0]            rd_address,
  input  logic [127:0]           rd_data,

  // WEIGHTS
  output logic                   wl_req,
  output logic [1:0]             wl_bank,
  output logic [7:0]             wl_row,
  input  logic [63:0]            wl_rdata,
  input  logic                   ww_req,
  input  logic                   ww_grant,
  input  logic [63:0]            ww_wdata,
  input  logic [8:0]             ww_rank,
  input  logic [1:0]             ww_symbol,
  input  logic [9:0]             wg_done,
  input  logic                   scale_valid,
  input  logic [2:0][4:0]        scale_align0,
  input  logic [2:0][4:0]        scale_align1,
  input  logic [2:0][7:0]        scale_shift,

  // LANES
  output logic                   lane_clock_enable,
  output logic [LANES-1:0]       lane_in_valid,
  output logic [LANES-1:0][31:0] lane_y0,
  output logic [LANES-1:0][31:0] lane_y1,
  output logic [LANES-1:0][31:0] lane_w0,
  output logic [LANES-1:0][31:0] lane_w1,
  output logic [LANES-1:0][4:0]  lane_align0,
  output logic [LANES-1:0][4:0]  lane_align1,
  output logic [LANES-1:0][7:0]  lane_shift,
  output logic [LANES-1:0][3:0]  lane_in_tag,
  input  logic                   pack_credit,
  input  logic                   beat_taken
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [8:0] rank;
    logic [1:0] symbol;
  } target_t;

  // OCCASION
  logic        restart;
  logic        setup_q;                    // the active set is valid from here on
  logic [1:0]  symbols_q;
  logic        odd_prbs_q;                 // N is odd, so each symbol ends on a half word
  logic [8:0]  last_rank_q;                // N - 1
  logic [10:0] words_q;                    // words per symbol
  logic [11:0] total_q;                    // words of the occasion
  logic [11:0] nine_prbs;

  assign restart = occ_start | occ_abort;
  assign nine_prbs = {occ_prbs, 3'd0} + {3'd0, occ_prbs};

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_q <= 1'b0;
    end else begin
      setup_q <= occ_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      symbols_q <= 2'd1;
      odd_prbs_q <= 1'b0;
      last_rank_q <= 9'd0;
      words_q <= 11'd0;
      total_q <= 12'd0;
    end else begin
      if (setup_q) begin
        symbols_q <= occ_symbols;
        odd_prbs_q <= occ_prbs[0];
        last_rank_q <= occ_prbs - 9'd1;
        words_q <= 11'((nine_prbs + 12'd1) >> 1);
      end
      case (symbols_q)
        2'd3: total_q <= {words_q, 1'b0} + {1'b0, words_q};
        2'd2: total_q <= {words_q, 1'b0};
        default: total_q <= {1'b0, words_q};
      endcase
    end
  end

  // DATA READS
  // Words are read in address order into a queue of four, one cycle after reception ends at the
  // earliest, so that the intake's last write is in. Four entries cover the three cycles of read
  // latency at one word a cycle. A read reserves its entry when it is issued.
  logic                          reading_q;
  logic [11:0]                   read_address_q;
  logic [7:0]                    read_high_plus_q; // read_address_q[11:4] + 1
  logic [11:0]                   read_next;
  logic                          read_last_q;      // read_address_q is the occasion's last word
  logic [2:0]                    flight_q;         // reads on their way back from the store
  logic [QUEUE_DEPTH-1:0][127:0] queue_q;
  logic [1:0]                    head_q;
  logic [1:0]                    tail_q;
  logic [2:0]                    count_q;
  logic                          head_ready_q;     // count_q is not zero
  logic [2:0]                    reserved_q;       // entries queued or on their way
  logic [2:0]                    count_next;
  logic                          pop;
  logic [127:0]                  head_word;

  assign rd_req = reading_q & ((reserved_q != 3'(QUEUE_DEPTH)) | pop);

  // The low four address bits count on their own and the high bits take a registered increment, so
  // that the late rd_req only passes a short carry chain.
  always_comb begin
    read_next[3:0] = read_address_q[3:0] + 4'd1;
    if (read_address_q[3:0] == 4'hf) begin
      read_next[11:4] = read_high_plus_q;
    end else begin
      read_next[11:4] = read_address_q[11:4];
    end
  end
  assign rd_address = read_address_q;
  assign head_word = queue_q[head_q];
  assign count_next = count_q + {2'd0, flight_q[2]} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      reading_q <= 1'b0;
      read_address_q <= 12'd0;
      flight_q <= 3'd0;
      head_q <= 2'd0;
      tail_q <= 2'd0;
      count_q <= 3'd0;
      head_ready_q <= 1'b0;
      reserved_q <= 3'd0;
    end else begin
      if (rx_done && total_q != 12'd0) begin
        reading_q <= 1'b1;
      end else if (rd_req && read_last_q) begin
        reading_q <= 1'b0;
      end
      if (rd_req) begin
        read_address_q <= read_next;
      end
      flight_q <= {flight_q[1:0], rd_req};
      if (flight_q[2]) begin
        tail_q <= tail_q + 2'd1;
      end
      if (pop) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_next;
      head_ready_q <= count_next != 3'd0;
      reserved_q <= reserved_q + {2'd0, rd_req} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    read_high_plus_q <= read_address_q[11:4] + 8'd1;
    if (rd_req) begin
      read_last_q <= read_address_q == total_q - 12'd2;
    end else begin
      read_last_q <= read_address_q == total_q - 12'd1;
    end
    if (flight_q[2]) begin
      queue_q[tail_q] <= rd_data;
    end
  end

  // WORD POSITION
  // A word holds data REs 2j and 2j + 1 of its symbol, and a PRB has nine, so the odd RE lies in the
  // next PRB when the even one is a PRB's last (position 8).
  logic [1:0]  word_symbol_q;
  logic [10:0] word_index_q;
  logic [3:0]  word_position_q;            // position of the even RE within its PRB
  logic        word_first_q;
  logic        end_q;                      // the word is its symbol's last
  logic        final_q;                    // the word belongs to the final symbol
  logic        half_q;                     // the word holds only its even RE
  logic        straddle_q;                 // the odd RE lies in the next PRB
  logic        finish_q;                   // the word holds its PRB's last RE
  logic        last_word;
  logic [3:0]  position_next;

  assign last_word = end_q & final_q;

  always_comb begin
    if (!pop) begin
      position_next = word_position_q;
    end else if (end_q) begin
      position_next = 4'd0;
    end else if (word_position_q >= 4'd7) begin
      position_next = word_position_q - 4'd7;
    end else begin
      position_next = word_position_q + 4'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      word_symbol_q <= 2'd0;
      word_index_q <= 11'd0;
      word_position_q <= 4'd0;
      word_first_q <= 1'b1;
    end else begin
      word_position_q <= position_next;
      if (pop) begin
        word_first_q <= 1'b0;
        if (end_q) begin
          word_symbol_q <= word_symbol_q + 2'd1;
          word_index_q <= 11'd0;
        end else begin
          word_index_q <= word_index_q + 11'd1;
        end
      end
    end
  end

  // The flags of the next word are compared ahead, so that a pop only selects them.
  logic end_now;
  logic end_after_pop;
  logic final_now;
  logic final_after_pop;

  assign end_now = word_index_q == words_q - 11'd1;
  assign end_after_pop = end_q ? (words_q == 11'd1) : (word_index_q + 11'd2 == words_q);
  assign final_now = word_symbol_q == symbols_q - 2'd1;
  assign final_after_pop = end_q ? (word_symbol_q + 2'd2 == symbols_q) : final_now;

  logic end_next;
  logic half_next;
  logic odd_next;

  assign end_next = pop ? end_after_pop : end_now;
  assign odd_next = setup_q ? occ_prbs[0] : odd_prbs_q;
  assign half_next = end_next & odd_next;

  always_ff @(posedge clk) begin
    end_q <= end_next;
    final_q <= pop ? final_after_pop : final_now;
  end

  // The word's flags are registered with its position, so that a lane start passes only one gate from
  // them.
  always_ff @(posedge clk) begin
    if (rst) begin
      half_q <= 1'b0;
    end else begin
      half_q <= half_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      straddle_q <= 1'b0;
      finish_q <= 1'b0;
    end else begin
      straddle_q <= (position_next == 4'd8) & ~half_next;
      finish_q <= position_next >= 4'd7;
    end
  end

  // WRITE SNOOP
  // Granted weight writes are registered before anything looks at them, because the write port comes
  // from the far side of the block.
  logic        snoop_q;
  target_t     write_target_q;
  logic [63:0] write_data_q;
  logic [9:0]  done_q;                     // wg_done of the same cycle as the registered write

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      snoop_q <= 1'b0;
    end else begin
      snoop_q <= ww_req & ww_grant;
    end
  end

  always_ff @(posedge clk) begin
    write_target_q <= {ww_rank, ww_symbol};
    write_data_q <= ww_wdata;
    done_q <= wg_done;
  end

  // WEIGHT PROGRESS
  // Weights are written in rank order and, within a rank, in symbol order, so the last granted write
  // tells which weights are in the store.
  logic       progress_valid_q;
  logic [8:0] progress_rank_q;
  logic [1:0] progress_symbol_q;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      progress_valid_q <= 1'b0;
    end else if (snoop_q) begin
      progress_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (snoop_q) begin
      progress_rank_q <= write_target_q.rank;
      progress_symbol_q <= write_target_q.symbol;
    end
  end

  function automatic logic stored(input target_t target);
    return progress_valid_q & ({progress_rank_q, progress_symbol_q} >= target);
  endfunction

  // Targets past the final symbol stop at symbol 3, which is never read.
  function automatic target_t successor(input target_t target, input logic [8:0] last_rank);
    target_t result;
    if (target.symbol == 2'd3) begin
      result = target;
    end else if (target.rank >= last_rank) begin
      result.rank = 9'd0;
      result.symbol = target.symbol + 2'd1;
    end else begin
      result.rank = target.rank + 9'd1;
      result.symbol = target.symbol;
    end
    return result;
  endfunction

  // LANE WEIGHTS
  // Two hold registers carry the weights of the current and the next PRB of the drain (by rank, and
  // symbol after symbol). A weight is taken from a granted write as it passes, or read from the store
  // in the cycle its target is set if it was written before. The read is back four cycles later, and
  // the first word that needs it is at least five words away, so the lanes never wait for a read.
  target_t     cur_target_q;
  target_t     next_target_q;
  target_t     after_next_q;               // successor of the next target
  target_t     beyond_q;                   // successor of after_next_q
  logic        cur_written_q;              // written flags of the previous cycle's four targets
  logic        next_written_q;
  logic        after_written_q;
  logic        beyond_written_q;
  logic        shifted_q;
  logic        cur_valid_q;
  logic        next_valid_q;
  logic        cur_pending_q;
  logic        next_pending_q;
  logic [63:0] cur_weight_q;
  logic [63:0] next_weight_q;
  logic        shift;
  target_t     cur_target;
  target_t     next_target;
  logic        cur_valid;
  logic        next_valid;
  logic        cur_pending;
  logic        next_pending;
  logic [63:0] cur_weight;
  logic        cur_snoop;
  logic        next_snoop;
  logic        cur_return;
  logic        next_return;
  logic        fetch_cur;
  logic        fetch_next;
  logic [3:1]  fetch_q;
  target_t     fetch_target_q [4:1];
  target_t     fetch_target;
  target_t     returned;

  assign shift = pop & finish_q;

  assign cur_target = shift ? next_target_q : cur_target_q;
  assign next_target = shift ? after_next_q : next_target_q;
  assign cur_valid = shift ? next_valid_q : cur_valid_q;
  assign next_valid = ~shift & next_valid_q;
  assign cur_pending = shift ? next_pending_q : cur_pending_q;
  assign next_pending = ~shift & next_pending_q;
  assign cur_weight = shift ? next_weight_q : cur_weight_q;

  // Written flags are registered from the stored progress and the write of the same cycle, so they
  // count every write up to the previous cycle. A shift in the previous cycle moves them by one slot.
  logic cur_stored;
  logic next_stored;
  logic after_stored;

  assign cur_stored = shifted_q ? next_written_q : cur_written_q;
  assign next_stored = shifted_q ? after_written_q : next_written_q;
  assign after_stored = shifted_q ? beyond_written_q : after_written_q;

  // The write and the returning read are compared with all three registered targets at once, and a
  // shift only selects among the results.
  logic    write_cur;
  logic    write_next;
  logic    write_after;
  logic    write_beyond;
  logic    return_cur;
  logic    return_next;
  logic    return_after;

  assign returned = fetch_target_q[4];
  assign write_cur = snoop_q & (write_target_q == cur_target_q);
  assign write_next = snoop_q & (write_target_q == next_target_q);
  assign write_after = snoop_q & (write_target_q == after_next_q);
  assign write_beyond = snoop_q & (write_target_q == beyond_q);
  assign return_cur = fetch_q[3] & (returned == cur_target_q);
  assign return_next = fetch_q[3] & (returned == next_target_q);
  assign return_after = fetch_q[3] & (returned == after_next_q);

  assign cur_snoop = (shift ? write_next : write_cur) & ~cur_valid;
  assign next_snoop = (shift ? write_after : write_next) & ~next_valid;
  assign cur_return = (shift ? return_next : return_cur) & cur_pending;
  assign next_return = (shift ? return_after : return_next) & next_pending;

  // A weight that the progress already counts as written is never written again, so a read and a
  // snoop of the same weight exclude each other and the read needs no term of the write port. The
  // reads of a cycle without and with a shift are both formed from registers, and the shift selects.
  logic    hold_cur;
  logic    hold_next;
  logic    shift_cur;
  logic    shift_next;
  target_t hold_target;
  target_t shift_target;

  assign hold_cur = ~cur_valid_q & ~cur_pending_q & cur_stored;
  assign hold_next = ~hold_cur & ~next_valid_q & ~next_pending_q & next_stored
                     & (next_target_q.symbol < symbols_q);
  assign shift_cur = ~next_valid_q & ~next_pending_q & next_stored;
  assign shift_next = ~shift_cur & after_stored & (after_next_q.symbol < symbols_q);
  assign hold_target = hold_cur ? cur_target_q : next_target_q;
  assign shift_target = shift_cur ? next_target_q : after_next_q;
  assign fetch_cur = shift ? shift_cur : hold_cur;
  assign fetch_next = shift ? shift_next : hold_next;
  assign fetch_target = shift ? shift_target : hold_target;

  // The second and third targets of an occasion, ranks 1 and 2 of symbol 0 or the first ranks of the
  // next symbols when N is 1 or 2.
  target_t [2:1] first_targets;

  always_comb begin
    first_targets[1] = {9'd1, 2'd0};
    first_targets[2] = {9'd2, 2'd0};
    if (occ_prbs == 9'd1) begin
      first_targets[1] = {9'd0, 2'd1};
      first_targets[2] = {9'd0, 2'd2};
    end else if (occ_prbs == 9'd2) begin
      first_targets[2] = {9'd0, 2'd1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      cur_target_q <= '0;
      next_target_q <= '0;
      after_next_q <= '0;
      cur_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
      cur_pending_q <= 1'b0;
      next_pending_q <= 1'b0;
    end else if (setup_q) begin
      cur_target_q <= '0;
      next_target_q <= first_targets[1];
      after_next_q <= first_targets[2];
      cur_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
      cur_pending_q <= 1'b0;
      next_pending_q <= 1'b0;
    end else begin
      cur_target_q <= cur_target;
      next_target_q <= next_target;
      if (shift) begin
        after_next_q <= beyond_q;
      end
      cur_valid_q <= cur_valid | cur_snoop | cur_return;
      next_valid_q <= next_valid | next_snoop | next_return;
      cur_pending_q <= (cur_pending & ~cur_return) | fetch_cur;
      next_pending_q <= (next_pending & ~next_return) | fetch_next;
    end
  end

  // Shifts are at least four words apart, so the successor is formed a cycle ahead.
  always_ff @(posedge clk) begin
    beyond_q <= successor(after_next_q, last_rank_q);
  end

  always_ff @(posedge clk) begin
    if (rst || restart || setup_q) begin
      cur_written_q <= 1'b0;
      next_written_q <= 1'b0;
      after_written_q <= 1'b0;
      beyond_written_q <= 1'b0;
      shifted_q <= 1'b0;
    end else begin
      cur_written_q <= stored(cur_target_q) | write_cur;
      next_written_q <= stored(next_target_q) | write_next;
      after_written_q <= stored(after_next_q) | write_after;
      beyond_written_q <= stored(beyond_q) | write_beyond;
      shifted_q <= shift;
    end
  end

  always_ff @(posedge clk) begin
    if (cur_snoop) begin
      cur_weight_q <= write_data_q;
    end else if (cur_return) begin
      cur_weight_q <= wl_rdata;
    end else begin
      cur_weight_q <= cur_weight;
    end
    if (next_snoop) begin
      next_weight_q <= write_data_q;
    end else if (next_return) begin
      next_weight_q <= wl_rdata;
    end
  end

  // WEIGHT READS
  // Rank r of symbol l lies in bank r mod 4, row 66 l + r / 4. The rows of all three targets are formed
  // from registers, and the read only selects one of them.
  function automatic logic [7:0] row_of(input target_t target);
    logic [7:0] base;
    case (target.symbol)
      2'd1: base = 8'd66;
      2'd2: base = 8'd132;
      default: base = 8'd0;
    endcase
    return base + {1'b0, target.rank[8:2]};
  endfunction

  logic [7:0] cur_row;
  logic [7:0] next_row;
  logic [7:0] after_row;
  logic [7:0] fetch_row;

  assign cur_row = row_of(cur_target_q);
  assign next_row = row_of(next_target_q);
  assign after_row = row_of(after_next_q);

  always_comb begin
    if (shift) begin
      fetch_row = shift_cur ? next_row : after_row;
    end else begin
      fetch_row = hold_cur ? cur_row : next_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      wl_req <= 1'b0;
      fetch_q <= '0;
    end else begin
      wl_req <= fetch_cur | fetch_next;
      fetch_q <= {fetch_q[2:1], wl_req};
    end
  end

  // The read's bank, row and target are taken in every cycle, and only wl_req tells a read. The target
  // travels with the read and is back with its data.
  always_ff @(posedge clk) begin
    wl_bank <= fetch_target.rank[1:0];
    wl_row <= fetch_row;
    fetch_target_q[1] <= fetch_target;
    for (int stage = 2; stage <= 4; stage++) begin
      fetch_target_q[stage] <= fetch_target_q[stage - 1];
    end
  end

  // CREDITS
  // A beat takes a credit when it enters the lanes and returns it when it leaves the LLR port, so the
  // packer never overflows while llr_ready is low.
  logic [5:0] credits_q;
  logic [5:0] credits_next;
  logic       credit_q;                    // credits_q is not zero
  logic       beat;

  assign credits_next = credits_q - {5'd0, beat} + {5'd0, pack_credit};

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_q <= 6'(CREDITS);
      credit_q <= 1'b1;
    end else begin
      credits_q <= credits_next;
      credit_q <= credits_next != 6'd0;
    end
  end

  // LANE INPUTS
  // Tag bits are [3] first beat of the occasion, [2] odd RE of the word, [1] half word and [0] final beat.
  logic [1:0] scale_symbol;

  assign scale_symbol = word_symbol_q;

  if (LANES == 2) begin : g_two
    logic go;

    assign go = head_ready_q & credit_q & cur_valid_q & (~straddle_q | next_valid_q);
    assign pop = go;
    assign beat = go;

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_in_valid <= '0;
      end else begin
        lane_in_valid <= {go & ~half_q, go};
      end
    end

    always_ff @(posedge clk) begin
      if (go) begin
        lane_y0[0] <= head_word[31:0];
        lane_y1[0] <= head_word[63:32];
        lane_w0[0] <= cur_weight_q[31:0];
        lane_w1[0] <= cur_weight_q[63:32];
        lane_in_tag[0] <= {word_first_q, 1'b0, half_q, last_word};
        lane_y0[1] <= head_word[95:64];
        lane_y1[1] <= head_word[127:96];
        lane_w0[1] <= straddle_q ? next_weight_q[31:0] : cur_weight_q[31:0];
        lane_w1[1] <= straddle_q ? next_weight_q[63:32] : cur_weight_q[63:32];
        lane_in_tag[1] <= {word_first_q, 1'b1, half_q, last_word};
        for (int lane = 0; lane < 2; lane++) begin
          lane_align0[lane] <= scale_align0[scale_symbol];
          lane_align1[lane] <= scale_align1[scale_symbol];
          lane_shift[lane] <= scale_shift[scale_symbol];
        end
      end
    end

    // CHECKS
    always_ff @(posedge clk) begin
      if (check_enable) begin
        assert (!(head_ready_q && credit_q
                  && ((!cur_valid_q && cur_pending_q) || (straddle_q && !next_valid_q && next_pending_q))));
        assert (!go || scale_valid);
      end
    end
  end else begin : g_one
    // One lane takes the even RE of a word and then the odd one.
    logic phase_q;
    logic go_even;
    logic go_odd;
    logic odd_straddle;

    assign go_even = ~phase_q & head_ready_q & credit_q & cur_valid_q;
    assign go_odd = phase_q & (straddle_q ? next_valid_q : cur_valid_q);
    assign pop = go_odd | (go_even & half_q);
    assign beat = go_even;
    assign odd_straddle = phase_q & straddle_q;

    always_ff @(posedge clk) begin
      if (rst || restart) begin
        phase_q <= 1'b0;
      end else if (go_even && !half_q) begin
        phase_q <= 1'b1;
      end else if (go_odd) begin
        phase_q <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_in_valid <= '0;
      end else begin
        lane_in_valid <= go_even | go_odd;
      end
    end

    always_ff @(posedge clk) begin
      if (go_even || go_odd) begin
        lane_y0[0] <= phase_q ? head_word[95:64] : head_word[31:0];
        lane_y1[0] <= phase_q ? head_word[127:96] : head_word[63:32];
        lane_w0[0] <= odd_straddle ? next_weight_q[31:0] : cur_weight_q[31:0];
        lane_w1[0] <= odd_straddle ? next_weight_q[63:32] : cur_weight_q[63:32];
        lane_in_tag[0] <= {word_first_q, phase_q, half_q, last_word};
        lane_align0[0] <= scale_align0[scale_symbol];
        lane_align1[0] <= scale_align1[scale_symbol];
        lane_shift[0] <= scale_shift[scale_symbol];
      end
    end

    // CHECKS
    always_ff @(posedge clk) begin
      if (check_enable) begin
        assert (!(head_ready_q && credit_q && !phase_q && !cur_valid_q && cur_pending_q));
        assert (!(phase_q && straddle_q && !next_valid_q && next_pending_q));
        assert (!go_even || scale_valid);
      end
    end
  end

  // LANE CLOCK
  // The lanes run from the first weight, one cycle ahead of their first input, until the final beat
  // has left them.
  logic lanes_on_q;

  always_ff @(posedge clk) begin
    if (rst || restart || beat_taken) begin
      lanes_on_q <= 1'b0;
    end else if (cur_snoop || cur_return) begin
      lanes_on_q <= 1'b1;
    end
  end

  assign lane_clock_enable = lanes_on_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(cur_snoop && fetch_cur) && !(next_snoop && fetch_next));
      assert (!progress_valid_q || done_q <= {1'b0, progress_rank_q} + 10'd1);
      assert (!shift || after_next_q == successor(next_target_q, last_rank_q));
      assert (!shift || beyond_q == successor(after_next_q, last_rank_q));
      assert (!(flight_q[2] && count_q == 3'(QUEUE_DEPTH)));
      assert (!pop || end_q == end_now);
      assert (!reading_q || read_last_q == (read_address_q == total_q - 12'd1));
      assert (!rd_req || read_next == read_address_q + 12'd1);
      assert (!(beat && credits_q == 6'd0));
      assert (head_ready_q == (count_q != 3'd0));
      assert (credit_q == (credits_q != 6'd0));
      assert (half_q == (end_q & odd_prbs_q));
      assert (straddle_q == ((word_position_q == 4'd8) & ~half_q));
      assert (finish_q == (word_position_q >= 4'd7));
    end
  end

endmodule
