// Register file with the staged, armed and active occasion sets.
module ctrl_regs
  import langkawi_pkg::*;
(
  input  logic                clk,
  input  logic                port_rst,                // early copy of rst, for core_ack
  input  logic                rst,

  // REGISTER ACCESS
  input  logic                core_req,
  input  logic                core_write,
  input  logic [7:0]          core_addr,
  input  logic [31:0]         core_wdata,
  output logic                core_ack,
  output logic [31:0]         core_rdata,

  // STATUS AND LOOP STATE
  input  logic [2:0]          seq_state,
  input  logic                seq_ready,
  input  logic                err_short,
  input  logic                err_first,
  input  logic                occ_start,
  input  logic [7:0]          occ_completed,
  input  logic [15:0]         loop_freq,
  input  logic [15:0]         loop_abs,
  input  logic [15:0]         loop_theta1,
  input  logic [15:0]         loop_theta2,
  input  logic [15:0]         loop_phi1,
  input  logic [15:0]         loop_phi2,
  output logic                freq_write,
  output logic                abs_write,
  output logic [15:0]         host_phase,

  // ARMED SET
  output logic                armed,
  output logic                arm_request,
  output logic                arm_pulse,
  output logic [1:0]          arm_symbols,
  output logic [6:0]          arm_slot,
  output logic [3:0]          arm_start,
  output logic [15:0]         arm_nid,
  output logic [11:0]         arm_crb,
  output logic                arm_prb0,
  output logic                arm_counted,

  // ACTIVE SET
  output logic [1:0]          act_symbols,
  output logic [3:0]          act_start,
  output logic [6:0]          act_slot,
  output logic [15:0]         act_nid,
  output logic [8:0]          act_carrier_prbs,
  output logic [11:0]         act_crb,
  output logic [15:0]         act_kp,
  output logic [15:0]         act_ki,
  output logic [5:0]          act_offset,
  output logic [MAX_PRBS-1:0] act_bitmap,
  output logic [8:0]          act_prbs,
  output logic [1:0]          wg_symbols,              // weight generator's copy of act_symbols
  output logic [8:0]          wg_prbs                  // weight generator's copy of act_prbs
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_OCC_CFG = 8'h02;
  localparam logic [7:0] ADDR_SCRAMBLE = 8'h03;
  localparam logic [7:0] ADDR_CARRIER = 8'h04;
  localparam logic [7:0] ADDR_LOOP_GAIN = 8'h05;
  localparam logic [7:0] ADDR_LLR_SCALE = 8'h06;
  localparam logic [7:0] ADDR_BITMAP = 8'h08;
  localparam logic [7:0] ADDR_FREQ = 8'h20;
  localparam logic [7:0] ADDR_ABS_PHASE = 8'h21;
  localparam logic [7:0] ADDR_THETA = 8'h22;
  localparam logic [7:0] ADDR_PHI = 8'h23;

  localparam int BITMAP_BITS = BITMAP_WORDS * 32;

  // ACCESS HANDSHAKE
  logic       ack_q;
  logic       arm_wait_q;                  // arm written, start conditions being withdrawn
  logic [1:0] arm_delay_q;
  logic [2:0] settle_q;                    // cycles since the core left reset, up to 7
  logic       access;
  logic       write_access;
  logic       arm_access;
  logic       arm_load;

  // An arm is carried out four cycles after its write. In those cycles the RE start window closes, so
  // that an occasion that starts meanwhile sees one armed set from its first RE on. No request is taken
  // in the first 7 cycles after a core reset, because the host may still be sampling core_rdata for an
  // acknowledge sent before the reset while the core carries the same request out again.
  assign access = core_req & ~ack_q & ~arm_wait_q & (settle_q == 3'd7);
  assign write_access = access & core_write;
  assign arm_access = write_access & (core_addr == ADDR_CTRL) & core_wdata[0];
  assign arm_load = arm_wait_q & (arm_delay_q == 2'd3);

  // The acknowledge falls with the early reset, so that the host sees it low from the edge on which
  // the rest of the core enters reset.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      ack_q <= 1'b0;
    end else if ((access && !arm_access) || arm_load) begin
      ack_q <= 1'b1;
    end else if (!core_req) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arm_wait_q <= 1'b0;
      arm_delay_q <= 2'd0;
      settle_q <= 3'd0;
    end else begin
      if (settle_q != 3'd7) begin
        settle_q <= settle_q + 3'd1;
      end
      if (arm_access) begin
        arm_wait_q <= 1'b1;
      end else if (arm_load) begin
        arm_wait_q <= 1'b0;
      end
      if (arm_wait_q) begin
        arm_delay_q <= arm_delay_q + 2'd1;
      end else begin
        arm_delay_q <= 2'd0;
      end
    end
  end

  assign core_ack = ack_q;
  assign arm_request = arm_wait_q;

  // STAGED SET
  logic [1:0]             symbols_s;
  logic [3:0]             start_s;
  logic [6:0]             slot_s;
  logic [15:0]            nid_s;
  logic [8:0]             prbs_s;
  logic [11:0]            crb_s;
  logic [15:0]            kp_s;
  logic [15:0]            ki_s;
  logic [5:0]             offset_s;
  logic [MAX_PRBS-1:0]    bitmap_s;
  logic [BITMAP_BITS-1:0] bitmap_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbols_s <= 2'd1;
      start_s <= 4'd0;
      slot_s <= 7'd0;
      nid_s <= 16'd0;
      prbs_s <= 9'd264;
      crb_s <= 12'd0;
      kp_s <= 16'h6000;
      ki_s <= 16'h1000;
      offset_s <= 6'h3d;
      bitmap_s <= '0;
    end else if (write_access) begin
      case (core_addr)
        ADDR_OCC_CFG: begin
          symbols_s <= core_wdata[1:0];
          start_s <= core_wdata[7:4];
          slot_s <= core_wdata[14:8];
        end
        ADDR_SCRAMBLE: begin
          nid_s <= core_wdata[15:0];
        end
        ADDR_CARRIER: begin
          prbs_s <= core_wdata[8:0];
          crb_s <= core_wdata[27:16];
        end
        ADDR_LOOP_GAIN: begin
          kp_s <= core_wdata[15:0];
          ki_s <= core_wdata[31:16];
        end
        ADDR_LLR_SCALE: begin
          offset_s <= core_wdata[5:0];
        end
        default: begin
          for (int word = 0; word < BITMAP_WORDS; word++) begin
            if (core_addr == ADDR_BITMAP + 8'(word)) begin
              for (int bit_index = 0; bit_index < 32; bit_index++) begin
                if (32 * word + bit_index < MAX_PRBS) begin
                  bitmap_s[32 * word + bit_index] <= core_wdata[bit_index];
                end
              end
            end
          end
        end
      endcase
    end
  end

  assign bitmap_read = BITMAP_BITS'(bitmap_s);

  // ARMED SET
  logic                   armed_q;
  logic [1:0]             symbols_a;
  logic [3:0]             start_a;
  logic [6:0]             slot_a;
  logic [15:0]            nid_a;
  logic [8:0]             carrier_a;
  logic [11:0]            crb_a;
  logic [15:0]            kp_a;
  logic [15:0]            ki_a;
  logic [5:0]             offset_a;
  logic [MAX_PRBS-1:0]    bitmap_a;
  logic [8:0]             prbs_a;

  // An arm in the cycle of an occasion start stays pending for the next occasion.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q <= 1'b0;
    end else if (arm_load) begin
      armed_q <= 1'b1;
    end else if (occ_start) begin
      armed_q <= 1'b0;
    end
  end

  // The armed set has no reset, because an occasion starts only from an arm, which loads it.
  always_ff @(posedge clk) begin
    if (arm_load) begin
      symbols_a <= (symbols_s == 2'd0) ? 2'd1 : symbols_s;
      start_a <= start_s;
      slot_a <= slot_s;
      nid_a <= nid_s;
      if (prbs_s == 9'd0) begin
        carrier_a <= 9'd1;
      end else if (prbs_s > 9'(MAX_PRBS)) begin
        carrier_a <= 9'(MAX_PRBS);
      end else begin
        carrier_a <= prbs_s;
      end
      crb_a <= crb_s;
      kp_a <= kp_s;
      ki_a <= ki_s;
      offset_a <= offset_s;
      bitmap_a <= bitmap_s;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arm_pulse <= 1'b0;
    end else begin
      arm_pulse <= arm_load;
    end
  end

  assign armed = armed_q;
  assign arm_symbols = symbols_a;
  assign arm_slot = slot_a;
  assign arm_start = start_a;
  assign arm_nid = nid_a;
  assign arm_crb = crb_a;
  assign arm_prb0 = bitmap_a[0];

  // CORESET SIZE
  // The PRBs of the armed bitmap below P are counted one 32-bit word a cycle after the arm, in five
  // steps (limit, mask, count each byte, add the bytes, accumulate).
  logic                   counting_q;
  logic [3:0]             count_word_q;
  logic                   counted_q;
  logic [BITMAP_BITS-1:0] count_bitmap;
  logic [3:0]             limit_word_q;
  logic [9:0]             limit_q;                 // PRBs of the carrier from the word's first bit on
  logic [31:0]            count_mask;
  logic [31:0]            masked_q;
  logic [3:0][3:0]        byte_ones_q;
  logic [5:0]             word_ones_q;
  logic [3:0]             count_step_q;            // limit, masked word, byte counts and word count in flight
  logic [3:0]             count_last_q;            // the word in that step is the last one

  function automatic logic [3:0] ones8(input logic [7:0] bits);
    logic [3:0][1:0] pairs;
    logic [1:0][2:0] quads;
    for (int i = 0; i < 4; i++) begin
      pairs[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      quads[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
    end
    return {1'b0, quads[0]} + {1'b0, quads[1]};
  endfunction

  assign count_bitmap = BITMAP_BITS'(bitmap_a);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      count_mask[i] = !limit_q[9] && (limit_q > 10'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counting_q <= 1'b0;
      count_word_q <= 4'd0;
      count_step_q <= 4'd0;
      count_last_q <= 4'd0;
      counted_q <= 1'b0;
      prbs_a <= 9'd0;
    end else if (arm_load) begin
      counting_q <= 1'b1;
      count_word_q <= 4'd0;
      count_step_q <= 4'd0;
      count_last_q <= 4'd0;
      counted_q <= 1'b0;
      prbs_a <= 9'd0;
    end else begin
      if (counting_q) begin
        count_word_q <= count_word_q + 4'd1;
        counting_q <= count_word_q != 4'(BITMAP_WORDS - 1);
      end
      count_step_q <= {count_step_q[2:0], counting_q};
      count_last_q <= {count_last_q[2:0], counting_q && count_word_q == 4'(BITMAP_WORDS - 1)};
      if (count_step_q[3]) begin
        prbs_a <= prbs_a + {3'd0, word_ones_q};
      end
      if (count_last_q[3]) begin
        counted_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    limit_word_q <= count_word_q;
    limit_q <= {1'b0, carrier_a} - {1'b0, count_word_q, 5'd0};
    masked_q <= count_bitmap[32 * limit_word_q +: 32] & count_mask;
    for (int i = 0; i < 4; i++) begin
      byte_ones_q[i] <= ones8(masked_q[8 * i +: 8]);
    end
    word_ones_q <= ({2'd0, byte_ones_q[0]} + {2'd0, byte_ones_q[1]})
                   + ({2'd0, byte_ones_q[2]} + {2'd0, byte_ones_q[3]});
  end

  assign arm_counted = counted_q;

  // ACTIVE SET
  always_ff @(posedge clk) begin
    if (rst) begin
      act_symbols <= 2'd1;
      act_start <= 4'd0;
      act_slot <= 7'd0;
      act_nid <= 16'd0;
      act_carrier_prbs <= 9'd264;
      act_crb <= 12'd0;
      act_kp <= 16'h6000;
      act_ki <= 16'h1000;
      act_offset <= 6'h3d;
      act_bitmap <= '0;
      act_prbs <= 9'd0;
    end else if (occ_start) begin
      act_symbols <= symbols_a;
      act_start <= start_a;
      act_slot <= slot_a;
      act_nid <= nid_a;
      act_carrier_prbs <= carrier_a;
      act_crb <= crb_a;
      act_kp <= kp_a;
      act_ki <= ki_a;
      act_offset <= offset_a;
      act_bitmap <= bitmap_a;
      act_prbs <= prbs_a;
    end
  end

  // The weight generator has its own copies, which can be placed beside it and keep its decode off the
  // shared nets. They are reset because the generator's idle decode reads them in the cycles after an
  // occasion start, before the new values arrive, and an unknown there would spread into its state.
  always_ff @(posedge clk) begin
    if (rst) begin
      wg_symbols <= 2'd1;
      wg_prbs <= 9'd0;
    end else if (occ_start) begin
      wg_symbols <= symbols_a;
      wg_prbs <= prbs_a;
    end
  end

  // STATUS
  logic       err_short_q;
  logic       err_first_q;
  logic       clear_short;
  logic       clear_first;

  assign clear_short = write_access & (core_addr == ADDR_STATUS) & core_wdata[8];
  assign clear_first = write_access & (core_addr == ADDR_STATUS) & core_wdata[9];

  // A new error wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      err_short_q <= 1'b0;
      err_first_q <= 1'b0;
    end else begin
      err_short_q <= err_short | (err_short_q & ~clear_short);
      err_first_q <= err_first | (err_first_q & ~clear_first);
    end
  end

  // LOOP STATE WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
      freq_write <= 1'b0;
      abs_write <= 1'b0;
    end else begin
      freq_write <= write_access & (core_addr == ADDR_FREQ);
      abs_write <= write_access & (core_addr == ADDR_ABS_PHASE);
    end
  end

  always_ff @(posedge clk) begin
    if (write_access) begin
      host_phase <= core_wdata[15:0];
    end
  end

  // READ DATA
  logic [31:0] read_value;
  logic [3:0]  bitmap_word;

  assign bitmap_word = 4'(core_addr - ADDR_BITMAP);

  always_comb begin
    read_value = '0;
    case (core_addr)
      ADDR_STATUS: begin
        read_value = {8'd0, occ_completed, 6'd0, err_first_q, err_short_q, 3'd0, seq_ready, armed_q, seq_state};
      end
      ADDR_OCC_CFG: begin
        read_value = {17'd0, slot_s, start_s, 2'd0, symbols_s};
      end
      ADDR_SCRAMBLE: begin
        read_value = {16'd0, nid_s};
      end
      ADDR_CARRIER: begin
        read_value = {4'd0, crb_s, 7'd0, prbs_s};
      end
      ADDR_LOOP_GAIN: begin
        read_value = {ki_s, kp_s};
      end
      ADDR_LLR_SCALE: begin
        read_value = {26'd0, offset_s};
      end
      ADDR_FREQ: begin
        read_value = {16'd0, loop_freq};
      end
      ADDR_ABS_PHASE: begin
        read_value = {16'd0, loop_abs};
      end
      ADDR_THETA: begin
        read_value = {loop_theta2, loop_theta1};
      end
      ADDR_PHI: begin
        read_value = {loop_phi2, loop_phi1};
      end
      default: begin
        if (core_addr >= ADDR_BITMAP && core_addr < ADDR_BITMAP + 8'(BITMAP_WORDS)) begin
          read_value = bitmap_read[32 * bitmap_word +: 32];
        end
      end
    endcase
  end

  // Read data has no reset, so that a core reset never moves what the host may be sampling.
  always_ff @(posedge clk) begin
    if (access && !core_write) begin
      core_rdata <= read_value;
    end
  end

endmodule
