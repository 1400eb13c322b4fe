// RE intake with symbol counting, CORESET filter, DMRS hand-off and data word packing.
module intake
  import langkawi_pkg::*;
(
  input  logic                clk,
  input  logic                port_rst,        // early copy of rst, for re_ready
  input  logic                rst,
  input  logic                check_enable,

  // RE INPUT
  input  logic                re_valid,
  output logic                re_ready,
  input  logic [31:0]         re_data0,
  input  logic [31:0]         re_data1,
  input  logic                re_sos,
  input  logic                re_first,
  input  logic [3:0]          re_exp0,
  input  logic [3:0]          re_exp1,

  // OCCASION
  input  logic                intake_ready,
  input  logic                next_ready,
  input  logic                armed,
  input  logic                arm_prb0,
  input  logic [1:0]          act_symbols,
  input  logic [8:0]          act_carrier_prbs,
  input  logic [MAX_PRBS-1:0] act_bitmap,
  output logic                occ_start,
  output logic                occ_abort,
  output logic                err_short,
  output logic                err_first,
  output logic                rx_done,

  // GOLD SEQUENCE
  output logic                gold_sym_start,
  output logic                gold_step,
  input  logic                gold_a,
  input  logic                gold_b,

  // ESTIMATOR
  output logic                sym_start,
  output logic [1:0]          sym_index,
  output logic [3:0]          sym_exp0,
  output logic [3:0]          sym_exp1,
  output logic                sym_end,
  output logic                dmrs_valid,
  output logic [31:0]         dmrs_y0,
  output logic [31:0]         dmrs_y1,
  output logic [1:0]          dmrs_slot,
  output logic [8:0]          dmrs_rank,
  output logic                dmrs_a,
  output logic                dmrs_b,

  // DATA STORE
  output logic                buf_write,
  output logic [11:0]         buf_address,
  output logic [127:0]        buf_data
);

  // INPUT REGISTERS
  logic        ready_q;
  logic        window_q;                   // a transfer now may start the armed occasion
  logic        transfer;
  logic        in_valid;
  logic [31:0] in_data0;
  logic [31:0] in_data1;
  logic        in_sos;
  logic        in_first;
  logic [3:0]  in_exp0;
  logic [3:0]  in_exp1;
  logic        in_window;

  assign re_ready = ready_q;
  assign transfer = re_valid & re_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    in_data0 <= re_data0;
    in_data1 <= re_data1;
    in_sos <= re_sos;
    in_first <= re_first;
    in_exp0 <= re_exp0;
    in_exp1 <= re_exp1;
    in_window <= window_q;
  end

  // RECEPTION STATE
  logic        receiving_q;
  logic        in_symbol_q;                // the current symbol still expects REs
  logic [1:0]  symbol_q;
  logic [3:0]  subcarrier_q;
  logic [8:0]  prb_q;
  logic [8:0]  rank_q;
  logic        coreset_q;                  // current PRB is in the CORESET
  logic        half_q;                     // an even data RE waits for its pair
  logic [11:0] address_q;
  logic [11:0] address_plus_q;             // address_q + 1, so that a write only selects
  logic        next_coreset_q;             // PRB after the current one is in the CORESET
  logic        last_prb_q;                 // current PRB is the carrier's last

  // TRANSFER CLASSES
  logic start_occasion;
  logic start_symbol;
  logic abort_first;
  logic abort_short;
  logic member;
  logic symbol_begin;
  logic take;

  assign start_occasion = in_valid & ~receiving_q & in_sos & in_first & in_window;
  assign abort_first = in_valid & receiving_q & in_sos & in_first;
  assign abort_short = in_valid & receiving_q & in_sos & ~in_first & in_symbol_q;
  assign start_symbol = in_valid & receiving_q & in_sos & ~in_first & ~in_symbol_q & next_ready;
  assign member = in_valid & receiving_q & ~in_sos & in_symbol_q;
  assign symbol_begin = start_occasion | start_symbol;
  assign take = symbol_begin | member;

  // POSITION OF THE RE
  logic [3:0]  subcarrier;
  logic [8:0]  prb;
  logic [8:0]  rank;
  logic        in_coreset;
  logic [1:0]  symbol;
  logic        half;
  logic [11:0] address;
  logic [11:0] address_plus;
  logic [11:0] address_step;
  logic        dmrs;
  logic        data;
  logic        last_subcarrier;
  logic        last_re;
  logic        final_symbol;
  logic        write_word;

  // The active set is loaded only after the occasion's first RE, so that RE takes its PRB 0 bit from
  // the armed set. Every other use of the active set comes ten or more cycles later.
  assign subcarrier = symbol_begin ? 4'd0 : subcarrier_q;
  assign prb = symbol_begin ? 9'd0 : prb_q;
  assign rank = symbol_begin ? 9'd0 : rank_q;
  assign in_coreset = start_occasion ? arm_prb0 : (start_symbol ? act_bitmap[0] : coreset_q);
  assign symbol = start_occasion ? 2'd0 : (start_symbol ? symbol_q + 2'd1 : symbol_q);
  assign half = ~start_occasion & half_q;
  assign address = start_occasion ? 12'd0 : address_q;
  assign address_plus = start_occasion ? 12'd1 : address_plus_q;
  assign address_step = start_occasion ? 12'd2 : address_q + 12'd2;

  assign dmrs = (subcarrier == 4'd1) | (subcarrier == 4'd5) | (subcarrier == 4'd9);
  assign data = take & ~dmrs & in_coreset;
  assign last_subcarrier = subcarrier == 4'd11;
  assign last_re = take & last_subcarrier & last_prb_q;
  assign final_symbol = symbol == act_symbols - 2'd1;

  // A symbol's last word is written half full when its data RE count is odd.
  assign write_word = (data & half) | (last_re & (data | half));

  always_ff @(posedge clk) begin
    if (rst) begin
      receiving_q <= 1'b0;
      in_symbol_q <= 1'b0;
      symbol_q <= 2'd0;
      subcarrier_q <= 4'd0;
      prb_q <= 9'd0;
      rank_q <= 9'd0;
      coreset_q <= 1'b0;
      half_q <= 1'b0;
      address_q <= 12'd0;
      address_plus_q <= 12'd1;
    end else begin
      if (start_occasion) begin
        receiving_q <= 1'b1;
      end else if (abort_first || abort_short || (last_re && final_symbol)) begin
        receiving_q <= 1'b0;
      end
      if (symbol_begin) begin
        in_symbol_q <= 1'b1;
      end else if (abort_first || abort_short || last_re) begin
        in_symbol_q <= 1'b0;
      end
      if (take) begin
        symbol_q <= symbol;
        half_q <= ~last_re & (half ^ data);
        if (last_subcarrier) begin
          subcarrier_q <= 4'd0;
          prb_q <= prb + 9'd1;
          rank_q <= rank + {8'd0, in_coreset};
          coreset_q <= next_coreset_q;
        end else begin
          subcarrier_q <= subcarrier + 4'd1;
          prb_q <= prb;
          rank_q <= rank;
          coreset_q <= in_coreset;
        end
      end
      if (write_word) begin
        address_q <= address_plus;
        address_plus_q <= address_step;
      end else begin
        address_q <= address;
        address_plus_q <= address_plus;
      end
    end
  end

  // A PRB lasts at least 12 cycles, so its flags are looked up from the registered PRB number. The next
  // PRB's bitmap bit takes three steps (its number, the 32-bit word that holds it, the bit).
  localparam int BITMAP_BITS = BITMAP_WORDS * 32;

  logic [BITMAP_BITS-1:0] bitmap_words;
  logic [9:0]             next_prb_q;
  logic [31:0]            next_word_q;
  logic [4:0]             next_bit_q;
  logic                   next_inside_q;            // the next PRB is below MAX_PRBS

  assign bitmap_words = BITMAP_BITS'(act_bitmap);

  always_ff @(posedge clk) begin
    last_prb_q <= prb_q == act_carrier_prbs - 9'd1;
    next_prb_q <= {1'b0, prb_q} + 10'd1;
    next_word_q <= bitmap_words[32 * next_prb_q[8:5] +: 32];
    next_bit_q <= next_prb_q[4:0];
    next_inside_q <= next_prb_q < 10'(MAX_PRBS);
    next_coreset_q <= next_inside_q & next_word_q[next_bit_q];
  end

  // ESTIMATOR OUTPUTS
  always_ff @(posedge clk) begin
    if (rst) begin
      occ_start <= 1'b0;
      occ_abort <= 1'b0;
      err_first <= 1'b0;
      err_short <= 1'b0;
      rx_done <= 1'b0;
      sym_start <= 1'b0;
      sym_end <= 1'b0;
      dmrs_valid <= 1'b0;
      buf_write <= 1'b0;
    end else begin
      occ_start <= start_occasion;
      occ_abort <= abort_first | abort_short;
      err_first <= abort_first;
      err_short <= abort_short;
      rx_done <= last_re & final_symbol;
      sym_start <= symbol_begin;
      sym_end <= last_re;
      dmrs_valid <= take & dmrs & in_coreset;
      buf_write <= write_word;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_begin) begin
      sym_index <= symbol;
      sym_exp0 <= in_exp0;
      sym_exp1 <= in_exp1;
    end
    dmrs_y0 <= in_data0;
    dmrs_y1 <= in_data1;
    dmrs_slot <= subcarrier[3:2];
    dmrs_rank <= rank;
    dmrs_a <= gold_a;
    dmrs_b <= gold_b;
  end

  // Steps come for every DMRS position of the carrier, in the CORESET or not.
  assign gold_sym_start = symbol_begin;
  assign gold_step = take & dmrs;

  // DATA WORDS
  always_ff @(posedge clk) begin
    if (data && !half) begin
      buf_data[63:0] <= {in_data1, in_data0};
    end
    if (data && half) begin
      buf_data[127:64] <= {in_data1, in_data0};
    end
    if (write_word) begin
      buf_address <= address;
    end
  end

  // RE READY
  // re_ready is a register, so the transfer that completes a symbol is looked at one cycle ahead
  // through re_valid itself. Everything else comes from the state after the RE in the input register.
  logic       receiving_next;
  logic       in_symbol_next;
  logic [1:0] symbol_next;
  logic       one_left_next;
  logic       final_next;
  logic       ready_now;
  logic       ready_after;

  assign receiving_next = start_occasion | (receiving_q & ~abort_first & ~abort_short & ~(last_re & final_symbol));
  assign in_symbol_next = symbol_begin | (in_symbol_q & ~abort_first & ~abort_short & ~last_re);
  assign symbol_next = take ? symbol : symbol_q;
  assign one_left_next = in_symbol_next & last_prb_q
                         & (take ? (subcarrier == 4'd10) : (subcarrier_q == 4'd11));
  assign final_next = symbol_next == act_symbols - 2'd1;
  assign ready_now = receiving_next ? (in_symbol_next | next_ready) : (~armed | intake_ready);
  assign ready_after = final_next ? ~armed : next_ready;

  // port_rst clears re_ready a cycle before the rest of the core enters reset. After the release the
  // state that re_ready is formed from keeps its reset values for one more cycle, so re_ready cannot
  // rise before the core has left reset.
  // A transfer that aborts the occasion is looked at ahead as well. The RE after it cannot start the
  // armed occasion, whose start conditions are formed from the state after the abort, so re_ready
  // falls and that RE waits for them.
  logic ready_taken;                       // next re_ready after a transfer
  logic abort_next;                        // the transfer aborts the occasion

  assign ready_taken = one_left_next ? ready_after : ready_now;
  assign abort_next = re_sos & receiving_next & (re_first | in_symbol_next);

  always_ff @(posedge clk) begin
    if (port_rst) begin
      ready_q <= 1'b0;
    end else if (transfer && abort_next) begin
      ready_q <= ~armed;
    end else if (transfer) begin
      ready_q <= ready_taken;
    end else begin
      ready_q <= ready_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_q <= 1'b0;
    end else begin
      window_q <= ~receiving_next & intake_ready;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(in_valid && receiving_q && in_sos && !in_first && !in_symbol_q && !next_ready));
    end
  end

endmodule
