// LLR packer with four LLRs a beat, a beat FIFO and the registered LLR port.
module llr_pack
  import langkawi_pkg::*;
#(
  parameter int DEPTH = 12                 // FIFO entries behind the output register
)
(
  input  logic                  clk,
  input  logic                  rst,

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
      if (!rst) begin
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
  localparam int POINTER_BITS = (DEPTH > 8) ? 4 : 3;

  beat_t                   fifo_q [DEPTH];
  logic [POINTER_BITS-1:0] head_q;
  logic [POINTER_BITS-1:0] tail_q;
  logic [POINTER_BITS:0]   count_q;
  logic                    empty;
  logic                    load;
  logic                    from_fifo;
  logic                    bypass;
  logic                    push;
  logic [POINTER_BITS:0]   count_up;
  logic [POINTER_BITS:0]   count_down;

  // The output register takes a beat when it is empty or its beat leaves, first from the FIFO, and
  // straight from the lanes when the FIFO is empty.
  assign empty = count_q == '0;
  assign load = ~llr_valid | llr_ready;
  assign from_fifo = load & ~empty;
  assign bypass = load & empty & beat_valid;
  assign push = beat_valid & ~bypass;
  assign count_up = count_q + 1'b1;
  assign count_down = count_q - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        tail_q <= (tail_q == POINTER_BITS'(DEPTH - 1)) ? '0 : tail_q + 1'b1;
      end
      if (from_fifo) begin
        head_q <= (head_q == POINTER_BITS'(DEPTH - 1)) ? '0 : head_q + 1'b1;
      end
      if (push && !from_fifo) begin
        count_q <= count_up;
      end else if (from_fifo && !push) begin
        count_q <= count_down;
      end
    end
  end

  // Every beat is written at the tail, and the tail moves only when the beat is not taken straight to
  // the output, so llr_ready reaches the pointers alone.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      fifo_q[tail_q] <= beat;
    end
  end

  // OUTPUT REGISTER
  logic        valid_q;
  logic [31:0] data_q;
  logic        last_q;
  logic        half_q;
  beat_t       next_beat;

  assign next_beat = empty ? beat : fifo_q[head_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= ~empty | beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (from_fifo || bypass) begin
      data_q <= next_beat.data;
      last_q <= next_beat.last;
      half_q <= next_beat.half;
    end
  end

  assign llr_valid = valid_q & ~rst;
  assign llr_data = data_q;
  assign llr_last = valid_q & last_q & ~rst;
  assign llr_half = valid_q & half_q & ~rst;

  // EVENTS
  logic transfer;

  assign transfer = llr_valid & llr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_credit <= 1'b0;
      beat_taken <= 1'b0;
      drain_first <= 1'b0;
      drain_last <= 1'b0;
    end else begin
      pack_credit <= transfer;
      beat_taken <= beat_valid & beat.last;
      drain_first <= (from_fifo | bypass) & next_beat.first;
      drain_last <= transfer & last_q;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && count_q == (POINTER_BITS + 1)'(DEPTH)));
    end
  end

endmodule
