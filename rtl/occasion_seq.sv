// Occasion state, scrambling sequence preparation and the conditions for taking REs.
module occasion_seq
  import langkawi_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        check_enable,

  // ARMED AND ACTIVE SETS
  input  logic        armed,
  input  logic        arm_request,
  input  logic        arm_pulse,
  input  logic [1:0]  arm_symbols,
  input  logic [6:0]  arm_slot,
  input  logic [3:0]  arm_start,
  input  logic [15:0] arm_nid,
  input  logic [11:0] arm_crb,
  input  logic        arm_counted,
  input  logic [1:0]  act_symbols,
  input  logic [3:0]  act_start,
  input  logic [6:0]  act_slot,
  input  logic [15:0] act_nid,
  input  logic [11:0] act_crb,
  input  logic [8:0]  act_prbs,

  // OCCASION EVENTS
  input  logic        occ_start,
  input  logic        occ_abort,
  input  logic        rx_done,
  input  logic        drain_first,
  input  logic        drain_last,
  input  logic        sym_end,
  input  logic [1:0]  sym_index,
  input  logic        loop_update,

  // GOLD SEQUENCE
  input  logic        gold_sym_start,
  output logic        gold_prep_start,
  output logic [6:0]  gold_prep_slot,
  output logic [3:0]  gold_prep_symbol,
  output logic [15:0] gold_prep_nid,
  output logic [11:0] gold_prep_crb,
  input  logic        gold_prep_ready,

  // INTAKE AND STATUS
  output logic        intake_ready,
  output logic        next_ready,
  output logic [2:0]  seq_state,
  output logic        seq_ready,
  output logic [7:0]  occ_completed
);

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    ARMED = 3'd1,
    RECEIVE = 3'd2,
    FINISH = 3'd3,
    DRAIN = 3'd4
  } state_t;

  typedef enum logic [1:0] {
    PREP_NONE,
    PREP_FIRST,                            // symbol 0 of the armed occasion
    PREP_NEXT                              // next symbol of the occasion in flight
  } prep_t;

  // OCCASION STATE
  state_t     state_q;
  state_t     state_next;
  logic       done;
  logic [7:0] completed_q;                 // occasions completed, modulo 256

  // An occasion that ends or is aborted leaves the state at ARMED when another arm is pending.
  state_t rest_state;

  always_comb begin
    if (armed) begin
      rest_state = ARMED;
    end else begin
      rest_state = IDLE;
    end
  end

  always_comb begin
    state_next = state_q;
    done = 1'b0;
    case (state_q)
      IDLE: begin
        if (armed) begin
          state_next = ARMED;
        end
      end
      ARMED: begin
        if (occ_start) begin
          state_next = RECEIVE;
        end
      end
      RECEIVE: begin
        if (occ_abort) begin
          state_next = rest_state;
        end else if (rx_done && act_prbs == 9'd0) begin
          done = 1'b1;
          state_next = rest_state;
        end else if (rx_done) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        if (drain_first) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_last) begin
          done = 1'b1;
          state_next = rest_state;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // The completed count moves on the edge that leaves DRAIN or RECEIVE, so that a STATUS read never
  // sees the new state with the old count.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      completed_q <= 8'd0;
    end else begin
      state_q <= state_next;
      if (done) begin
        completed_q <= completed_q + 8'd1;
      end
    end
  end

  assign seq_state = state_q;
  assign occ_completed = completed_q;

  // LOOP UPDATES OWED
  // Every complete symbol after the first gives one loop update, also in an empty or aborted occasion.
  // The next occasion may start only once they have all been made, because it clears THETA and PHI and
  // takes FREQ as it stands.
  logic [1:0] owed_q;
  logic       owed_add;

  assign owed_add = sym_end & (sym_index != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      owed_q <= 2'd0;
    end else if (owed_add && !loop_update) begin
      owed_q <= owed_q + 2'd1;
    end else if (loop_update && !owed_add) begin
      owed_q <= owed_q - 2'd1;
    end
  end

  // SEQUENCE PREPARATION
  // The generator that is not serving holds either the next symbol of the occasion in flight or, once
  // the final symbol is being served, symbol 0 of the armed occasion.
  prep_t      kind_q;
  logic [1:0] prepared_q;                  // symbol index that a PREP_NEXT holds
  logic       serving_last_q;              // no later symbol of the occasion needs the free generator
  logic       arm_pending_q;               // an arm whose symbol 0 has not been served yet
  logic       consume_first;
  logic [1:0] served;
  logic [1:0] symbols;
  logic       want_next;
  logic       want_first;
  logic       prepared;

  assign consume_first = gold_sym_start & (kind_q == PREP_FIRST);
  assign served = (kind_q == PREP_FIRST) ? 2'd0 : prepared_q;
  assign symbols = (kind_q == PREP_FIRST) ? arm_symbols : act_symbols;
  assign want_next = gold_sym_start & ({1'b0, served} + 3'd1 < {1'b0, symbols});
  assign want_first = arm_pending_q & serving_last_q & (kind_q == PREP_NONE) & ~gold_sym_start & ~arm_pulse;
  assign prepared = gold_prep_ready & ~gold_prep_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      kind_q <= PREP_NONE;
      prepared_q <= 2'd0;
      serving_last_q <= 1'b1;
      arm_pending_q <= 1'b0;
      gold_prep_start <= 1'b0;
    end else begin
      gold_prep_start <= want_next | want_first;

      if (gold_sym_start && want_next) begin
        kind_q <= PREP_NEXT;
        prepared_q <= served + 2'd1;
        serving_last_q <= 1'b0;
      end else if (gold_sym_start) begin
        kind_q <= PREP_NONE;
        prepared_q <= served + 2'd1;
        serving_last_q <= 1'b1;
      end else if (want_first) begin
        kind_q <= PREP_FIRST;
      end else if ((occ_abort && kind_q == PREP_NEXT) || (arm_pulse && kind_q == PREP_FIRST)) begin
        kind_q <= PREP_NONE;
      end
      if (occ_abort && !gold_sym_start) begin
        serving_last_q <= 1'b1;
      end

      if (arm_pulse) begin
        arm_pending_q <= 1'b1;
      end else if (consume_first) begin
        arm_pending_q <= 1'b0;
      end
    end
  end

  // Symbol 1 is prepared while symbol 0 is served, before the active set is loaded, so it takes the
  // armed set, which cannot change in that window.
  always_ff @(posedge clk) begin
    if (want_next) begin
      if (kind_q == PREP_FIRST) begin
        gold_prep_slot <= arm_slot;
        gold_prep_symbol <= arm_start + 4'd1;
        gold_prep_nid <= arm_nid;
        gold_prep_crb <= arm_crb;
      end else begin
        gold_prep_slot <= act_slot;
        gold_prep_symbol <= act_start + {2'd0, served} + 4'd1;
        gold_prep_nid <= act_nid;
        gold_prep_crb <= act_crb;
      end
    end else if (want_first) begin
      gold_prep_slot <= arm_slot;
      gold_prep_symbol <= arm_start;
      gold_prep_nid <= arm_nid;
      gold_prep_crb <= arm_crb;
    end
  end

  // START CONDITIONS
  // STATUS drops the ready flag on the edge that leaves ARMED, so it ignores the start in flight.
  logic sequence_ready;
  logic ready_first;

  assign sequence_ready = arm_pending_q & arm_counted & (kind_q == PREP_FIRST) & prepared & ~arm_request
                          & ~arm_pulse;
  assign ready_first = sequence_ready & ~gold_sym_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_ready <= 1'b0;
      intake_ready <= 1'b0;
      next_ready <= 1'b0;
    end else begin
      seq_ready <= sequence_ready;
      intake_ready <= ready_first & (state_q == ARMED) & (owed_q == 2'd0);
      next_ready <= (kind_q == PREP_NEXT) & prepared & ~gold_sym_start & ~occ_abort;
    end
  end

  // CHECKS
  // Symbol 1 of a starting occasion is prepared from the armed set, which no arm may have changed.
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!gold_sym_start || (gold_prep_ready && kind_q != PREP_NONE));
      assert (!(gold_sym_start && kind_q == PREP_FIRST && arm_pulse));
      assert (!(loop_update && owed_q == 2'd0));
      assert (owed_q != 2'd3);
    end
  end

endmodule
