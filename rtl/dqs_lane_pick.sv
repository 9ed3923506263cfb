// Pick of two different ready ports a cycle, one for each command lane.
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
  logic [PORTS-1:0] picked_last;
  logic [PORTS-1:0] picked_before;
  logic [PORTS-1:0] repeat_ready;
  logic [PORTS-1:0] others;
  logic [PORTS-1:0] repeat_others;

  // A port picked two cycles before goes first, so that a port ready every second cycle keeps
  // that rate beside ports that their shapers release at other times.
  assign repeat_ready = ready & picked_before;
  assign lane0_valid = ready != '0;
  assign lane0_port = 2'(round_robin({4'd0, repeat_ready != '0 ? repeat_ready : ready}, {1'b0, pointer}));

  assign others = ready & ~(PORTS'(1) << lane0_port);
  assign repeat_others = others & picked_before;
  assign lane1_valid = others != '0;
  assign lane1_port = 2'(round_robin({4'd0, repeat_others != '0 ? repeat_others : others}, {1'b0, lane0_port + 2'd1}));

  assign picked = (lane0_valid ? PORTS'(1) << lane0_port : '0) | (lane1_valid ? PORTS'(1) << lane1_port : '0);

  always_ff @(posedge clk)
    if (!rst_n) begin
      pointer <= '0;
      picked_last <= '0;
      picked_before <= '0;
    end else begin
      picked_last <= picked;
      picked_before <= picked_last;
      if (lane1_valid)
        pointer <= lane1_port + 2'd1;
      else if (lane0_valid)
        pointer <= lane0_port + 2'd1;
    end

endmodule
