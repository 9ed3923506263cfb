// Four-state testbench that holds every control output of dqs_top to 0 or 1 after reset.
`timescale 1ns/1ps

module dqs_xprop_tb;

  localparam real PERIOD = 1.176;
  localparam real QUARTER = PERIOD / 4.0;
  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 4;
  localparam int READY_TIMEOUT = 1000;
  localparam int AXI_TIMEOUT = 200;
  localparam int EVENT_ROUNDS = 4;
  localparam int REPORT_LIMIT = 20;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic arst_n = 1'b0;

  always begin
    #(PERIOD / 2.0);
    clk = 1'b1;
    aclk = ~aclk;
    #(PERIOD / 2.0);
    clk = 1'b0;
  end

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;
  logic [7:0]   qs_valid = '0;
  logic [95:0]  qs_qid = '0;
  logic [7:0]   qs_empty = '0;
  logic [7:0]   qs_eop = '0;
  logic [63:0]  qs_field = '0;
  logic         qs_ready;
  logic [7:0]   dq_valid;
  logic [95:0]  dq_qid;
  logic [63:0]  dq_len;
  logic [7:0]   dq_eop;
  logic [3:0]   dq_credit = '0;
  logic [15:0]  eg_credit = '0;
  logic [127:0] eg_pause = '0;
  logic         eg_ready;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic [2:0]   axi_awprot = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = 4'hF;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic [2:0]   axi_arprot = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  dqs_top dut (
    .clk         (clk),
    .aclk        (aclk),
    .rst_n       (rst_n),
    .arst_n      (arst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .qs_valid    (qs_valid),
    .qs_qid      (qs_qid),
    .qs_empty    (qs_empty),
    .qs_eop      (qs_eop),
    .qs_field    (qs_field),
    .qs_ready    (qs_ready),
    .dq_valid    (dq_valid),
    .dq_qid      (dq_qid),
    .dq_len      (dq_len),
    .dq_eop      (dq_eop),
    .dq_credit   (dq_credit),
    .eg_credit   (eg_credit),
    .eg_pause    (eg_pause),
    .eg_ready    (eg_ready),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // FAILURES
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("XPROP FAIL cycle %0d: %s", cycle, message);
  endtask

  // CONTROL OUTPUTS
  // Outputs are checked at the falling edge of clk, half a period after they change.
  logic checking = 1'b0;
  int   checked_cycles = 0;

  task automatic expect_known(input string name, input logic [127:0] value, input int width);
    string bits;
    if ($isunknown(value)) begin
      bits = "";
      for (int i = width - 1; i >= 0; i--)
        bits = $sformatf("%s%b", bits, value[i]);
      fail($sformatf("%s is unknown (%s)", name, bits));
    end
  endtask

  always @(negedge clk)
    if (checking) begin
      checked_cycles++;
      expect_known("qs_ready", qs_ready, 1);
      expect_known("eg_ready", eg_ready, 1);
      expect_known("dq_valid", dq_valid, 8);
      expect_known("axi_awready", axi_awready, 1);
      expect_known("axi_wready", axi_wready, 1);
      expect_known("axi_bvalid", axi_bvalid, 1);
      expect_known("axi_bresp", axi_bresp, 2);
      expect_known("axi_arready", axi_arready, 1);
      expect_known("axi_rvalid", axi_rvalid, 1);
      expect_known("axi_rresp", axi_rresp, 2);
      expect_known("scan_out", scan_out, 36);
    end

  // DATA OUTPUTS
  int commands = 0;

  always @(negedge clk)
    if (checking) begin
      for (int lane = 0; lane < 8; lane++)
        if (dq_valid[lane] === 1'b1) begin
          commands++;
          expect_known($sformatf("dq_qid lane %0d", lane), dq_qid[12*lane +: 12], 12);
          expect_known($sformatf("dq_len lane %0d", lane), dq_len[8*lane +: 8], 8);
          expect_known($sformatf("dq_eop lane %0d", lane), dq_eop[lane], 1);
        end
      if (axi_rvalid === 1'b1)
        expect_known("axi_rdata", axi_rdata, 32);
    end

  // CORE TRAFFIC
  // Inputs change a quarter period after the rising edge of clk, away from both clock edges.
  task automatic core_cycle();
    @(posedge clk);
    #(QUARTER);
  endtask

  task automatic return_credits(input int cycles);
    dq_credit = '1;
    eg_credit = '1;
    repeat (cycles) core_cycle();
    dq_credit = '0;
    eg_credit = '0;
  endtask

  // Round r sends one-cell packets to the even or the odd ports, and a port sees at most one event in four cycles.
  task automatic send_events();
    for (int round = 0; round < EVENT_ROUNDS; round++) begin
      for (int lane = 0; lane < 8; lane++) begin
        logic [3:0] port;
        port = 4'(2 * lane + round % 2);
        qs_valid[lane] = 1'b1;
        qs_qid[12*lane +: 12] = {port, 3'(round), 2'd0, 3'(lane)};
        qs_empty[lane] = 1'b0;
        qs_eop[lane] = 1'b1;
        qs_field[8*lane +: 8] = 8'(64 + 16 * round);
      end
      core_cycle();
      qs_valid = '0;
      core_cycle();
    end
    qs_qid = '0;
    qs_eop = '0;
    qs_field = '0;
  endtask

  // AXI TRAFFIC
  int axi_transfers = 0;

  // Outputs are read at the rising edge of aclk, before the design updates them, and inputs change a quarter period later.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    int waited;
    logic address_pending;
    logic data_pending;
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    address_pending = 1'b1;
    data_pending = 1'b1;
    waited = 0;
    while ((address_pending || data_pending) && waited < AXI_TIMEOUT) begin
      @(posedge aclk);
      if (axi_awready === 1'b1)
        address_pending = 1'b0;
      if (axi_wready === 1'b1)
        data_pending = 1'b0;
      #(QUARTER);
      axi_awvalid = address_pending;
      axi_wvalid = data_pending;
      waited++;
    end
    do begin
      @(posedge aclk);
      waited++;
    end while (axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT);
    axi_transfers++;
    if (waited >= AXI_TIMEOUT)
      fail($sformatf("write of 0x%03h got no response", address));
    else if (axi_bresp !== expected)
      fail($sformatf("write of 0x%03h answered %b, expected %b", address, axi_bresp, expected));
    #(QUARTER);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
    int waited;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    #(QUARTER);
    axi_arvalid = 1'b0;
    do begin
      @(posedge aclk);
      waited++;
    end while (axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT);
    axi_transfers++;
    if (waited >= AXI_TIMEOUT)
      fail($sformatf("read of 0x%03h got no response", address));
    else if (axi_rresp !== expected || axi_rdata !== expected_data)
      fail($sformatf("read of 0x%03h returned %h with %b, expected %h with %b",
                     address, axi_rdata, axi_rresp, expected_data, expected));
    #(QUARTER);
  endtask

  task automatic register_traffic();
    axi_read(12'h000, 32'h4451_5301, OKAY);
    axi_write(12'h11C, 32'h0000_0020, OKAY);
    axi_read(12'h11C, 32'h0000_0020, OKAY);
    axi_write(12'hA08, 32'h0000_0030, OKAY);
    axi_read(12'hA08, 32'h0000_0030, OKAY);
    axi_read(12'h004, 32'h0000_0001, OKAY);
    axi_write(12'h000, 32'h0000_0000, SLVERR);
    axi_read(12'h7F0, 32'h0000_0000, SLVERR);
  endtask

  // SEQUENCE
  int ready_wait = 0;

  initial begin
    repeat (RESET_CYCLES) core_cycle();
    rst_n = 1'b1;
    arst_n = 1'b1;
    repeat (SETTLE_CYCLES) core_cycle();
    checking = 1'b1;

    while (qs_ready !== 1'b1 && ready_wait < READY_TIMEOUT) begin
      core_cycle();
      ready_wait++;
    end
    if (qs_ready !== 1'b1)
      fail("qs_ready did not rise after reset");
    else
      $display("XPROP core ready %0d cycles after reset release", cycle - RESET_CYCLES);

    fork
      begin
        return_credits(8);
        send_events();
        repeat (100) core_cycle();
      end
      register_traffic();
    join
    repeat (20) core_cycle();

    if (commands != 8 * EVENT_ROUNDS)
      fail($sformatf("%0d commands seen for %0d one-cell packets", commands, 8 * EVENT_ROUNDS));
    $display("XPROP checked %0d cycles, %0d commands, %0d AXI transfers", checked_cycles, commands, axi_transfers);
    if (failures != 0)
      $fatal(1, "XPROP FAIL %0d unknown or wrong outputs", failures);
    $display("XPROP PASS");
    $finish;
  end

endmodule
