// Behavioural model of the 256x64 single-port SRAM macro.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer row;

  // A write replaces the word, where the kit's model ORs it in, and a read in
  // the same cycle returns the old word. On a cycle without ce_in, rd_out keeps
  // its last value. The kit's model drives X there, so the RTL must not use
  // rd_out after such a cycle. An unknown enable or address spoils the array,
  // as in the kit's model, so that a four-state run shows it.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && (^{we_in, addr_in} === 1'bx))) begin
      for (row = 0; row < WORD_DEPTH; row = row + 1)
        mem[row] <= {BITS{1'bx}};
      rd_out <= {BITS{1'bx}};
    end else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
