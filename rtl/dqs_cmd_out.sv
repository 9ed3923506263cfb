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
  input  logic [PORTS-1:0][7:0]         port_queue,
  input  logic [PORTS-1:0][7:0]         port_length,
  input  logic [PORTS-1:0]              port_eop,
  output logic [1:0]                    cmd_valid,
  output logic [23:0]                   cmd_qid,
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
  // The local port goes in qid bits 9:8, and the top adds the partition in bits 11:10.
  always_ff @(posedge clk)
    if (!rst_n) begin
      cmd_valid <= '0;
      cmd_qid <= '0;
      cmd_len <= '0;
      cmd_eop <= '0;
    end else
      for (int lane = 0; lane < 2; lane++) begin
        cmd_valid[lane] <= lane_valid[lane];
        cmd_qid[12*lane +: 12] <= lane_valid[lane] ? {2'd0, lane_port[lane], port_queue[lane_port[lane]]} : '0;
        cmd_len[8*lane +: 8] <= lane_valid[lane] ? port_length[lane_port[lane]] : '0;
        cmd_eop[lane] <= lane_valid[lane] && port_eop[lane_port[lane]];
      end

endmodule
