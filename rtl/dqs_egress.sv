// Egress credit counters, pause registers and the port_ok flags of the 16 ports.
module dqs_egress (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             core_ready,
  input  logic [15:0]      eg_credit,
  input  logic [127:0]     eg_pause,
  input  logic [15:0]      take,
  input  logic [15:0]      token_ok,
  input  logic [3:0]       hold,
  output logic [15:0]      port_ok,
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

  // PORT FLAGS
  // Up to three grants of a port are under way between a pick and the FIFO write that counts
  // them, so a port needs four credits and four whole tokens for one more pick.
  always_ff @(posedge clk)
    if (!reset_n)
      port_ok <= '0;
    else
      for (int port = 0; port < 16; port++)
        port_ok[port] <= (credit[port] > 8'd3) & token_ok[port] & !hold[port / 4];

endmodule
