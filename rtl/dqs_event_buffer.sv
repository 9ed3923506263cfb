// Event stage of one port, holding the status event that waits for its slot.
module dqs_event_buffer
  import dqs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  logic [17:0]        push_event,
  input  logic               pop,
  output logic               head_valid,
  output logic [17:0]        head_event,
  output logic [CLASSES-1:0] head_classes,   // class of a waiting head event, else zero
  output logic [GROUPS-1:0]  head_groups,
  output logic [QUEUES-1:0]  head_queues
);

  // ENTRY
  logic entry_clk;

  dqs_clock_gate u_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    head_event <= push_event;
    head_groups <= GROUPS'(1) << push_event[14:13];
    head_queues <= QUEUES'(1) << push_event[12:10];
  end

  // The S1 choice reads the head's class from flops, so it is decoded on entry and cleared with the valid bit. A correction sets no bit.
  always_ff @(posedge clk)
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_classes <= '0;
    end else begin
      head_valid <= push || (head_valid && !pop);
      if (push)
        head_classes <= push_event[9] ? '0 : CLASSES'(1) << push_event[17:15];
      else if (pop)
        head_classes <= '0;
    end

  // The QM sends a port at most one event in two cycles, and each is processed within two cycles of its arrival, so the stage is free whenever an event arrives.
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(push && head_valid && !pop));

endmodule
