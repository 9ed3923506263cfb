// Output register of the partition's two command lanes.
module dqs_cmd_out
  import dqs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          lane0_valid,
  input  logic [1:0]                    lane0_port,
  input  logic                          lane1_valid,
  input  logic [1:0]                    lane1_port,
  input  logic [PORTS-1:0]              port_valid,
  input  logic [PORTS-1:0][7:0]         port_queue,
  input  logic [PORTS-1:0][7:0]         port_length,
  input  logic [PORTS-1:0]              port_eop,
  output logic [1:0]                    cmd_valid,
  output logic [19:0]                   cmd_qid,
  output logic [15:0]                   cmd_len,
  output logic [1:0]                    cmd_eop
);

  logic [1:0]      lane_valid;
  logic [1:0][1:0] lane_port;

  // S2 LANES
  always_ff @(posedge clk)
    if (!rst_n)
      lane_valid <= '0;
    else
      lane_valid <= {lane1_valid, lane0_valid};

  always_ff @(posedge clk)
    lane_port <= {lane1_port, lane0_port};

  // OUTPUT REGISTER
  // A port whose node was in debt makes no command and leaves its lane empty. The top moves a lone
  // lane 1 command to lane 0, so the debt decision stays off the lane multiplexers here.
  logic [1:0] command_valid;

  assign command_valid = {lane_valid[1] && port_valid[lane_port[1]], lane_valid[0] && port_valid[lane_port[0]]};

  always_ff @(posedge clk)
    if (!rst_n)
      cmd_valid <= '0;
    else
      cmd_valid <= command_valid;

  always_ff @(posedge clk)
    for (int lane = 0; lane < 2; lane++) begin
      cmd_qid[10*lane +: 10] <= {lane_port[lane], port_queue[lane_port[lane]]};
      cmd_len[8*lane +: 8] <= port_length[lane_port[lane]];
      cmd_eop[lane] <= port_eop[lane_port[lane]];
    end

endmodule
