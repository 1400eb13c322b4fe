// LLR packer with four LLRs a beat, a beat FIFO and the registered LLR port.
module llr_pack
  import langkawi_pkg::*;
#(
  parameter int DEPTH = 12                 // FIFO entries behind the output register
)
(
  input  logic                  clk,
  input  logic                  port_rst,     // early copy of rst, for the LLR port
  input  logic                  rst,
  input  logic                  check_enable,

  // LANES
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0][7:0] lane_re,
  input  logic [LANES-1:0][7:0] lane_im,
  input  logic [LANES-1:0][3:0] lane_tag,

  // DRAIN AND SEQUENCE
  output logic                  pack_credit,
  output logic                  beat_taken,
  output logic                  drain_first,
  output logic                  drain_last,

  // LLR OUTPUT
  output logic                  llr_valid,
  input  logic                  llr_ready,
  output logic [31:0]           llr_data,
  output logic                  llr_last,
  output logic                  llr_half
);

  typedef struct packed {
    logic        first;
    logic        half;
    logic        last;
    logic [31:0] data;
  } beat_t;

  // BEAT ASSEMBLY
  // Tag bits are [3] first beat of the occasion, [2] odd RE of the word, [1] half word and [0] final beat.
  logic  beat_valid;
  beat_t beat;

  if (LANES == 2) begin : g_two
    assign beat_valid = lane_valid[0];
    assign beat.first = lane_tag[0][3];
    assign beat.half = lane_tag[0][1];
    assign beat.last = lane_tag[0][0];
    assign beat.data = {lane_valid[1] ? {lane_im[1], lane_re[1]} : 16'd0, lane_im[0], lane_re[0]};

    // Both lanes take a word in the same cycle and have the same latency.
    always_ff @(posedge clk) begin
      if (check_enable) begin
        assert (lane_valid[1] == (lane_valid[0] && !lane_tag[0][1]));
        assert (!lane_valid[1] || lane_tag[1] == (lane_tag[0] | 4'b0100));
      end
    end
  end else begin : g_one
    // The even RE waits for the odd one, unless it is a half word's only RE.
    logic [15:0] low_q;

    always_ff @(posedge clk) begin
      if (lane_valid[0] && !lane_tag[0][2]) begin
        low_q <= {lane_im[0], lane_re[0]};
      end
    end

    assign beat_valid = lane_valid[0] & (lane_tag[0][2] | lane_tag[0][1]);
    assign beat.first = lane_tag[0][3];
    assign beat.half = lane_tag[0][1];
    assign beat.last = lane_tag[0][0];
    assign beat.data = lane_tag[0][2] ? {lane_im[0], lane_re[0], low_q} : {16'd0, lane_im[0], lane_re[0]};
  end

  // FIFO
  // Every beat enters the FIFO. llr_ready only advances the output register and the read side, and
  // their next values are prepared from registers, so the port input passes a few gates.
  localparam int POINTER_BITS = (DEPTH > 8) ? 4 : 3;

  beat_t                   fifo_q [DEPTH];
  logic [POINTER_BITS-1:0] head_q;
  logic [POINTER_BITS-1:0] tail_q;
  logic [POINTER_BITS:0]   count_q;
  logic                    filled_q;             // count_q is not zero
  logic                    valid_q;
  logic                    advance;
  logic                    pop;
  beat_t                   head_beat;
  logic [POINTER_BITS-1:0] head_step;
  logic [POINTER_BITS-1:0] tail_step;
  logic [POINTER_BITS:0]   count_kept;           // count after the push alone
  logic [POINTER_BITS:0]   count_popped;         // count after the push and a pop

  assign advance = ~valid_q | llr_ready;
  assign pop = advance & filled_q;
  assign head_beat = fifo_q[head_q];
  assign head_step = (head_q == POINTER_BITS'(DEPTH - 1)) ? '0 : head_q + 1'b1;
  assign tail_step = (tail_q == POINTER_BITS'(DEPTH - 1)) ? '0 : tail_q + 1'b1;
  assign count_kept = count_q + {{POINTER_BITS{1'b0}}, beat_valid};
  assign count_popped = count_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      filled_q <= 1'b0;
    end else begin
      if (beat_valid) begin
        tail_q <= tail_step;
      end
      if (pop) begin
        head_q <= head_step;
        count_q <= count_popped;
        filled_q <= count_popped != '0;
      end else begin
        count_q <= count_kept;
        filled_q <= count_kept != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      fifo_q[tail_q] <= beat;
    end
  end

  // OUTPUT REGISTER
  logic [31:0] data_q;
  logic        last_q;
  logic        half_q;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
      half_q <= 1'b0;
    end else if (advance) begin
      valid_q <= filled_q;
      last_q <= filled_q & head_beat.last;
      half_q <= filled_q & head_beat.half;
    end
  end

  // The data follow the FIFO head on every advance, also when the FIFO is empty and llr_valid falls.
  always_ff @(posedge clk) begin
    if (advance) begin
      data_q <= head_beat.data;
    end
  end

  assign llr_valid = valid_q;
  assign llr_data = data_q;
  assign llr_last = last_q;
  assign llr_half = half_q;

  // EVENTS
  logic transfer;

  assign transfer = valid_q & llr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_credit <= 1'b0;
      beat_taken <= 1'b0;
      drain_first <= 1'b0;
      drain_last <= 1'b0;
    end else begin
      pack_credit <= transfer;
      beat_taken <= beat_valid & beat.last;
      drain_first <= pop & head_beat.first;
      drain_last <= transfer & last_q;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(beat_valid && !pop && count_q == (POINTER_BITS + 1)'(DEPTH)));
    end
  end

endmodule
