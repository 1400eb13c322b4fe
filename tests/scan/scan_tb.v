`timescale 1ns/1ps

module scan_tb;

  localparam real HALF_NS = 5.0;                 // shift clocks at 10 ns

  // PORTS
  reg         clk = 1'b0;
  reg         host_clk = 1'b0;
  reg  [31:0] scan_in = 32'd0;
  wire [31:0] scan_out;
  wire        re_ready;
  wire        llr_valid;
  wire [31:0] llr_data;
  wire        llr_last;
  wire        llr_half;
  wire        reg_ack;
  wire [31:0] reg_rdata;

  // Shift holds the scan enable and the reset bypass high and both reset pins inactive.
  langkawi_pdcch dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .host_clk   (host_clk),
    .host_rst_n (1'b1),
    .re_valid   (1'b0),
    .re_ready   (re_ready),
    .re_data0   (32'd0),
    .re_data1   (32'd0),
    .re_sos     (1'b0),
    .re_first   (1'b0),
    .re_exp0    (4'd0),
    .re_exp1    (4'd0),
    .llr_valid  (llr_valid),
    .llr_ready  (1'b1),
    .llr_data   (llr_data),
    .llr_last   (llr_last),
    .llr_half   (llr_half),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SHIFT
  // Each cycle takes new scan inputs, gives one edge of the named clock and writes the inputs and the
  // outputs after the edge to the trace. The other clock stays low.
  integer trace;
  reg [31:0] lfsr = 32'h1d87_2b41;

  task shift(input core, input integer cycles);
    integer cycle;
    begin
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        #(HALF_NS / 2.0);
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in = lfsr;
        #(HALF_NS / 2.0);
        if (core)
          clk = 1'b1;
        else
          host_clk = 1'b1;
        #(HALF_NS / 2.0);
        $fdisplay(trace, "%s %b %b", core ? "clk" : "host_clk", scan_in, scan_out);
        #(HALF_NS / 2.0);
        clk = 1'b0;
        host_clk = 1'b0;
      end
    end
  endtask

  integer core_cycles;
  integer host_cycles;
  reg [8*512-1:0] trace_path;

  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles) || !$value$plusargs("host_cycles=%d", host_cycles)
        || !$value$plusargs("trace=%s", trace_path)) begin
      $display("SCAN FAIL: +core_cycles, +host_cycles and +trace are needed");
      $finish;
    end
    trace = $fopen(trace_path, "w");
    shift(1'b1, core_cycles);
    shift(1'b0, host_cycles);
    $fclose(trace);
    $display("SCAN shifted %0d clk and %0d host_clk cycles", core_cycles, host_cycles);
    $finish;
  end

endmodule
