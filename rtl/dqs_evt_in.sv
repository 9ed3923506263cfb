// Input register of the status lanes, holding the event of each local port.
module dqs_evt_in
  import dqs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [LANES-1:0]        evt_valid,
  input  logic [LANES*10-1:0]     evt_qid,              // local port and queue
  input  logic [LANES-1:0]        evt_empty,
  input  logic [LANES-1:0]        evt_eop,
  input  logic [LANES*8-1:0]      evt_field,
  output logic [PORTS-1:0]        port_valid,
  output logic [PORTS-1:0][17:0]  port_event            // queue 7:0, correction, eop, field
);

  // PORT SELECT
  // The QM sends at most one event a port in a cycle, so the lanes of one port are merged by OR. An event with empty set and eop clear carries nothing and is dropped here.
  logic [PORTS-1:0]       selected_valid;
  logic [PORTS-1:0][17:0] selected_event;

  always_comb begin
    selected_valid = '0;
    selected_event = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [9:0] qid;
      logic       accepted;
      qid = evt_qid[10*lane +: 10];
      accepted = evt_valid[lane] && !(evt_empty[lane] && !evt_eop[lane]);
      for (int port = 0; port < PORTS; port++)
        if (accepted && qid[9:8] == port[1:0]) begin
          selected_valid[port] = 1'b1;
          selected_event[port] |= {qid[7:0], evt_empty[lane], evt_eop[lane], evt_field[8*lane +: 8]};
        end
    end
  end

  // INPUT REGISTER
  logic event_clk;

  dqs_clock_gate u_gate (
    .clk         (clk),
    .enable      (|evt_valid),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge clk)
    if (!rst_n)
      port_valid <= '0;
    else
      port_valid <= selected_valid;

  always_ff @(posedge event_clk)
    port_event <= selected_event;

endmodule
