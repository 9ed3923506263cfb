// Round-robin pick of two different ready ports a cycle, one for each command lane.
module dqs_lane_pick
  import dqs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] ready,
  output logic [PORTS-1:0] picked,
  output logic             lane0_valid,
  output logic [1:0]       lane0_port,
  output logic             lane1_valid,
  output logic [1:0]       lane1_port
);

  logic [1:0]       pointer;
  logic [PORTS-1:0] others;

  assign lane0_valid = ready != '0;
  assign lane0_port = 2'(round_robin({4'd0, ready}, {1'b0, pointer}));
  assign others = ready & ~(PORTS'(1) << lane0_port);
  assign lane1_valid = others != '0;
  assign lane1_port = 2'(round_robin({4'd0, others}, {1'b0, lane0_port + 2'd1}));
  assign picked = (lane0_valid ? PORTS'(1) << lane0_port : '0) | (lane1_valid ? PORTS'(1) << lane1_port : '0);

  always_ff @(posedge clk)
    if (!rst_n)
      pointer <= '0;
    else if (lane1_valid)
      pointer <= lane1_port + 2'd1;
    else if (lane0_valid)
      pointer <= lane0_port + 2'd1;

endmodule
