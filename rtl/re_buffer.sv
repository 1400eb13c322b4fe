// Data RE store of fourteen 256 x 128 macros on one linear word address.
module re_buffer
  import langkawi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         check_enable,
  input  logic         wr_enable,
  input  logic [11:0]  wr_address,
  input  logic [127:0] wr_data,
  input  logic         rd_req,
  input  logic [11:0]  rd_address,
  output logic [127:0] rd_data
);

  // Macros 0 to 6 form one side of the store and 7 to 13 the other, which the floorplan puts in the
  // north and south rows.
  localparam int SIDE_MACROS = RE_MACROS / 2;

  // MACRO INPUTS
  // Each side has its own row, write flag and write data registers, loaded only while the address
  // points to that side, so that every bus spans one row of macros. Only the addressed macro is enabled.
  logic [11:0]          address;
  logic                 access;
  logic [1:0]           side_hit;
  logic [RE_MACROS-1:0] enable_q;
  logic [1:0]           write_q;
  logic [1:0][7:0]      row_q;
  logic [1:0][127:0]    data_q;

  assign address = wr_enable ? wr_address : rd_address;
  assign access = wr_enable | rd_req;
  assign side_hit[0] = address[11:8] < 4'(SIDE_MACROS);
  assign side_hit[1] = ~side_hit[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= '0;
    end else begin
      for (int macro = 0; macro < RE_MACROS; macro++) begin
        enable_q[macro] <= access & (address[11:8] == 4'(macro));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (side_hit[side]) begin
        write_q[side] <= wr_enable;
        row_q[side] <= address[7:0];
      end
      if (side_hit[side] && wr_enable) begin
        data_q[side] <= wr_data;
      end
    end
  end

  // MACROS
  logic [RE_MACROS-1:0][127:0] macro_data;

  for (genvar macro = 0; macro < RE_MACROS; macro++) begin : g_bank
    localparam int SIDE = macro / SIDE_MACROS;

    sram_256x128 u_ram (
      .clk        (clk),
      .enable     (enable_q[macro]),
      .write      (write_q[SIDE]),
      .address    (row_q[SIDE]),
      .write_data (data_q[SIDE]),
      .read_data  (macro_data[macro])
    );
  end

  // READ GATHER
  // Each side gathers its own macros into a register, and the side that was not read holds zero.
  // rd_data is valid three cycles after the request, in that cycle only.
  logic [RE_MACROS-1:0] select_q;
  logic [1:0][127:0]    gathered;
  logic [1:0][127:0]    side_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_q <= '0;
    end else begin
      for (int macro = 0; macro < RE_MACROS; macro++) begin
        select_q[macro] <= enable_q[macro] & ~write_q[macro / SIDE_MACROS];
      end
    end
  end

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      gathered[side] = '0;
      for (int macro = side * SIDE_MACROS; macro < (side + 1) * SIDE_MACROS; macro++) begin
        gathered[side] = gathered[side] | (macro_data[macro] & {128{select_q[macro]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    side_data_q <= gathered;
  end

  assign rd_data = side_data_q[0] | side_data_q[1];

  // CHECKS
  always_ff @(posedge clk) begin
    if (check_enable) begin
      assert (!(wr_enable && rd_req));
    end
  end

endmodule
