// Estimate store of four 256 x 64 banks with an estimator port and a weight generator port.
module est_mem
  import langkawi_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // ESTIMATOR PORT
  input  logic        ea_req,
  input  logic        ea_write,
  input  logic [1:0]  ea_bank,
  input  logic [7:0]  ea_row,
  input  logic [63:0] ea_wdata,
  output logic [63:0] ea_rdata,

  // WEIGHT GENERATOR PORT
  input  logic        eb_req,
  input  logic        eb_write,
  input  logic [1:0]  eb_bank,
  input  logic [7:0]  eb_row,
  input  logic [63:0] eb_wdata,
  output logic        eb_grant,
  output logic [63:0] eb_rdata
);

  // The estimator port is always granted, and the other port waits on the same bank.
  assign eb_grant = eb_req & ~(ea_req & (ea_bank == eb_bank));

  // MACRO INPUTS
  logic [BANKS-1:0]       enable_q;
  logic [BANKS-1:0]       write_q;
  logic [BANKS-1:0][7:0]  row_q;
  logic [BANKS-1:0][63:0] data_q;
  logic [BANKS-1:0]       a_hit;
  logic [BANKS-1:0]       b_hit;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      a_hit[bank] = ea_req & (ea_bank == 2'(bank));
      b_hit[bank] = eb_grant & (eb_bank == 2'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= '0;
    end else begin
      enable_q <= a_hit | b_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_q[bank] <= a_hit[bank] ? ea_write : eb_write;
      row_q[bank] <= a_hit[bank] ? ea_row : eb_row;
      data_q[bank] <= a_hit[bank] ? ea_wdata : eb_wdata;
    end
  end

  // MACROS
  logic [BANKS-1:0][63:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_256x64 u_ram (
      .clk        (clk),
      .enable     (enable_q[bank]),
      .write      (write_q[bank]),
      .address    (row_q[bank]),
      .write_data (data_q[bank]),
      .read_data  (bank_data[bank])
    );
  end

  // READ GATHER
  // Each port keeps the bank of its read for two cycles and registers the data in the third. Read
  // data is valid in that cycle only.
  logic [BANKS-1:0] a_read_q;
  logic [BANKS-1:0] b_read_q;
  logic [BANKS-1:0] a_select_q;
  logic [BANKS-1:0] b_select_q;
  logic [63:0]      a_gathered;
  logic [63:0]      b_gathered;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_read_q <= '0;
      b_read_q <= '0;
      a_select_q <= '0;
      b_select_q <= '0;
    end else begin
      a_read_q <= a_hit & {BANKS{~ea_write}};
      b_read_q <= b_hit & {BANKS{~eb_write}};
      a_select_q <= a_read_q;
      b_select_q <= b_read_q;
    end
  end

  always_comb begin
    a_gathered = '0;
    b_gathered = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      a_gathered = a_gathered | (bank_data[bank] & {64{a_select_q[bank]}});
      b_gathered = b_gathered | (bank_data[bank] & {64{b_select_q[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    ea_rdata <= a_gathered;
    eb_rdata <= b_gathered;
  end

endmodule
