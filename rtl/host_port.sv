// Host-side registers of the register port and the crossings of request and acknowledge.
module host_port (
  input  logic        host_clk,
  input  logic        host_port_rst,       // early copy of host_rst, for reg_ack
  input  logic        host_rst,
  input  logic        clk,
  input  logic        rst,

  // HOST SIDE
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  output logic        core_req,
  output logic        core_write,
  output logic [7:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  // HOST REGISTERS
  logic        request_q;                  // request passed to the core, until its acknowledge is confirmed
  logic        answered_q;                 // reg_ack given for the request that request_q still holds
  logic [1:0]  confirm_q;                  // host cycles with the acknowledge seen since reg_ack rose
  logic        ack_q;
  logic        host_ack;
  logic        accept;
  logic        done;
  logic        retire;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;

  // A request is passed on only once the core has dropped the previous acknowledge, which also holds
  // back a request that follows a host reset until the core has finished the interrupted handshake.
  // The early reset also stops done, so that reg_rdata holds from the edge on which reg_ack falls.
  assign accept = reg_req & ~request_q & ~ack_q & ~host_ack & ~host_rst;
  assign done = request_q & ~answered_q & host_ack & ~host_port_rst & ~host_rst;

  // A core reset can clear the acknowledge after the host has sampled it, and a write carried out
  // before that reset is then lost. The request is therefore held for four host cycles after reg_ack
  // rises, until a sample of the acknowledge that a core reset would have cleared if rst_n fell before
  // the host saw reg_ack. An acknowledge that falls while the request is up can only come from a core
  // reset, so the request then stays up and the core carries it out again once it leaves reset.
  assign retire = request_q & answered_q & host_ack & (confirm_q == 2'd3) & ~host_rst;

  always_ff @(posedge host_clk) begin
    if (host_rst) begin
      request_q <= 1'b0;
      answered_q <= 1'b0;
      confirm_q <= 2'd0;
    end else begin
      if (accept) begin
        request_q <= 1'b1;
      end else if (retire) begin
        request_q <= 1'b0;
      end
      if (done) begin
        answered_q <= 1'b1;
      end else if (retire) begin
        answered_q <= 1'b0;
      end
      if (done || !host_ack) begin
        confirm_q <= 2'd0;
      end else if (answered_q && confirm_q != 2'd3) begin
        confirm_q <= confirm_q + 2'd1;
      end
    end
  end

  // reg_ack goes low a cycle before the rest of the host side enters reset and stays low until a cycle
  // after it leaves, because done is held low by host_rst.
  always_ff @(posedge host_clk) begin
    if (host_port_rst) begin
      ack_q <= 1'b0;
    end else if (done) begin
      ack_q <= 1'b1;
    end else if (!reg_req) begin
      ack_q <= 1'b0;
    end
  end

  // Address and data have no reset, so that a host reset never moves what the core may be sampling.
  always_ff @(posedge host_clk) begin
    if (accept) begin
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
    if (done) begin
      rdata_q <= core_rdata;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // CROSSINGS
  sync_2ff u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request_q),
    .q   (core_req)
  );

  sync_2ff u_ack_sync (
    .clk (host_clk),
    .rst (host_rst),
    .d   (core_ack),
    .q   (host_ack)
  );

  assign core_write = write_q;
  assign core_addr = addr_q;
  assign core_wdata = wdata_q;

endmodule
