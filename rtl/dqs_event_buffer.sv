// Event buffer of one port, in arrival order, with the mark that holds the port back.
module dqs_event_buffer
  import dqs_pkg::*;
#(
  parameter int WB_DIST = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [17:0] push_event,
  input  logic        pop,
  output logic        head_valid,
  output logic [17:0] head_event,
  output logic        below_mark
);

  localparam int MARK = EVENT_DEPTH - WB_DIST - 5;  // held back at WB_DIST + 5 free entries or fewer

  logic [EVENT_DEPTH-1:0][17:0] entries;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] count;

  // ENTRIES
  for (genvar index = 0; index < EVENT_DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [17:0] value;

    dqs_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == index),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= push_event;

    assign entries[index] = value;
  end

  // POINTERS
  always_ff @(posedge clk)
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      read_pointer <= read_pointer + 4'(pop);
      count <= count + 5'(push) - 5'(pop);
    end

  // The mark keeps the buffer from overflowing, since a lost event strands its queue.
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(push && !pop && count == 5'(EVENT_DEPTH)));

  assign head_valid = count != 0;
  assign head_event = entries[read_pointer];
  assign below_mark = count < 5'(MARK);

endmodule
