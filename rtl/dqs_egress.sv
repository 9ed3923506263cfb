// Egress credit counters, pause registers and the port_ok flags of the 16 ports.
module dqs_egress (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             core_ready,
  input  logic [15:0]      eg_credit,
  input  logic [127:0]     eg_pause,
  input  logic [15:0]      take,
  input  logic [15:0]      picked,        // lane picks of the previous cycle
  input  logic [15:0]      token_ok,
  input  logic [3:0]       hold,
  output logic [15:0]      port_ok,
  output logic [15:0][1:0] in_flight,     // picks that the counters do not hold yet
  output logic [15:0][1:0] recent_picks,  // picks of the two previous cycles, bit 0 the latest
  output logic [127:0]     pause,
  output logic [15:0][7:0] credit
);

  // PIN REGISTERS
  // A credit is counted one cycle after its pin cycle, against core_ready delayed by the same
  // cycle, so it counts exactly when eg_ready was high.
  logic [15:0] credit_pin;
  logic        ready_delayed;

  always_ff @(posedge clk) begin
    credit_pin <= eg_credit;
    pause <= eg_pause;
  end

  always_ff @(posedge clk)
    if (!reset_n)
      ready_delayed <= 1'b0;
    else
      ready_delayed <= core_ready;

  // CREDIT COUNTERS
  for (genvar port = 0; port < 16; port++) begin : g_port
    logic returned;

    assign returned = credit_pin[port] & ready_delayed;

    always_ff @(posedge clk)
      if (!reset_n)
        credit[port] <= '0;
      else
        credit[port] <= credit[port] + {7'b0, returned} - {7'b0, take[port]};
  end

  // PICKS IN FLIGHT
  // A pick in cycle P needs port_ok in cycle P-1, reaches picked in P+1 and is charged by take in
  // P+3, and a port is never picked in two cycles in a row. The counters of cycle t therefore lack
  // the pick that take shows, the picks of t-2 and t-1, which picked and its delayed copy show, and
  // at most one pick in t or t+1, which port_ok allowed. Only picks that were made are counted, so a
  // port that waits for its lane reserves no more than one cell. A pick cancelled in S2 is counted
  // until its take would have come.
  logic [15:0] picked_delayed;
  logic [15:0] port_ok_delayed;

  always_ff @(posedge clk)
    if (!reset_n) begin
      picked_delayed <= '0;
      port_ok_delayed <= '0;
    end else begin
      picked_delayed <= picked;
      port_ok_delayed <= port_ok;
    end

  for (genvar port = 0; port < 16; port++) begin : g_flight
    logic possible;

    assign possible = (port_ok_delayed[port] & !picked[port]) | port_ok[port];
    assign recent_picks[port] = {picked_delayed[port], picked[port]};
    assign in_flight[port] = 2'(take[port]) + 2'(picked_delayed[port] | picked[port]) + 2'(possible);
  end

  // PORT FLAGS
  always_ff @(posedge clk)
    if (!reset_n)
      port_ok <= '0;
    else
      for (int port = 0; port < 16; port++)
        port_ok[port] <= (credit[port] > 8'(in_flight[port])) & token_ok[port] & !hold[port / 4];

endmodule
