`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_HALF_NS = 0.4521;
  localparam real HOST_HALF_NS = 2.0345;
  localparam integer RESET_CYCLES = 4;             // the shortest reset the interface allows
  localparam integer PRBS = 6;
  localparam integer SYMBOLS = 2;
  localparam integer TIMEOUT_CYCLES = 5000;

  // PORTS
  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         host_clk = 1'b0;
  reg         host_rst_n = 1'b0;
  reg         re_valid = 1'b0;
  wire        re_ready;
  reg  [31:0] re_data0 = 32'd0;
  reg  [31:0] re_data1 = 32'd0;
  reg         re_sos = 1'b0;
  reg         re_first = 1'b0;
  reg  [3:0]  re_exp0 = 4'd0;
  reg  [3:0]  re_exp1 = 4'd0;
  wire        llr_valid;
  reg         llr_ready = 1'b1;
  wire [31:0] llr_data;
  wire        llr_last;
  wire        llr_half;
  reg         reg_req = 1'b0;
  wire        reg_ack;
  reg         reg_write = 1'b0;
  reg  [7:0]  reg_addr = 8'd0;
  reg  [31:0] reg_wdata = 32'd0;
  wire [31:0] reg_rdata;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg  [31:0] scan_in = 32'd0;
  wire [31:0] scan_out;

  langkawi_pdcch dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .re_valid   (re_valid),
    .re_ready   (re_ready),
    .re_data0   (re_data0),
    .re_data1   (re_data1),
    .re_sos     (re_sos),
    .re_first   (re_first),
    .re_exp0    (re_exp0),
    .re_exp1    (re_exp1),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_data   (llr_data),
    .llr_last   (llr_last),
    .llr_half   (llr_half),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(CORE_HALF_NS) clk = ~clk;

  initial begin
    #(HOST_HALF_NS / 3.0);
    forever #(HOST_HALF_NS) host_clk = ~host_clk;
  end

  // RESETS
  // Both pins are low from power-up until the host domain, the slower one, has had its 4 cycles. A core
  // that left reset earlier would sample the host's request flop before the host reset has reached it.
  reg core_out_of_reset = 1'b0;
  reg host_out_of_reset = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge host_clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_out_of_reset = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge host_clk);
    @(negedge host_clk);
    host_rst_n = 1'b1;
    host_out_of_reset = 1'b1;
  end

  // UNKNOWN OUTPUTS
  integer core_cycles = 0;
  integer host_cycles = 0;
  integer unknown = 0;
  integer beats = 0;

  always @(negedge clk) begin
    if (core_out_of_reset) begin
      core_cycles = core_cycles + 1;
      if (^{re_ready, llr_valid, llr_last, llr_half} === 1'bx) begin
        if (unknown < 5)
          $display("FOURSTATE unknown at %0.3f ns: re_ready %b llr_valid %b llr_last %b llr_half %b",
                   $realtime, re_ready, llr_valid, llr_last, llr_half);
        unknown = unknown + 1;
      end
    end
  end

  always @(unknown) begin
    if (unknown >= 20) begin
      $display("FOURSTATE FAIL: control outputs unknown in %0d cycles, stopped", unknown);
      $finish;
    end
  end

  always @(negedge host_clk) begin
    if (host_out_of_reset) begin
      host_cycles = host_cycles + 1;
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        if (unknown < 5)
          $display("FOURSTATE unknown at %0.3f ns: reg_ack %b", $realtime, reg_ack);
        unknown = unknown + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (llr_valid === 1'b1 && llr_ready === 1'b1)
      beats = beats + 1;
  end

  initial begin
    #(TIMEOUT_CYCLES * 2.0 * CORE_HALF_NS);
    $display("FOURSTATE FAIL: no end after %0d core cycles (%0d beats)", TIMEOUT_CYCLES, beats);
    $finish;
  end

  // REGISTER PORT
  task register_access(input write, input [7:0] address, input [31:0] data);
    begin
      @(posedge host_clk);
      #0.1;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      while (reg_ack !== 1'b1)
        @(posedge host_clk);
      #0.1;
      reg_req = 1'b0;
      while (reg_ack !== 1'b0)
        @(posedge host_clk);
    end
  endtask

  // RE INPUT
  reg [31:0] lfsr = 32'hace1_2345;

  task send_re(input start_of_symbol, input first_of_occasion);
    begin
      @(negedge clk);
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      re_valid = 1'b1;
      re_sos = start_of_symbol;
      re_first = first_of_occasion;
      re_data0 = {4'd0, lfsr[11:0], 4'd0, lfsr[23:12]};
      re_data1 = {4'd0, lfsr[19:8], 4'd0, lfsr[31:20]};
      @(posedge clk);
      while (re_ready !== 1'b1)
        @(posedge clk);
    end
  endtask

  // OCCASION
  integer symbol;
  integer element;

  initial begin
    wait (core_out_of_reset && host_out_of_reset);
    repeat (8) @(posedge host_clk);

    register_access(1'b1, 8'h03, 32'h0000_1234);
    register_access(1'b1, 8'h04, PRBS);
    register_access(1'b1, 8'h08, (32'd1 << PRBS) - 1);
    register_access(1'b1, 8'h02, SYMBOLS);
    register_access(1'b1, 8'h00, 32'd1);

    for (symbol = 0; symbol < SYMBOLS; symbol = symbol + 1)
      for (element = 0; element < 12 * PRBS; element = element + 1)
        send_re(element == 0, symbol == 0 && element == 0);
    @(negedge clk);
    re_valid = 1'b0;

    @(posedge clk);
    while (!(llr_valid === 1'b1 && llr_last === 1'b1))
      @(posedge clk);

    register_access(1'b0, 8'h01, 32'd0);
    repeat (4) @(posedge host_clk);

    $display("FOURSTATE %0d core and %0d host cycles after reset, %0d LLR beats, STATUS %h",
             core_cycles, host_cycles, beats, reg_rdata);
    if (unknown || ^reg_rdata === 1'bx || reg_rdata[23:16] !== 8'd1)
      $display("FOURSTATE FAIL: %0d unknown control outputs, %0d occasions completed", unknown, reg_rdata[23:16]);
    else
      $display("FOURSTATE PASS");
    $finish;
  end

endmodule
