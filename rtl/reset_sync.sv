// Reset pin synchronizer, bypassed in test so that the pin controls reset.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic port_rst,                   // port registers and clock gate enables
  output logic rst,
  output logic check_enable                // assertions only
);

  logic meta_q;
  logic sync_q;
  logic hold_q;

  always_ff @(posedge clk) begin
    meta_q <= rst_pin_n;
    sync_q <= meta_q;
    hold_q <= sync_q;
  end

  // The synchronizer output drives only a few loads, so the ports and gates see it early. The rest of
  // the domain takes the registered copy and enters and leaves reset one cycle later.
  assign port_rst = test_mode ? ~rst_pin_n : ~sync_q;
  assign rst = test_mode ? ~rst_pin_n : ~hold_q;

  // Assertions are enabled from the pin as well, because the synchronizer starts from any value and
  // takes three edges to assert rst.
  assign check_enable = rst_pin_n & ~rst;

endmodule
