// Dequeue scheduler of one traffic-manager pipe, built from four partitions and the units they share.
module dqs_top (
  input  logic         clk,
  input  logic         aclk,
  input  logic         rst_n,
  input  logic         arst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,       // chains 0 to 3 are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out,
  input  logic [7:0]   qs_valid,
  input  logic [95:0]  qs_qid,
  input  logic [7:0]   qs_empty,
  input  logic [7:0]   qs_eop,
  input  logic [63:0]  qs_field,
  output logic         qs_ready,
  output logic [7:0]   dq_valid,
  output logic [95:0]  dq_qid,
  output logic [63:0]  dq_len,
  output logic [7:0]   dq_eop,
  input  logic [3:0]   dq_credit,
  input  logic [15:0]  eg_credit,
  input  logic [127:0] eg_pause,
  output logic         eg_ready,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axi_awaddr,    // bits 1:0 ignored
  input  logic [2:0]   axi_awprot,    // ignored
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,     // bits 31:20 hold no register field
  input  logic [3:0]   axi_wstrb,     // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axi_araddr,    // bits 1:0 ignored
  input  logic [2:0]   axi_arprot,    // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // RESETS
  logic reset_n;
  logic axi_reset_n;

  dqs_sync u_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (reset_n)
  );

  dqs_sync u_axi_reset_sync (
    .clk      (aclk),
    .async_in (arst_n),
    .sync_out (axi_reset_n)
  );

  // SCAN
  // The four top chains are stitched by the flow.
  assign scan_out[3:0] = '0;

  // STATUS EVENTS
  logic                core_ready;
  logic [3:0][7:0]     evt_valid;
  logic [1:0][79:0]    evt_qid;
  logic [1:0][7:0]     evt_empty;
  logic [1:0][7:0]     evt_eop;
  logic [1:0][63:0]    evt_field;

  assign qs_ready = core_ready;
  assign eg_ready = core_ready;

  dqs_qs_in u_qs_in (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .core_ready (core_ready),
    .qs_valid   (qs_valid),
    .qs_qid     (qs_qid),
    .qs_empty   (qs_empty),
    .qs_eop     (qs_eop),
    .qs_field   (qs_field),
    .evt_valid  (evt_valid),
    .evt_qid    (evt_qid),
    .evt_empty  (evt_empty),
    .evt_eop    (evt_eop),
    .evt_field  (evt_field)
  );

  // PARTITIONS
  logic [15:0]         port_ok;
  logic [127:0]        pause;
  logic [3:0][1:0]     cmd_valid;
  logic [3:0][19:0]    cmd_qid;
  logic [3:0][15:0]    cmd_len;
  logic [3:0][1:0]     cmd_eop;
  logic [3:0]          cfg_req;
  logic [1:0]          cfg_write;
  logic [1:0][6:0]     cfg_addr;
  logic [1:0][13:0]    cfg_wdata;
  logic [3:0]          cfg_ack;
  logic [3:0][31:0]    cfg_rdata;
  logic [3:0]          part_ready;
  logic [15:0]         port_picked;

  dqs_part u_part0 (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:4]),
    .scan_out    (scan_out[11:4]),
    .evt_valid   (evt_valid[0]),
    .evt_qid     (evt_qid[0]),
    .evt_empty   (evt_empty[0]),
    .evt_eop     (evt_eop[0]),
    .evt_field   (evt_field[0]),
    .port_ok     (port_ok[3:0]),
    .pause       (pause[31:0]),
    .cmd_valid   (cmd_valid[0]),
    .cmd_qid     (cmd_qid[0]),
    .cmd_len     (cmd_len[0]),
    .cmd_eop     (cmd_eop[0]),
    .cfg_req     (cfg_req[0]),
    .cfg_write   (cfg_write[0]),
    .cfg_addr    (cfg_addr[0]),
    .cfg_wdata   (cfg_wdata[0]),
    .cfg_ack     (cfg_ack[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .port_picked (port_picked[3:0]),
    .ready       (part_ready[0])
  );

  dqs_part u_part1 (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:12]),
    .scan_out    (scan_out[19:12]),
    .evt_valid   (evt_valid[1]),
    .evt_qid     (evt_qid[0]),
    .evt_empty   (evt_empty[0]),
    .evt_eop     (evt_eop[0]),
    .evt_field   (evt_field[0]),
    .port_ok     (port_ok[7:4]),
    .pause       (pause[63:32]),
    .cmd_valid   (cmd_valid[1]),
    .cmd_qid     (cmd_qid[1]),
    .cmd_len     (cmd_len[1]),
    .cmd_eop     (cmd_eop[1]),
    .cfg_req     (cfg_req[1]),
    .cfg_write   (cfg_write[0]),
    .cfg_addr    (cfg_addr[0]),
    .cfg_wdata   (cfg_wdata[0]),
    .cfg_ack     (cfg_ack[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .port_picked (port_picked[7:4]),
    .ready       (part_ready[1])
  );

  dqs_part u_part2 (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:20]),
    .scan_out    (scan_out[27:20]),
    .evt_valid   (evt_valid[2]),
    .evt_qid     (evt_qid[1]),
    .evt_empty   (evt_empty[1]),
    .evt_eop     (evt_eop[1]),
    .evt_field   (evt_field[1]),
    .port_ok     (port_ok[11:8]),
    .pause       (pause[95:64]),
    .cmd_valid   (cmd_valid[2]),
    .cmd_qid     (cmd_qid[2]),
    .cmd_len     (cmd_len[2]),
    .cmd_eop     (cmd_eop[2]),
    .cfg_req     (cfg_req[2]),
    .cfg_write   (cfg_write[1]),
    .cfg_addr    (cfg_addr[1]),
    .cfg_wdata   (cfg_wdata[1]),
    .cfg_ack     (cfg_ack[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .port_picked (port_picked[11:8]),
    .ready       (part_ready[2])
  );

  dqs_part u_part3 (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[35:28]),
    .scan_out    (scan_out[35:28]),
    .evt_valid   (evt_valid[3]),
    .evt_qid     (evt_qid[1]),
    .evt_empty   (evt_empty[1]),
    .evt_eop     (evt_eop[1]),
    .evt_field   (evt_field[1]),
    .port_ok     (port_ok[15:12]),
    .pause       (pause[127:96]),
    .cmd_valid   (cmd_valid[3]),
    .cmd_qid     (cmd_qid[3]),
    .cmd_len     (cmd_len[3]),
    .cmd_eop     (cmd_eop[3]),
    .cfg_req     (cfg_req[3]),
    .cfg_write   (cfg_write[1]),
    .cfg_addr    (cfg_addr[1]),
    .cfg_wdata   (cfg_wdata[1]),
    .cfg_ack     (cfg_ack[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .port_picked (port_picked[15:12]),
    .ready       (part_ready[3])
  );

  // COMMAND FIFOS
  logic [3:0]          credit_returned;
  logic [3:0][7:0]     word_credit;
  logic [3:0]          send;
  logic [3:0][43:0]    word;
  logic [15:0]         take;
  logic [3:0]          hold;

  dqs_cmd_fifo #(
    .PARTITION (0)
  ) u_fifo0 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid[0]),
    .cmd_qid         (cmd_qid[0]),
    .cmd_len         (cmd_len[0]),
    .cmd_eop         (cmd_eop[0]),
    .credit_returned (credit_returned[0]),
    .credit          (word_credit[0]),
    .send            (send[0]),
    .word            (word[0]),
    .take            (take[3:0]),
    .hold            (hold[0])
  );

  dqs_cmd_fifo #(
    .PARTITION (1)
  ) u_fifo1 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid[1]),
    .cmd_qid         (cmd_qid[1]),
    .cmd_len         (cmd_len[1]),
    .cmd_eop         (cmd_eop[1]),
    .credit_returned (credit_returned[1]),
    .credit          (word_credit[1]),
    .send            (send[1]),
    .word            (word[1]),
    .take            (take[7:4]),
    .hold            (hold[1])
  );

  dqs_cmd_fifo #(
    .PARTITION (2)
  ) u_fifo2 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid[2]),
    .cmd_qid         (cmd_qid[2]),
    .cmd_len         (cmd_len[2]),
    .cmd_eop         (cmd_eop[2]),
    .credit_returned (credit_returned[2]),
    .credit          (word_credit[2]),
    .send            (send[2]),
    .word            (word[2]),
    .take            (take[11:8]),
    .hold            (hold[2])
  );

  dqs_cmd_fifo #(
    .PARTITION (3)
  ) u_fifo3 (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid[3]),
    .cmd_qid         (cmd_qid[3]),
    .cmd_len         (cmd_len[3]),
    .cmd_eop         (cmd_eop[3]),
    .credit_returned (credit_returned[3]),
    .credit          (word_credit[3]),
    .send            (send[3]),
    .word            (word[3]),
    .take            (take[15:12]),
    .hold            (hold[3])
  );

  // DEQUEUE COMMANDS
  dqs_dq_out u_dq_out (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .dq_credit       (dq_credit),
    .credit_returned (credit_returned),
    .send            (send),
    .word            (word),
    .dq_valid        (dq_valid),
    .dq_qid          (dq_qid),
    .dq_len          (dq_len),
    .dq_eop          (dq_eop)
  );

  // EGRESS AND SHAPERS
  logic [15:0]         token_ok;
  logic [15:0][1:0]    in_flight;
  logic [15:0][1:0]    recent_picks;
  logic [15:0][7:0]    egress_credit;
  logic [15:0]         rate_write;
  logic [15:0]         burst_write;
  logic [1:0][15:0]    shape_data;
  logic [15:0][15:0]   rate;
  logic [15:0][7:0]    burst;

  dqs_egress u_egress (
    .clk          (clk),
    .reset_n      (reset_n),
    .core_ready   (core_ready),
    .eg_credit    (eg_credit),
    .eg_pause     (eg_pause),
    .take         (take),
    .picked       (port_picked),
    .token_ok     (token_ok),
    .hold         (hold),
    .port_ok      (port_ok),
    .in_flight    (in_flight),
    .recent_picks (recent_picks),
    .pause        (pause),
    .credit       (egress_credit)
  );

  for (genvar port = 0; port < 16; port++) begin : g_shaper
    dqs_shaper u_shaper (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .rate_write   (rate_write[port]),
      .burst_write  (burst_write[port]),
      .write_data   (shape_data[port / 8]),
      .take         (take[port]),
      .in_flight    (in_flight[port]),
      .recent_picks (recent_picks[port]),
      .rate         (rate[port]),
      .burst        (burst[port]),
      .token_ok     (token_ok[port])
    );
  end

  // REGISTERS
  logic                axi_running;
  logic                request_toggle;
  logic                request_write;
  logic [11:2]         request_address;
  logic [19:0]         request_data;
  logic                response_toggle;
  logic                response_error;
  logic [31:0]         response_data;

  dqs_regs u_regs (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .axi_running     (axi_running),
    .part_ready      (part_ready),
    .core_ready      (core_ready),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_data   (response_data),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .rate_write      (rate_write),
    .burst_write     (burst_write),
    .shape_data      (shape_data),
    .rate            (rate),
    .burst           (burst),
    .egress_credit   (egress_credit),
    .word_credit     (word_credit)
  );

  dqs_axi u_axi (
    .aclk            (aclk),
    .reset_n         (axi_reset_n),
    .reset_pin_n     (arst_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .running         (axi_running),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_data   (response_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr[11:2]),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata[19:0]),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr[11:2]),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp)
  );

endmodule
