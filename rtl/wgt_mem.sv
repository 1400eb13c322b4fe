// Weight store of four 256 x 64 banks, written by the weight generator and read by the lanes.
module wgt_mem
  import langkawi_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // WEIGHT WRITES
  input  logic        ww_req,
  input  logic [1:0]  ww_bank,
  input  logic [7:0]  ww_row,
  input  logic [63:0] ww_wdata,
  output logic        ww_grant,

  // LANE READS
  input  logic        wl_req,
  input  logic [1:0]  wl_bank,
  input  logic [7:0]  wl_row,
  output logic [63:0] wl_rdata
);

  // Lane reads have priority, and a write to the same bank waits.
  assign ww_grant = ww_req & ~(wl_req & (wl_bank == ww_bank));

  // MACRO INPUTS
  // One write a cycle at most, so the write data bus is shared by the banks.
  logic [BANKS-1:0]      enable_q;
  logic [BANKS-1:0]      write_q;
  logic [BANKS-1:0][7:0] row_q;
  logic [63:0]           data_q;
  logic [BANKS-1:0]      read_hit;
  logic [BANKS-1:0]      write_hit;

  // write_hit is ww_grant decoded by bank, formed from the bank's own read hit.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_hit[bank] = wl_req & (wl_bank == 2'(bank));
      write_hit[bank] = ww_req & (ww_bank == 2'(bank)) & ~read_hit[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= '0;
    end else begin
      enable_q <= read_hit | write_hit;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= write_hit;
    for (int bank = 0; bank < BANKS; bank++) begin
      row_q[bank] <= read_hit[bank] ? wl_row : ww_row;
    end
    data_q <= ww_wdata;
  end

  // MACROS
  logic [BANKS-1:0][63:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_256x64 u_ram (
      .clk        (clk),
      .enable     (enable_q[bank]),
      .write      (write_q[bank]),
      .address    (row_q[bank]),
      .write_data (data_q),
      .read_data  (bank_data[bank])
    );
  end

  // READ GATHER
  logic [BANKS-1:0] read_q;
  logic [BANKS-1:0] select_q;
  logic [63:0]      gathered;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
      select_q <= '0;
    end else begin
      read_q <= read_hit;
      select_q <= read_q;
    end
  end

  always_comb begin
    gathered = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      gathered = gathered | (bank_data[bank] & {64{select_q[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    wl_rdata <= gathered;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((|write_hit) == ww_grant);
    end
  end

endmodule
