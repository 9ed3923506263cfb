// AXI4-Lite master on aclk with one transfer at a time, dropped when arst_n falls.
module dqs_axi_master
  import dqs_tb_pkg::*;
(
  input  logic        clk,
  input  logic        aclk,
  input  logic        arst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DROPPED = 4;
  localparam int TIMEOUT = 5;

  int unsigned timeout_cycles = 2000;
  int unsigned transfers = 0;
  realtime     accept_time = 0;  // time of the last address handshake

  initial begin
    awvalid = 0;
    awaddr = 0;
    awprot = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 0;
    arvalid = 0;
    araddr = 0;
    arprot = 0;
    rready = 0;
  end

  // Inputs change half a clk period after a rising edge of aclk and are sampled half a clk
  // period before the next, so that both stay clear of the edges of either clock.
  task automatic after_edge();
    @(negedge clk iff aclk);
  endtask

  task automatic before_edge();
    @(negedge clk iff !aclk);
  endtask

  task automatic drop();
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    arvalid = 0;
    rready = 0;
  endtask

  // WRITE, response 0 to 3, or DROPPED or TIMEOUT
  task automatic write(input logic [11:0] address, input logic [31:0] data, output int response);
    bit address_done = 0, data_done = 0;
    int unsigned waited = 0;
    after_edge();
    awaddr = address;
    awprot = 3'($urandom);
    wdata = data;
    wstrb = 4'($urandom);
    awvalid = 1;
    wvalid = 1;
    bready = 1;
    transfers++;
    forever begin
      bit address_shake, data_shake, response_shake;
      before_edge();
      if (!arst_n) begin
        drop();
        response = DROPPED;
        return;
      end
      address_shake = awvalid && awready;
      data_shake = wvalid && wready;
      response_shake = bvalid && bready;
      if (response_shake) response = bresp;
      after_edge();
      if (!arst_n) begin
        drop();
        response = DROPPED;
        return;
      end
      if (response_shake && (!address_done || !data_done)) begin
        fail($sformatf("write response before the address and data of the write to 0x%03x", address));
      end else if (response_shake) begin
        bready = 0;
        return;
      end
      if (address_shake) begin
        awvalid = 0;
        address_done = 1;
        accept_time = $realtime;
      end
      if (data_shake) begin
        wvalid = 0;
        data_done = 1;
      end
      if (++waited >= timeout_cycles) begin
        drop();
        response = TIMEOUT;
        return;
      end
    end
  endtask

  // READ
  task automatic read(input logic [11:0] address, output logic [31:0] data, output int response);
    int unsigned waited = 0;
    data = 0;
    after_edge();
    araddr = address;
    arprot = 3'($urandom);
    arvalid = 1;
    rready = 1;
    transfers++;
    forever begin
      bit address_shake, data_shake;
      before_edge();
      if (!arst_n) begin
        drop();
        response = DROPPED;
        return;
      end
      address_shake = arvalid && arready;
      data_shake = rvalid && rready;
      if (data_shake) begin
        data = rdata;
        response = rresp;
      end
      after_edge();
      if (!arst_n) begin
        drop();
        response = DROPPED;
        return;
      end
      if (address_shake) begin
        arvalid = 0;
        accept_time = $realtime;
      end
      if (data_shake && (arvalid || address_shake)) begin
        fail($sformatf("read data before the address of the read of 0x%03x", address));
      end else if (data_shake) begin
        rready = 0;
        return;
      end
      if (++waited >= timeout_cycles) begin
        drop();
        response = TIMEOUT;
        return;
      end
    end
  endtask

endmodule
