// Event stage of one port, holding the status event that waits for its slot.
module dqs_event_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [17:0] push_event,
  input  logic        pop,
  output logic        head_valid,
  output logic [17:0] head_event
);

  // ENTRY
  logic entry_clk;

  dqs_clock_gate u_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk)
    head_event <= push_event;

  always_ff @(posedge clk)
    if (!rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= push || (head_valid && !pop);

  // The QM sends a port at most one event in two cycles, and each is processed within two cycles of its arrival, so the stage is free whenever an event arrives.
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(push && head_valid && !pop));

endmodule
