// Register access on clk: top registers, shaper settings and the configuration bus to the partitions.
module dqs_regs (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              axi_running,
  input  logic [3:0]        part_ready,
  output logic              core_ready,
  input  logic              request_toggle,
  input  logic              request_write,
  input  logic [11:2]       request_address,
  input  logic [19:0]       request_data,
  output logic              response_toggle,
  output logic              response_error,
  output logic [31:0]       response_data,
  output logic [3:0]        cfg_req,
  output logic [1:0]        cfg_write,
  output logic [1:0][6:0]   cfg_addr,
  output logic [1:0][13:0]  cfg_wdata,
  input  logic [3:0]        cfg_ack,
  input  logic [3:0][31:0]  cfg_rdata,
  output logic [15:0]       rate_write,
  output logic [15:0]       burst_write,
  output logic [1:0][15:0]  shape_data,
  input  logic [15:0][15:0] rate,
  input  logic [15:0][7:0]  burst,
  input  logic [15:0][7:0]  egress_credit,
  input  logic [3:0][7:0]   word_credit
);

  localparam logic [31:0] IDENTITY = 32'h4451_5301;

  // CORE READY
  // The partitions' ready outputs are registered next to each partition and then combined.
  // The AND with reset_n takes the ready signals low on the edge where the reset asserts.
  logic [3:0] ready_capture;
  logic       ready_all;

  always_ff @(posedge clk)
    if (!reset_n) begin
      ready_capture <= '0;
      ready_all <= 1'b0;
    end else begin
      ready_capture <= part_ready;
      ready_all <= &ready_capture;
    end

  assign core_ready = ready_all & reset_n;

  // REQUEST HAND-OFF
  // aclk is clk divided by two with rising edges aligned, so every dqs_axi register is
  // synchronous to clk and stays stable for at least two clk cycles. Requests and responses are
  // toggles compared against a copy on the receiving side, which detects each of them exactly
  // once in whichever clk cycle of the aclk period it lands.
  logic        busy;
  logic        dispatched;
  logic        drop;
  logic        request_seen;
  logic        new_request;
  logic        respond;
  logic        capture_clk;
  logic        captured_write;
  logic [11:2] captured_address;
  logic [19:0] captured_data;

  assign new_request = !busy & (request_toggle != request_seen);

  // While either side is in reset, or dqs_axi has just been reset, the copy follows the
  // toggle, so no request is taken twice and a reset toggle is not taken as a request.
  always_ff @(posedge clk)
    if (!reset_n || !axi_running || new_request)
      request_seen <= request_toggle;

  dqs_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (new_request),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_write <= request_write;
    captured_address <= request_address;
    captured_data <= request_data;
  end

  // DECODE
  logic       partition_access;
  logic [6:0] offset;
  logic       offset_writable;
  logic       offset_read_only;
  logic       identity_hit;
  logic       status_hit;
  logic       shape_hit;
  logic       egress_hit;
  logic       word_credit_hit;
  logic       decode_error;
  logic       local_read;
  logic       hub_access;
  logic       hub_half;

  assign partition_access = captured_address[11];
  assign offset = captured_address[8:2];
  assign offset_writable = (offset <= 7'h50) | (offset == 7'h54) | (offset == 7'h58);
  assign offset_read_only = (offset >= 7'h55) & (offset <= 7'h57);

  assign identity_hit = captured_address == 10'h000;
  assign status_hit = captured_address == 10'h001;
  assign shape_hit = captured_address[11:7] == 5'b00010;
  assign egress_hit = captured_address[11:6] == 6'b001000;
  assign word_credit_hit = captured_address[11:4] == 8'b0010_0100;

  always_comb
    if (partition_access)
      decode_error = captured_write ? !offset_writable : !(offset_writable | offset_read_only);
    else if (captured_write)
      decode_error = !shape_hit;
    else
      decode_error = !(identity_hit | status_hit | shape_hit | egress_hit | word_credit_hit);

  assign local_read = !partition_access & (identity_hit | status_hit | word_credit_hit);
  assign hub_access = !decode_error & !local_read;
  assign hub_half = partition_access ? captured_address[10] : (shape_hit ? captured_address[6] : captured_address[5]);

  logic [31:0] local_data;

  always_comb
    if (identity_hit)
      local_data = IDENTITY;
    else if (status_hit)
      local_data = {31'b0, core_ready};
    else
      local_data = {24'b0, word_credit[captured_address[3:2]]};

  // HUBS
  // Each half of the row has its own copy of the access, registered in the north strip above
  // its two partitions. It drives their configuration bus and the shaper writes of its eight
  // ports, and registers the read data coming back.
  logic [1:0]      hub_done;
  logic [1:0][31:0] hub_rdata;
  logic            decode_stage;
  logic            half;

  assign decode_stage = busy & !dispatched;

  for (genvar h = 0; h < 2; h++) begin : g_hub
    logic       dispatch;
    logic [1:0] part_request;
    logic       south_request;
    logic       hub_write;
    logic [6:0] hub_offset;
    logic [2:0] hub_port;
    logic [1:0] hub_field;                 // 0 rate, 1 burst, 2 egress credit
    logic [19:0] hub_wdata;
    logic       hub_clk;
    logic       answer;
    logic       answer_clk;
    logic [31:0] answer_data;
    logic [15:0] south_data;

    assign dispatch = decode_stage & hub_access & (hub_half == h[0]);

    always_ff @(posedge clk)
      if (!reset_n) begin
        part_request <= '0;
        south_request <= 1'b0;
      end else begin
        part_request[0] <= dispatch & partition_access & !captured_address[9];
        part_request[1] <= dispatch & partition_access & captured_address[9];
        south_request <= dispatch & !partition_access;
      end

    dqs_clock_gate u_hub_gate (
      .clk         (clk),
      .enable      (dispatch),
      .test_enable (scan_en),
      .gated_clk   (hub_clk)
    );

    always_ff @(posedge hub_clk) begin
      hub_write <= captured_write;
      hub_offset <= offset;
      hub_port <= shape_hit ? captured_address[5:3] : captured_address[4:2];
      hub_field <= shape_hit ? {1'b0, captured_address[2]} : 2'd2;
      hub_wdata <= captured_data;
    end

    assign cfg_req[2 * h +: 2] = part_request;
    assign cfg_write[h] = hub_write;
    assign cfg_addr[h] = hub_offset;

    // No partition register holds bits 15:10, so PROFILE_SET's profile (bits 19:16) moves
    // down to bus bits 13:10 and every data pin of the partitions is read.
    assign cfg_wdata[h] = {hub_wdata[19:16], hub_wdata[9:0]};
    assign shape_data[h] = hub_wdata[15:0];

    for (genvar port = 0; port < 8; port++) begin : g_port
      assign rate_write[8 * h + port] = south_request & hub_write & (hub_field == 2'd0) & (hub_port == port);
      assign burst_write[8 * h + port] = south_request & hub_write & (hub_field == 2'd1) & (hub_port == port);
    end

    always_comb
      case (hub_field)
        2'd0: south_data = rate[8 * h + hub_port];
        2'd1: south_data = {8'b0, burst[8 * h + hub_port]};
        default: south_data = {8'b0, egress_credit[8 * h + hub_port]};
      endcase

    assign answer = south_request | cfg_ack[2 * h] | cfg_ack[2 * h + 1];

    always_ff @(posedge clk)
      if (!reset_n)
        hub_done[h] <= 1'b0;
      else
        hub_done[h] <= answer;

    dqs_clock_gate u_answer_gate (
      .clk         (clk),
      .enable      (answer),
      .test_enable (scan_en),
      .gated_clk   (answer_clk)
    );

    always_ff @(posedge answer_clk)
      if (cfg_ack[2 * h])
        answer_data <= cfg_rdata[2 * h];
      else if (cfg_ack[2 * h + 1])
        answer_data <= cfg_rdata[2 * h + 1];
      else
        answer_data <= {16'b0, south_data};

    assign hub_rdata[h] = answer_data;
  end

  // ACCESS SEQUENCE
  assign respond = (decode_stage & !hub_access) | (dispatched & hub_done[half]);

  always_ff @(posedge clk)
    if (!reset_n) begin
      busy <= 1'b0;
      dispatched <= 1'b0;
      half <= 1'b0;
      drop <= 1'b0;
      response_toggle <= 1'b0;
    end else begin
      if (new_request)
        busy <= 1'b1;
      else if (respond)
        busy <= 1'b0;

      if (decode_stage & hub_access) begin
        dispatched <= 1'b1;
        half <= hub_half;
      end else if (respond) begin
        dispatched <= 1'b0;
      end

      // An AXI reset during an access drops its response, but the access itself completes.
      if (respond)
        drop <= 1'b0;
      else if (!axi_running)
        drop <= busy;

      if (respond & !drop & axi_running)
        response_toggle <= !response_toggle;
    end

  logic response_clk;

  dqs_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= decode_stage & decode_error;
    if (decode_stage & local_read)
      response_data <= local_data;
    else if (dispatched & !captured_write)
      response_data <= hub_rdata[half];
    else
      response_data <= '0;
  end

endmodule
