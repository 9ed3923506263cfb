// Hardened partition: four port schedulers, the lane pick and the command output.
module dqs_part
  import dqs_pkg::*;
#(
  parameter int WB_DIST = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          scan_in,              // chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]          scan_out,
  input  logic [LANES-1:0]    evt_valid,
  input  logic [LANES*10-1:0] evt_qid,
  input  logic [LANES-1:0]    evt_empty,
  input  logic [LANES-1:0]    evt_eop,
  input  logic [LANES*8-1:0]  evt_field,
  input  logic [PORTS-1:0]    port_ok,
  input  logic [PORTS*8-1:0]  pause,
  output logic [1:0]          cmd_valid,
  output logic [19:0]         cmd_qid,
  output logic [15:0]         cmd_len,
  output logic [1:0]          cmd_eop,
  input  logic                cfg_req,
  input  logic                cfg_write,
  input  logic [6:0]          cfg_addr,
  input  logic [13:0]         cfg_wdata,
  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,
  output logic [PORTS-1:0]    port_picked,
  output logic                ready
);

  assign scan_out = '0;

  // INPUT REGISTERS
  logic [PORTS-1:0]              port_ok_held;
  logic [PORTS-1:0][CLASSES-1:0] pause_held;
  logic                          cfg_req_held;
  logic                          cfg_write_held;
  logic [6:0]                    cfg_addr_held;
  logic [13:0]                   cfg_wdata_held;

  always_ff @(posedge clk)
    if (!rst_n) begin
      port_ok_held <= '0;
      pause_held <= '0;
      cfg_req_held <= 1'b0;
    end else begin
      port_ok_held <= port_ok;
      pause_held <= pause;
      cfg_req_held <= cfg_req;
    end

  // The top holds the request fields between accesses, so they are taken in every cycle and
  // line up with the registered request.
  always_ff @(posedge clk) begin
    cfg_write_held <= cfg_write;
    cfg_addr_held <= cfg_addr;
    cfg_wdata_held <= cfg_wdata;
  end

  // EVENTS
  logic [PORTS-1:0]       event_valid;
  logic [PORTS-1:0][17:0] event_data;

  dqs_evt_in u_evt_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .evt_valid  (evt_valid),
    .evt_qid    (evt_qid),
    .evt_empty  (evt_empty),
    .evt_eop    (evt_eop),
    .evt_field  (evt_field),
    .port_valid (event_valid),
    .port_event (event_data)
  );

  // CONFIGURATION
  logic [15:0][QUANTUM_WIDTH-1:0]                   queue_units;
  logic [PORTS-1:0][CLASSES-1:0][QUANTUM_WIDTH-1:0] class_quanta;
  logic [PORTS-1:0][CLASSES-1:0][QUANTUM_WIDTH-1:0] group_quanta;
  logic [PORTS-1:0]                                 packet_mode;
  logic [PORTS-1:0]                                 profile_request;
  logic [7:0]                                       profile_queue;
  logic [3:0]                                       profile_value;
  logic [PORTS-1:0]                                 profile_done;
  logic [PORTS-1:0]                                 node_request;
  logic                                             node_memory;
  logic [6:0]                                       node_word;
  logic [PORTS-1:0]                                 node_done;
  logic [PORTS-1:0][63:0]                           node_data;

  dqs_cfg u_cfg (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req_held),
    .cfg_write       (cfg_write_held),
    .cfg_addr        (cfg_addr_held),
    .cfg_wdata       (cfg_wdata_held),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .queue_units     (queue_units),
    .class_quanta    (class_quanta),
    .group_quanta    (group_quanta),
    .packet_mode     (packet_mode),
    .profile_request (profile_request),
    .profile_queue   (profile_queue),
    .profile_value   (profile_value),
    .profile_done    (profile_done),
    .node_request    (node_request),
    .node_memory     (node_memory),
    .node_word       (node_word),
    .node_done       (node_done),
    .node_data       (node_data)
  );

  // PORTS
  logic [PORTS-1:0]         port_ready;
  logic [PORTS-1:0]         picked;
  logic [PORTS-1:0]         walk_done;
  logic [PORTS-1:0]         command_valid;
  logic [PORTS-1:0][7:0]    command_queue;
  logic [PORTS-1:0][7:0]    command_length;
  logic [PORTS-1:0]         command_eop;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    dqs_port_sched #(
      .WB_DIST (WB_DIST)
    ) u_port (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .event_valid     (event_valid[port]),
      .event_data      (event_data[port]),
      .port_ok         (port_ok_held[port]),
      .pause           (pause_held[port]),
      .packet_mode     (packet_mode[port]),
      .ready           (port_ready[port]),
      .picked          (picked[port]),
      .queue_units     (queue_units),
      .class_quanta    (class_quanta[port]),
      .group_quanta    (group_quanta[port]),
      .command_valid   (command_valid[port]),
      .command_queue   (command_queue[port]),
      .command_length  (command_length[port]),
      .command_eop     (command_eop[port]),
      .profile_request (profile_request[port]),
      .profile_queue   (profile_queue),
      .profile_value   (profile_value),
      .profile_done    (profile_done[port]),
      .node_request    (node_request[port]),
      .node_memory     (node_memory),
      .node_word       (node_word),
      .node_done       (node_done[port]),
      .node_data       (node_data[port]),
      .walk_done       (walk_done[port])
    );
  end

  assign ready = &walk_done;

  // The top counts a port's picks until its command reaches the FIFO.
  always_ff @(posedge clk)
    if (!rst_n)
      port_picked <= '0;
    else
      port_picked <= picked;

  // LANES
  logic       lane0_valid;
  logic [1:0] lane0_port;
  logic       lane1_valid;
  logic [1:0] lane1_port;

  dqs_lane_pick u_lane_pick (
    .clk         (clk),
    .rst_n       (rst_n),
    .ready       (port_ready),
    .picked      (picked),
    .lane0_valid (lane0_valid),
    .lane0_port  (lane0_port),
    .lane1_valid (lane1_valid),
    .lane1_port  (lane1_port)
  );

  dqs_cmd_out u_cmd_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane0_valid (lane0_valid),
    .lane0_port  (lane0_port),
    .lane1_valid (lane1_valid),
    .lane1_port  (lane1_port),
    .port_valid  (command_valid),
    .port_queue  (command_queue),
    .port_length (command_length),
    .port_eop    (command_eop),
    .cmd_valid   (cmd_valid),
    .cmd_qid     (cmd_qid),
    .cmd_len     (cmd_len),
    .cmd_eop     (cmd_eop)
  );

endmodule
