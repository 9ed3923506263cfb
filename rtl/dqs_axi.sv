// AXI4-Lite slave on aclk, holding one read and one write and passing them to dqs_regs one at a time.
module dqs_axi (
  input  logic        aclk,
  input  logic        reset_n,
  input  logic        reset_pin_n,     // arst_n before its synchronizer
  input  logic        scan_en,
  input  logic        core_ready,
  output logic        running,
  output logic        request_toggle,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [19:0] request_data,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:2] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [19:0] axi_wdata,       // no register field lies above bit 19
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:2] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp
);

  // CORE READY
  // The ready outputs use only this aclk copy of core_ready, so that they do not start from a clk
  // register with the output budget taken off its cycle. The copy lags by up to one aclk cycle,
  // and a transfer accepted in that cycle is refused like one that a core reset caught.
  logic core_ready_held;

  always_ff @(posedge aclk)
    core_ready_held <= core_ready;

  // ACCEPTANCE
  logic        ready;
  logic        bvalid_held;
  logic        rvalid_held;
  logic        write_address_full;
  logic        write_data_full;
  logic        read_address_full;
  logic        write_address_ready;
  logic        write_data_ready;
  logic        read_address_ready;
  logic        write_address_taken;
  logic        write_data_taken;
  logic        read_address_taken;
  logic        write_response_taken;
  logic        read_response_taken;
  logic [11:2] write_address;
  logic [19:0] write_data;
  logic [11:2] read_address;
  logic        write_address_clk;
  logic        write_data_clk;
  logic        read_address_clk;

  assign ready = running & core_ready_held;
  assign write_address_ready = ready & !write_address_full;
  assign write_data_ready = ready & !write_data_full;
  assign read_address_ready = ready & !read_address_full;

  assign write_address_taken = axi_awvalid & write_address_ready;
  assign write_data_taken = axi_wvalid & write_data_ready;
  assign read_address_taken = axi_arvalid & read_address_ready;
  assign write_response_taken = bvalid_held & axi_bready;
  assign read_response_taken = rvalid_held & axi_rready;

  // The handshake outputs fall with the reset pin itself, as AXI asks, and stay low until the
  // synchronized reset has cleared the slave, so arst_n must stay low for at least three aclk
  // cycles. Nothing else sees the pin, because a pin that falls close to an aclk edge could set a
  // full flag while its register keeps the old value. The slave can therefore still take a
  // transfer in the two aclk cycles before the synchronized reset, and drops it with the others.
  assign axi_awready = reset_pin_n & write_address_ready;
  assign axi_wready = reset_pin_n & write_data_ready;
  assign axi_arready = reset_pin_n & read_address_ready;
  assign axi_bvalid = reset_pin_n & bvalid_held;
  assign axi_rvalid = reset_pin_n & rvalid_held;

  dqs_clock_gate u_write_address_gate (
    .clk         (aclk),
    .enable      (write_address_taken),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  dqs_clock_gate u_write_data_gate (
    .clk         (aclk),
    .enable      (write_data_taken),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  dqs_clock_gate u_read_address_gate (
    .clk         (aclk),
    .enable      (read_address_taken),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge write_address_clk)
    write_address <= axi_awaddr;

  always_ff @(posedge write_data_clk)
    write_data <= axi_wdata;

  always_ff @(posedge read_address_clk)
    read_address <= axi_araddr;

  // HAND-OFF TO CLK
  logic issued;
  logic issued_write;
  logic write_waiting;
  logic read_waiting;
  logic write_lost;
  logic read_lost;
  logic response_seen;
  logic answered;
  logic abandoned;
  logic issue_write;
  logic issue_read;
  logic refuse_write;
  logic refuse_read;

  assign write_waiting = write_address_full & write_data_full & !bvalid_held & !(issued & issued_write);
  assign read_waiting = read_address_full & !rvalid_held & !(issued & !issued_write);

  // A transfer held while the core left ready is refused with SLVERR and never issued.
  assign refuse_write = !issued & write_waiting & (write_lost | !core_ready_held);
  assign refuse_read = !issued & !write_waiting & read_waiting & (read_lost | !core_ready_held);
  assign issue_write = !issued & write_waiting & !refuse_write;
  assign issue_read = !issued & !write_waiting & read_waiting & !refuse_read;

  // An issued transfer ends with the response toggle, or with SLVERR once the core is reset. The
  // reset clears response_toggle one clk cycle after core_ready falls, while the aclk copy can
  // still be high, so core_ready itself ends the transfer and the cleared toggle is never taken
  // for an answer.
  assign answered = issued & (response_toggle != response_seen);
  assign abandoned = issued & !(core_ready_held & core_ready);

  assign request_write = issued_write;
  assign request_address = issued_write ? write_address : read_address;
  assign request_data = write_data;

  always_ff @(posedge aclk)
    response_seen <= response_toggle;

  always_ff @(posedge aclk)
    if (!reset_n) begin
      running <= 1'b0;
      issued <= 1'b0;
      issued_write <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      running <= 1'b1;

      if (issue_write | issue_read) begin
        issued <= 1'b1;
        issued_write <= issue_write;
        request_toggle <= !request_toggle;
      end else if (answered | abandoned) begin
        issued <= 1'b0;
      end
    end

  // WRITE RESPONSE
  always_ff @(posedge aclk)
    if (!reset_n) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      write_lost <= 1'b0;
      bvalid_held <= 1'b0;
      axi_bresp <= 2'b00;
    end else if (write_response_taken) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      write_lost <= 1'b0;
      bvalid_held <= 1'b0;
    end else begin
      if (write_address_taken)
        write_address_full <= 1'b1;

      if (write_data_taken)
        write_data_full <= 1'b1;

      if ((write_address_full | write_data_full) & !core_ready_held)
        write_lost <= 1'b1;

      if (refuse_write | (issued_write & (answered | abandoned))) begin
        bvalid_held <= 1'b1;
        axi_bresp <= (refuse_write | abandoned | response_error) ? 2'b10 : 2'b00;
      end
    end

  // READ RESPONSE
  logic read_end;
  logic read_data_clk;

  assign read_end = refuse_read | (!issued_write & (answered | abandoned));

  always_ff @(posedge aclk)
    if (!reset_n) begin
      read_address_full <= 1'b0;
      read_lost <= 1'b0;
      rvalid_held <= 1'b0;
      axi_rresp <= 2'b00;
    end else if (read_response_taken) begin
      read_address_full <= 1'b0;
      read_lost <= 1'b0;
      rvalid_held <= 1'b0;
    end else begin
      if (read_address_taken)
        read_address_full <= 1'b1;

      if (read_address_full & !core_ready_held)
        read_lost <= 1'b1;

      if (read_end) begin
        rvalid_held <= 1'b1;
        axi_rresp <= (refuse_read | abandoned | response_error) ? 2'b10 : 2'b00;
      end
    end

  dqs_clock_gate u_read_data_gate (
    .clk         (aclk),
    .enable      (read_end),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk)
    if (refuse_read | abandoned)
      axi_rdata <= '0;
    else
      axi_rdata <= response_data;

endmodule
