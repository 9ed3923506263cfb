// Integrated clock gate with a latch that is open while clk is low.
module dqs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch
    if (!clk)
      enable_latched = enable | test_enable;

  assign gated_clk = clk & enable_latched;

endmodule
