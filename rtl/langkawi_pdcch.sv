// PDCCH demodulator with common-phase-error tracking, one FR2 carrier and two receive ports.
module langkawi_pdcch
  import langkawi_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   host_clk,
  input  logic                   host_rst_n,

  // RE INPUT
  input  logic                   re_valid,
  output logic                   re_ready,
  input  logic [31:0]            re_data0,
  input  logic [31:0]            re_data1,
  input  logic                   re_sos,
  input  logic                   re_first,
  input  logic [3:0]             re_exp0,
  input  logic [3:0]             re_exp1,

  // LLR OUTPUT
  output logic                   llr_valid,
  input  logic                   llr_ready,
  output logic [31:0]            llr_data,
  output logic                   llr_last,
  output logic                   llr_half,

  // REGISTER PORT
  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  // The port registers and the lane clock gate take each domain's reset from its synchronizer, and the
  // rest of the logic a cycle later, so that no port or gate enable waits on the large reset nets.
  logic port_rst;
  logic rst;
  logic check_enable;
  logic host_port_rst;
  logic host_rst;

  reset_sync u_core_reset (
    .clk          (clk),
    .rst_pin_n    (rst_n),
    .test_mode    (test_mode),
    .port_rst     (port_rst),
    .rst          (rst),
    .check_enable (check_enable)
  );

  reset_sync u_host_reset (
    .clk          (host_clk),
    .rst_pin_n    (host_rst_n),
    .test_mode    (test_mode),
    .port_rst     (host_port_rst),
    .rst          (host_rst),
    .check_enable ()
  );

  // Chains are stitched after placement.
  assign scan_out = '0;

  // REGISTER PORT
  logic        core_req;
  logic        core_write;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  host_port u_host_port (
    .host_clk      (host_clk),
    .host_port_rst (host_port_rst),
    .host_rst      (host_rst),
    .clk           (clk),
    .rst           (rst),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .core_req      (core_req),
    .core_write    (core_write),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  // CONTROL REGISTERS
  logic                   armed;
  logic                   arm_request;         // arm written, start window closing
  logic                   arm_pulse;
  logic [1:0]             arm_symbols;
  logic [6:0]             arm_slot;
  logic [3:0]             arm_start;
  logic [15:0]            arm_nid;
  logic [11:0]            arm_crb;
  logic                   arm_prb0;
  logic                   arm_counted;         // armed set's PRB count is ready
  logic [1:0]             act_symbols;
  logic [3:0]             act_start;
  logic [6:0]             act_slot;
  logic [15:0]            act_nid;
  logic [8:0]             act_carrier_prbs;
  logic [11:0]            act_crb;
  logic [15:0]            act_kp;
  logic [15:0]            act_ki;
  logic [5:0]             act_offset;
  logic [MAX_PRBS-1:0]    act_bitmap;
  logic [8:0]             act_prbs;            // CORESET PRBs N
  logic [1:0]             wg_symbols;
  logic [8:0]             wg_prbs;
  logic [2:0]             seq_state;
  logic                   seq_ready;
  logic                   err_short;
  logic                   err_first;
  logic [7:0]             occ_completed;       // occasions completed, modulo 256
  logic                   freq_write;
  logic                   abs_write;
  logic [15:0]            host_phase;
  logic [15:0]            loop_freq;
  logic [15:0]            loop_abs;
  logic [15:0]            loop_theta1;
  logic [15:0]            loop_theta2;
  logic [15:0]            loop_phi1;
  logic [15:0]            loop_phi2;
  logic                   occ_start;
  logic                   occ_abort;

  ctrl_regs u_ctrl_regs (
    .clk              (clk),
    .port_rst         (port_rst),
    .rst              (rst),
    .core_req         (core_req),
    .core_write       (core_write),
    .core_addr        (core_addr),
    .core_wdata       (core_wdata),
    .core_ack         (core_ack),
    .core_rdata       (core_rdata),
    .seq_state        (seq_state),
    .seq_ready        (seq_ready),
    .err_short        (err_short),
    .err_first        (err_first),
    .occ_start        (occ_start),
    .occ_completed    (occ_completed),
    .loop_freq        (loop_freq),
    .loop_abs         (loop_abs),
    .loop_theta1      (loop_theta1),
    .loop_theta2      (loop_theta2),
    .loop_phi1        (loop_phi1),
    .loop_phi2        (loop_phi2),
    .freq_write       (freq_write),
    .abs_write        (abs_write),
    .host_phase       (host_phase),
    .armed            (armed),
    .arm_request      (arm_request),
    .arm_pulse        (arm_pulse),
    .arm_symbols      (arm_symbols),
    .arm_slot         (arm_slot),
    .arm_start        (arm_start),
    .arm_nid          (arm_nid),
    .arm_crb          (arm_crb),
    .arm_prb0         (arm_prb0),
    .arm_counted      (arm_counted),
    .act_symbols      (act_symbols),
    .act_start        (act_start),
    .act_slot         (act_slot),
    .act_nid          (act_nid),
    .act_carrier_prbs (act_carrier_prbs),
    .act_crb          (act_crb),
    .act_kp           (act_kp),
    .act_ki           (act_ki),
    .act_offset       (act_offset),
    .act_bitmap       (act_bitmap),
    .act_prbs         (act_prbs),
    .wg_symbols       (wg_symbols),
    .wg_prbs          (wg_prbs)
  );

  // OCCASION SEQUENCE AND INTAKE
  logic        gold_prep_start;
  logic [6:0]  gold_prep_slot;
  logic [3:0]  gold_prep_symbol;
  logic [15:0] gold_prep_nid;
  logic [11:0] gold_prep_crb;
  logic        gold_prep_ready;
  logic        gold_sym_start;
  logic        gold_step;
  logic        gold_a;
  logic        gold_b;
  logic        rx_done;
  logic        drain_first;
  logic        drain_last;
  logic        sym_start;
  logic [1:0]  sym_index;
  logic [3:0]  sym_exp0;
  logic [3:0]  sym_exp1;
  logic        sym_end;
  logic        dmrs_valid;
  logic [31:0] dmrs_y0;
  logic [31:0] dmrs_y1;
  logic [1:0]  dmrs_slot;
  logic [8:0]  dmrs_rank;
  logic        dmrs_a;
  logic        dmrs_b;
  logic        intake_ready;
  logic        next_ready;
  logic        theta_valid;                // a loop update was made
  logic        buf_write;
  logic [11:0] buf_address;
  logic [127:0] buf_data;

  occasion_seq u_occasion_seq (
    .clk              (clk),
    .rst              (rst),
    .check_enable     (check_enable),
    .armed            (armed),
    .arm_request      (arm_request),
    .arm_pulse        (arm_pulse),
    .arm_symbols      (arm_symbols),
    .arm_slot         (arm_slot),
    .arm_start        (arm_start),
    .arm_nid          (arm_nid),
    .arm_crb          (arm_crb),
    .arm_counted      (arm_counted),
    .act_symbols      (act_symbols),
    .act_start        (act_start),
    .act_slot         (act_slot),
    .act_nid          (act_nid),
    .act_crb          (act_crb),
    .act_prbs         (act_prbs),
    .occ_start        (occ_start),
    .occ_abort        (occ_abort),
    .rx_done          (rx_done),
    .drain_first      (drain_first),
    .drain_last       (drain_last),
    .sym_end          (sym_end),
    .sym_index        (sym_index),
    .loop_update      (theta_valid),
    .gold_sym_start   (gold_sym_start),
    .gold_prep_start  (gold_prep_start),
    .gold_prep_slot   (gold_prep_slot),
    .gold_prep_symbol (gold_prep_symbol),
    .gold_prep_nid    (gold_prep_nid),
    .gold_prep_crb    (gold_prep_crb),
    .gold_prep_ready  (gold_prep_ready),
    .intake_ready     (intake_ready),
    .next_ready       (next_ready),
    .seq_state        (seq_state),
    .seq_ready        (seq_ready),
    .occ_completed    (occ_completed)
  );

  intake u_intake (
    .clk              (clk),
    .port_rst         (port_rst),
    .rst              (rst),
    .check_enable     (check_enable),
    .re_valid         (re_valid),
    .re_ready         (re_ready),
    .re_data0         (re_data0),
    .re_data1         (re_data1),
    .re_sos           (re_sos),
    .re_first         (re_first),
    .re_exp0          (re_exp0),
    .re_exp1          (re_exp1),
    .intake_ready     (intake_ready),
    .next_ready       (next_ready),
    .armed            (armed),
    .arm_prb0         (arm_prb0),
    .act_symbols      (act_symbols),
    .act_carrier_prbs (act_carrier_prbs),
    .act_bitmap       (act_bitmap),
    .occ_start        (occ_start),
    .occ_abort        (occ_abort),
    .err_short        (err_short),
    .err_first        (err_first),
    .rx_done          (rx_done),
    .gold_sym_start   (gold_sym_start),
    .gold_step        (gold_step),
    .gold_a           (gold_a),
    .gold_b           (gold_b),
    .sym_start        (sym_start),
    .sym_index        (sym_index),
    .sym_exp0         (sym_exp0),
    .sym_exp1         (sym_exp1),
    .sym_end          (sym_end),
    .dmrs_valid       (dmrs_valid),
    .dmrs_y0          (dmrs_y0),
    .dmrs_y1          (dmrs_y1),
    .dmrs_slot        (dmrs_slot),
    .dmrs_rank        (dmrs_rank),
    .dmrs_a           (dmrs_a),
    .dmrs_b           (dmrs_b),
    .buf_write        (buf_write),
    .buf_address      (buf_address),
    .buf_data         (buf_data)
  );

  gold_seq u_gold_seq (
    .clk          (clk),
    .rst          (rst),
    .check_enable (check_enable),
    .prep_start   (gold_prep_start),
    .prep_slot    (gold_prep_slot),
    .prep_symbol  (gold_prep_symbol),
    .prep_nid     (gold_prep_nid),
    .prep_crb     (gold_prep_crb),
    .prep_ready   (gold_prep_ready),
    .sym_start    (gold_sym_start),
    .step         (gold_step),
    .bit_a        (gold_a),
    .bit_b        (gold_b)
  );

  // ESTIMATOR AND ESTIMATE STORE
  logic        ea_req;
  logic        ea_write;
  logic [1:0]  ea_bank;
  logic [7:0]  ea_row;
  logic [63:0] ea_wdata;
  logic [63:0] ea_rdata;
  logic        eb_req;
  logic        eb_write;
  logic [1:0]  eb_bank;
  logic [7:0]  eb_row;
  logic [63:0] eb_wdata;
  logic        eb_grant;
  logic [63:0] eb_rdata;
  logic        e0_valid;
  logic [40:0] e0;
  logic [3:0]  e0_exp;
  logic        resid_valid;
  logic [1:0]  resid_index;
  logic [42:0] resid_i;
  logic [42:0] resid_q;
  logic        est_done;
  logic [1:0]  est_done_index;

  dmrs_est u_dmrs_est (
    .clk            (clk),
    .rst            (rst),
    .check_enable   (check_enable),
    .scan_en        (scan_en),
    .occ_start      (occ_start),
    .occ_abort      (occ_abort),
    .occ_symbols    (act_symbols),
    .sym_start      (sym_start),
    .sym_index      (sym_index),
    .sym_exp0       (sym_exp0),
    .sym_exp1       (sym_exp1),
    .sym_end        (sym_end),
    .dmrs_valid     (dmrs_valid),
    .dmrs_y0        (dmrs_y0),
    .dmrs_y1        (dmrs_y1),
    .dmrs_slot      (dmrs_slot),
    .dmrs_rank      (dmrs_rank),
    .dmrs_a         (dmrs_a),
    .dmrs_b         (dmrs_b),
    .ea_req         (ea_req),
    .ea_write       (ea_write),
    .ea_bank        (ea_bank),
    .ea_row         (ea_row),
    .ea_wdata       (ea_wdata),
    .ea_rdata       (ea_rdata),
    .e0_valid       (e0_valid),
    .e0             (e0),
    .e0_exp         (e0_exp),
    .resid_valid    (resid_valid),
    .resid_index    (resid_index),
    .resid_i        (resid_i),
    .resid_q        (resid_q),
    .est_done       (est_done),
    .est_done_index (est_done_index)
  );

  est_mem u_est_mem (
    .clk      (clk),
    .rst      (rst),
    .ea_req   (ea_req),
    .ea_write (ea_write),
    .ea_bank  (ea_bank),
    .ea_row   (ea_row),
    .ea_wdata (ea_wdata),
    .ea_rdata (ea_rdata),
    .eb_req   (eb_req),
    .eb_write (eb_write),
    .eb_bank  (eb_bank),
    .eb_row   (eb_row),
    .eb_wdata (eb_wdata),
    .eb_grant (eb_grant),
    .eb_rdata (eb_rdata)
  );

  // PHASE TRACKING
  logic        phi_valid;
  logic [1:0]  phi_index;
  logic        phi_zero;
  logic [15:0] phi;
  logic [1:0]  theta_index;
  logic [15:0] theta;
  logic        phasor_valid;
  logic [1:0]  phasor_index;
  logic [15:0] phasor_cos;
  logic [15:0] phasor_sin;

  cordic_vec u_cordic_vec (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (resid_valid),
    .in_index  (resid_index),
    .in_i      (resid_i),
    .in_q      (resid_q),
    .out_valid (phi_valid),
    .out_index (phi_index),
    .out_zero  (phi_zero),
    .out_phi   (phi)
  );

  phase_loop u_phase_loop (
    .clk              (clk),
    .rst              (rst),
    .check_enable     (check_enable),
    .scan_en          (scan_en),
    .occ_start        (occ_start),
    .occ_slot         (act_slot),
    .occ_start_symbol (act_start),
    .kp               (act_kp),
    .ki               (act_ki),
    .phi_valid        (phi_valid),
    .phi_index        (phi_index),
    .phi_zero         (phi_zero),
    .phi              (phi),
    .freq_write       (freq_write),
    .abs_write        (abs_write),
    .host_value       (host_phase),
    .theta_valid      (theta_valid),
    .theta_index      (theta_index),
    .theta            (theta),
    .freq             (loop_freq),
    .abs_phase        (loop_abs),
    .theta1           (loop_theta1),
    .theta2           (loop_theta2),
    .phi1             (loop_phi1),
    .phi2             (loop_phi2)
  );

  cordic_rot u_cordic_rot (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (theta_valid),
    .in_index  (theta_index),
    .in_theta  (theta),
    .out_valid (phasor_valid),
    .out_index (phasor_index),
    .out_cos   (phasor_cos),
    .out_sin   (phasor_sin)
  );

  // WEIGHTS
  logic                 ww_req;
  logic [1:0]           ww_bank;
  logic [7:0]           ww_row;
  logic [63:0]          ww_wdata;
  logic [8:0]           ww_rank;
  logic [1:0]           ww_symbol;
  logic                 ww_grant;
  logic                 wl_req;
  logic [1:0]           wl_bank;
  logic [7:0]           wl_row;
  logic [63:0]          wl_rdata;
  logic [9:0]           wg_done;
  logic                 scale_valid;
  logic [2:0][4:0]      scale_align0;
  logic [2:0][4:0]      scale_align1;
  logic [2:0][7:0]      scale_shift;

  weight_gen u_weight_gen (
    .clk            (clk),
    .rst            (rst),
    .check_enable   (check_enable),
    .scan_en        (scan_en),
    .occ_start      (occ_start),
    .occ_abort      (occ_abort),
    .occ_symbols    (wg_symbols),
    .occ_prbs       (wg_prbs),
    .occ_offset     (act_offset),
    .sym_start      (sym_start),
    .sym_index      (sym_index),
    .sym_exp0       (sym_exp0),
    .sym_exp1       (sym_exp1),
    .e0_valid       (e0_valid),
    .e0             (e0),
    .e0_exp         (e0_exp),
    .est_done       (est_done),
    .est_done_index (est_done_index),
    .phasor_valid   (phasor_valid),
    .phasor_index   (phasor_index),
    .phasor_cos     (phasor_cos),
    .phasor_sin     (phasor_sin),
    .eb_req         (eb_req),
    .eb_write       (eb_write),
    .eb_bank        (eb_bank),
    .eb_row         (eb_row),
    .eb_wdata       (eb_wdata),
    .eb_grant       (eb_grant),
    .eb_rdata       (eb_rdata),
    .ww_req         (ww_req),
    .ww_bank        (ww_bank),
    .ww_row         (ww_row),
    .ww_wdata       (ww_wdata),
    .ww_rank        (ww_rank),
    .ww_symbol      (ww_symbol),
    .ww_grant       (ww_grant),
    .wg_done        (wg_done),
    .scale_valid    (scale_valid),
    .scale_align0   (scale_align0),
    .scale_align1   (scale_align1),
    .scale_shift    (scale_shift)
  );

  wgt_mem u_wgt_mem (
    .clk      (clk),
    .rst      (rst),
    .ww_req   (ww_req),
    .ww_bank  (ww_bank),
    .ww_row   (ww_row),
    .ww_wdata (ww_wdata),
    .ww_grant (ww_grant),
    .wl_req   (wl_req),
    .wl_bank  (wl_bank),
    .wl_row   (wl_row),
    .wl_rdata (wl_rdata)
  );

  // DATA STORE AND DRAIN
  logic               rd_req;
  logic [11:0]        rd_address;
  logic [127:0]       rd_data;
  logic               lane_clock_enable;
  logic               lane_clk;
  logic [LANES-1:0]   lane_in_valid;
  logic [LANES-1:0][31:0] lane_y0;
  logic [LANES-1:0][31:0] lane_y1;
  logic [LANES-1:0][31:0] lane_w0;
  logic [LANES-1:0][31:0] lane_w1;
  logic [LANES-1:0][4:0]  lane_align0;
  logic [LANES-1:0][4:0]  lane_align1;
  logic [LANES-1:0][7:0]  lane_shift;
  logic [LANES-1:0][3:0]  lane_in_tag;
  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0][7:0]  lane_re;
  logic [LANES-1:0][7:0]  lane_im;
  logic [LANES-1:0][3:0]  lane_out_tag;
  logic               pack_credit;
  logic               beat_taken;

  // The drain holds one credit for each beat that the packer can store, its output register included.
  localparam int LLR_FIFO_DEPTH = 12;

  re_buffer u_re_buffer (
    .clk          (clk),
    .rst          (rst),
    .check_enable (check_enable),
    .wr_enable    (buf_write),
    .wr_address   (buf_address),
    .wr_data      (buf_data),
    .rd_req       (rd_req),
    .rd_address   (rd_address),
    .rd_data      (rd_data)
  );

  drain_seq #(
    .CREDITS (LLR_FIFO_DEPTH + 1)
  ) u_drain_seq (
    .clk               (clk),
    .rst               (rst),
    .check_enable      (check_enable),
    .occ_start         (occ_start),
    .occ_abort         (occ_abort),
    .occ_symbols       (act_symbols),
    .occ_prbs          (act_prbs),
    .rx_done           (rx_done),
    .rd_req            (rd_req),
    .rd_address        (rd_address),
    .rd_data           (rd_data),
    .wl_req            (wl_req),
    .wl_bank           (wl_bank),
    .wl_row            (wl_row),
    .wl_rdata          (wl_rdata),
    .ww_req            (ww_req),
    .ww_grant          (ww_grant),
    .ww_wdata          (ww_wdata),
    .ww_rank           (ww_rank),
    .ww_symbol         (ww_symbol),
    .wg_done           (wg_done),
    .scale_valid       (scale_valid),
    .scale_align0      (scale_align0),
    .scale_align1      (scale_align1),
    .scale_shift       (scale_shift),
    .lane_clock_enable (lane_clock_enable),
    .lane_in_valid     (lane_in_valid),
    .lane_y0           (lane_y0),
    .lane_y1           (lane_y1),
    .lane_w0           (lane_w0),
    .lane_w1           (lane_w1),
    .lane_align0       (lane_align0),
    .lane_align1       (lane_align1),
    .lane_shift        (lane_shift),
    .lane_in_tag       (lane_in_tag),
    .pack_credit       (pack_credit),
    .beat_taken        (beat_taken)
  );

  // The lanes run from one cycle before their first weight to the last beat.
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_clock_enable | port_rst),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    comb_lane u_comb_lane (
      .clk       (lane_clk),
      .rst       (rst),
      .in_valid  (lane_in_valid[lane]),
      .in_y0     (lane_y0[lane]),
      .in_y1     (lane_y1[lane]),
      .in_w0     (lane_w0[lane]),
      .in_w1     (lane_w1[lane]),
      .in_align0 (lane_align0[lane]),
      .in_align1 (lane_align1[lane]),
      .in_shift  (lane_shift[lane]),
      .in_tag    (lane_in_tag[lane]),
      .out_valid (lane_out_valid[lane]),
      .out_re    (lane_re[lane]),
      .out_im    (lane_im[lane]),
      .out_tag   (lane_out_tag[lane])
    );
  end

  // LLR OUTPUT
  llr_pack #(
    .DEPTH (LLR_FIFO_DEPTH)
  ) u_llr_pack (
    .clk            (clk),
    .port_rst       (port_rst),
    .rst            (rst),
    .check_enable   (check_enable),
    .lane_valid     (lane_out_valid),
    .lane_re        (lane_re),
    .lane_im        (lane_im),
    .lane_tag       (lane_out_tag),
    .pack_credit    (pack_credit),
    .beat_taken     (beat_taken),
    .drain_first    (drain_first),
    .drain_last     (drain_last),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .llr_last       (llr_last),
    .llr_half       (llr_half)
  );

endmodule
