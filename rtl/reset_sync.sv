// Reset pin synchronizer, bypassed in test so that the pin controls reset.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= rst_pin_n;
    sync_q <= meta_q;
  end

  assign rst = test_mode ? ~rst_pin_n : ~sync_q;

endmodule
