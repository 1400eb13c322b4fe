`timescale 1ns/1ps

module power_rules_tb;

  import langkawi_pkg::RE_MACROS;
  import langkawi_pkg::BANKS;

  langkawi_pdcch_tb bench ();

  localparam int MACROS = RE_MACROS + 2 * BANKS;
  localparam int REPORT_LIMIT = 5;                 // violations printed for each signal

  // State codes of u_occasion_seq.state_q
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ARMED = 3'd1;
  localparam logic [2:0] RECEIVE = 3'd2;

  // MACRO CHIP ENABLES
  logic [MACROS-1:0] chip_enable;
  string macro_name [MACROS];

  for (genvar macro = 0; macro < RE_MACROS; macro++) begin : g_re
    assign chip_enable[macro] = bench.dut.u_re_buffer.g_bank[macro].u_ram.u_macro.ce_in;
    initial macro_name[macro] = $sformatf("u_re_buffer.g_bank[%0d].u_ram.u_macro.ce_in", macro);
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign chip_enable[RE_MACROS + bank] = bench.dut.u_est_mem.g_bank[bank].u_ram.u_macro.ce_in;
    assign chip_enable[RE_MACROS + BANKS + bank] = bench.dut.u_wgt_mem.g_bank[bank].u_ram.u_macro.ce_in;
    initial begin
      macro_name[RE_MACROS + bank] = $sformatf("u_est_mem.g_bank[%0d].u_ram.u_macro.ce_in", bank);
      macro_name[RE_MACROS + BANKS + bank] = $sformatf("u_wgt_mem.g_bank[%0d].u_ram.u_macro.ce_in", bank);
    end
  end

  // MACROS IDLE IN RESET
  // The enables are registered, so the rule holds from the edge after the first one that samples rst
  // high. Up to that edge they keep the value of the cycle before reset.
  bit reset_applied = 1'b0;
  int reset_samples = 0;
  int enable_violations = 0;
  int enable_reports [MACROS];

  always @(posedge bench.clk) begin
    if (reset_applied) begin
      reset_samples++;
      for (int macro = 0; macro < MACROS; macro++) begin
        if (chip_enable[macro]) begin
          enable_violations++;
          if (enable_reports[macro] < REPORT_LIMIT)
            $display("POWER FAIL at %0.3f ns: %s is high while the core registers hold their reset values",
                     $realtime, macro_name[macro]);
          enable_reports[macro]++;
        end
      end
    end
    reset_applied = bench.dut.rst;
  end

  // LANE CLOCK STOPPED
  // The gate passes the edge that follows a low phase with enable or test_enable high.
  logic [2:0] state;
  logic lane_gate_open;
  int state_samples [3];
  int lane_violations = 0;
  int lane_reports [3];
  string state_name [3] = '{"IDLE", "ARMED", "RECEIVE"};

  assign state = bench.dut.u_occasion_seq.state_q;
  assign lane_gate_open = bench.dut.u_lane_gate.enable | bench.dut.u_lane_gate.test_enable;

  always @(posedge bench.clk) begin
    if (!bench.dut.port_rst && !bench.dut.rst && state inside {IDLE, ARMED, RECEIVE}) begin
      state_samples[state]++;
      if (lane_gate_open) begin
        lane_violations++;
        if (lane_reports[state] < REPORT_LIMIT)
          $display("POWER FAIL at %0.3f ns: u_lane_gate.enable %b, test_enable %b in %s with the core out of reset",
                   $realtime, bench.dut.u_lane_gate.enable, bench.dut.u_lane_gate.test_enable, state_name[state]);
        lane_reports[state]++;
      end
    end
  end

  // SUMMARY
  final begin
    bit sampled;

    sampled = reset_samples > 0;
    $display("POWER samples: %0d edges with the core registers at reset, %0d in IDLE, %0d in ARMED, %0d in RECEIVE",
             reset_samples, state_samples[IDLE], state_samples[ARMED], state_samples[RECEIVE]);
    if (!sampled)
      $display("POWER FAIL the macro enables were never sampled with the core registers at reset");
    foreach (state_samples[code]) begin
      if (state_samples[code] == 0) begin
        $display("POWER FAIL the lane clock gate was never sampled in %s", state_name[code]);
        sampled = 1'b0;
      end
    end
    if (enable_violations != 0)
      $display("POWER FAIL %0d macro enables high with the core registers at reset", enable_violations);
    if (lane_violations != 0)
      $display("POWER FAIL %0d edges with the lane clock running in IDLE, ARMED or RECEIVE", lane_violations);
    if (sampled && enable_violations == 0 && lane_violations == 0)
      $display("POWER PASS");
  end

endmodule
