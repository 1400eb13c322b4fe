// DMRS scrambling sequence, one Gold generator serving while the other is prepared.
module gold_seq (
  input  logic        clk,
  input  logic        rst,
  input  logic        check_enable,   // assertions only
  input  logic        prep_start,
  input  logic [6:0]  prep_slot,
  input  logic [3:0]  prep_symbol,
  input  logic [15:0] prep_nid,
  input  logic [11:0] prep_crb,
  output logic        prep_ready,
  input  logic        sym_start,
  input  logic        step,
  output logic        bit_a,
  output logic        bit_b
);

  // Bit j of a state is x(n + j), so bit 0 is the oldest.
  function automatic logic [30:0] x1_advance(input logic [30:0] state, input int count);
    logic [30:0] value;
    value = state;
    for (int n = 0; n < count; n++) begin
      value = {value[3] ^ value[0], value[30:1]};
    end
    return value;
  endfunction

  function automatic logic [30:0] x2_advance(input logic [30:0] state, input int count);
    logic [30:0] value;
    value = state;
    for (int n = 0; n < count; n++) begin
      value = {value[3] ^ value[2] ^ value[1] ^ value[0], value[30:1]};
    end
    return value;
  endfunction

  // PREPARATION
  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    PRODUCT,
    SEED,
    JUMP,
    READY
  } prep_state_t;

  prep_state_t state;
  logic [6:0]  slot;
  logic [3:0]  symbol;
  logic [15:0] nid;
  logic [11:0] crb;
  logic [13:0] position;                 // 14 slot + symbol + 1, modulo 2**14
  logic [14:0] remaining;                // steps still to advance
  logic [13:0] odd_nid;                  // 2 nid + 1, modulo 2**14
  logic [13:0] product_low;
  logic [6:0]  product_high;
  logic [30:0] prep_x1;
  logic [30:0] prep_x2;

  assign odd_nid = {nid[12:0], 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (prep_start) begin
      state <= CAPTURE;
    end else begin
      case (state)
        CAPTURE: state <= PRODUCT;
        PRODUCT: state <= SEED;
        SEED:    state <= JUMP;
        JUMP:    state <= (remaining == 15'd0) ? READY : JUMP;
        READY:   state <= sym_start ? IDLE : READY;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (prep_start) begin
      slot <= prep_slot;
      symbol <= prep_symbol;
      nid <= prep_nid;
      crb <= prep_crb;
    end
  end

  // Nc = 1600 plus two sequence bits for each of the three DMRS positions of
  // every common resource block below the carrier.
  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      position <= 14'(({7'd0, slot} << 4) - ({7'd0, slot} << 1) + {10'd0, symbol} + 14'd1);
      remaining <= 15'd1600 + ({3'd0, crb} << 2) + ({3'd0, crb} << 1);
    end else if (state == JUMP) begin
      if (remaining[14:7] != 8'd0) begin
        remaining[14:7] <= remaining[14:7] - 8'd1;
      end else if (remaining[6:3] != 4'd0) begin
        remaining[6:3] <= remaining[6:3] - 4'd1;
      end else if (remaining[2:0] != 3'd0) begin
        remaining[2:0] <= remaining[2:0] - 3'd1;
      end
    end
  end

  // c_init is 2**17 (14 slot + l + 1)(2 nid + 1) + 2 nid modulo 2**31, and the
  // two terms never overlap. The 14-bit product is formed from two registered
  // parts, the second needing only the low 7 bits of each factor.
  always_ff @(posedge clk) begin
    if (state == PRODUCT) begin
      product_low <= position * {7'd0, odd_nid[6:0]};
      product_high <= position[6:0] * odd_nid[13:7];
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEED) begin
      prep_x1 <= 31'd1;
      prep_x2 <= {product_low + {product_high, 7'd0}, nid, 1'b0};
    end else if (state == JUMP) begin
      if (remaining[14:7] != 8'd0) begin
        prep_x1 <= x1_advance(prep_x1, 128);
        prep_x2 <= x2_advance(prep_x2, 128);
      end else if (remaining[6:3] != 4'd0) begin
        prep_x1 <= x1_advance(prep_x1, 8);
        prep_x2 <= x2_advance(prep_x2, 8);
      end else if (remaining[2:0] != 3'd0) begin
        prep_x1 <= x1_advance(prep_x1, 1);
        prep_x2 <= x2_advance(prep_x2, 1);
      end
    end
  end

  assign prep_ready = (state == READY);

  // SERVING GENERATOR
  logic [30:0] serve_x1;
  logic [30:0] serve_x2;

  always_ff @(posedge clk) begin
    if (sym_start) begin
      serve_x1 <= prep_x1;
      serve_x2 <= prep_x2;
    end else if (step) begin
      serve_x1 <= x1_advance(serve_x1, 2);
      serve_x2 <= x2_advance(serve_x2, 2);
    end
  end

  assign bit_a = serve_x1[0] ^ serve_x2[0];
  assign bit_b = serve_x1[1] ^ serve_x2[1];

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!sym_start || prep_ready);
    end
  end

endmodule
