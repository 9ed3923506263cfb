// Input register of the status lanes and the event of each local port.
module dqs_evt_in
  import dqs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [LANES-1:0]        evt_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES*12-1:0]     evt_qid,              // the top sends only this partition's events
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0]        evt_empty,
  input  logic [LANES-1:0]        evt_eop,
  input  logic [LANES*8-1:0]      evt_field,
  output logic [PORTS-1:0]        port_valid,
  output logic [PORTS-1:0][17:0]  port_event            // queue 7:0, correction, eop, field
);

  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0][9:0] lane_qid;
  logic [LANES-1:0]      lane_empty;
  logic [LANES-1:0]      lane_eop;
  logic [LANES*8-1:0]    lane_field;
  logic                  lane_clk;

  // INPUT REGISTER
  dqs_clock_gate u_gate (
    .clk         (clk),
    .enable      (|evt_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge clk)
    if (!rst_n)
      lane_valid <= '0;
    else
      lane_valid <= evt_valid;

  always_ff @(posedge lane_clk) begin
    for (int lane = 0; lane < LANES; lane++)
      lane_qid[lane] <= evt_qid[12*lane +: 10];
    lane_empty <= evt_empty;
    lane_eop <= evt_eop;
    lane_field <= evt_field;
  end

  // PORT SELECT
  // An event with empty set and eop clear carries nothing and is dropped here.
  always_comb begin
    port_valid = '0;
    port_event = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [9:0] qid;
      logic       accepted;
      qid = lane_qid[lane];
      accepted = lane_valid[lane] && !(lane_empty[lane] && !lane_eop[lane]);
      for (int port = 0; port < PORTS; port++)
        if (accepted && qid[9:8] == port[1:0]) begin
          port_valid[port] = 1'b1;
          port_event[port] |= {qid[7:0], lane_empty[lane], lane_eop[lane], lane_field[8*lane +: 8]};
        end
    end
  end

endmodule
