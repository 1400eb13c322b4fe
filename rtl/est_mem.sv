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
  // Each port's row and data are registered as they come, and a bank's macro takes those of the port
  // that it serves, so that the bank steering is off the paths from both units.
  logic [BANKS-1:0] enable_q;
  logic [BANKS-1:0] write_q;
  logic [BANKS-1:0] a_owner_q;             // the bank serves port A
  logic [7:0]       a_row_q;
  logic [7:0]       b_row_q;
  logic [63:0]      a_data_q;
  logic [63:0]      b_data_q;
  logic [BANKS-1:0] a_hit;
  logic [BANKS-1:0] b_hit;

  // b_hit is eb_grant decoded by bank, formed from the bank's own A hit so that it needs no compare of
  // the two ports' banks.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      a_hit[bank] = ea_req & (ea_bank == 2'(bank));
      b_hit[bank] = eb_req & (eb_bank == 2'(bank)) & ~a_hit[bank];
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
    write_q <= (a_hit & {BANKS{ea_write}}) | (b_hit & {BANKS{eb_write}});
    a_owner_q <= a_hit;
    a_row_q <= ea_row;
    b_row_q <= eb_row;
    a_data_q <= ea_wdata;
    b_data_q <= eb_wdata;
  end

  // MACROS
  logic [BANKS-1:0][7:0]  bank_row;
  logic [BANKS-1:0][63:0] bank_wdata;
  logic [BANKS-1:0][63:0] bank_data;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_row[bank] = a_owner_q[bank] ? a_row_q : b_row_q;
      bank_wdata[bank] = a_owner_q[bank] ? a_data_q : b_data_q;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_256x64 u_ram (
      .clk        (clk),
      .enable     (enable_q[bank]),
      .write      (write_q[bank]),
      .address    (bank_row[bank]),
      .write_data (bank_wdata[bank]),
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

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((|b_hit) == eb_grant);
    end
  end

endmodule
