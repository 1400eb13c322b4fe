// Data RE store of fourteen 256 x 128 macros on one linear word address.
module re_buffer
  import langkawi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         wr_enable,
  input  logic [11:0]  wr_address,
  input  logic [127:0] wr_data,
  input  logic         rd_req,
  input  logic [11:0]  rd_address,
  output logic [127:0] rd_data
);

  // MACRO INPUTS
  // Row, write flag and write data form one bus that every macro shares. Only the addressed macro is
  // enabled.
  logic [11:0]          address;
  logic [RE_MACROS-1:0] enable_q;
  logic                 write_q;
  logic [7:0]           row_q;
  logic [127:0]         data_q;

  assign address = wr_enable ? wr_address : rd_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= '0;
    end else begin
      for (int macro = 0; macro < RE_MACROS; macro++) begin
        enable_q[macro] <= (wr_enable | rd_req) & (address[11:8] == 4'(macro));
      end
    end
  end

  always_ff @(posedge clk) begin
    write_q <= wr_enable;
    row_q <= address[7:0];
    data_q <= wr_data;
  end

  // MACROS
  logic [RE_MACROS-1:0][127:0] macro_data;

  for (genvar macro = 0; macro < RE_MACROS; macro++) begin : g_bank
    sram_256x128 u_ram (
      .clk        (clk),
      .enable     (enable_q[macro]),
      .write      (write_q),
      .address    (row_q),
      .write_data (data_q),
      .read_data  (macro_data[macro])
    );
  end

  // READ GATHER
  // Read data is registered right after the gather and is valid three cycles after the request, in
  // that cycle only.
  logic [RE_MACROS-1:0] select_q;
  logic [127:0]         gathered;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_q <= '0;
    end else begin
      select_q <= write_q ? '0 : enable_q;
    end
  end

  always_comb begin
    gathered = '0;
    for (int macro = 0; macro < RE_MACROS; macro++) begin
      gathered = gathered | (macro_data[macro] & {128{select_q[macro]}});
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= gathered;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(wr_enable && rd_req));
    end
  end

endmodule
