// Command FIFO of one partition: relay register, 64 words in dqs_rf_64x64, a bypass and the word credit.
module dqs_cmd_fifo #(
  parameter int PARTITION = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [1:0]  cmd_valid,
  input  logic [19:0] cmd_qid,             // local port and queue
  input  logic [15:0] cmd_len,
  input  logic [1:0]  cmd_eop,
  input  logic        credit_returned,     // dq_credit after its pin register
  output logic [7:0]  credit,
  output logic        send,
  output logic [43:0] word,
  output logic [3:0]  take,
  output logic        hold                // picks held for a stall
);

  // RELAY STAGE
  logic        relay_valid;
  logic [39:0] relay_word;
  logic        relay_clk;

  dqs_clock_gate u_relay_gate (
    .clk         (clk),
    .enable      (|cmd_valid),
    .test_enable (scan_en),
    .gated_clk   (relay_clk)
  );

  always_ff @(posedge clk)
    if (!reset_n)
      relay_valid <= 1'b0;
    else
      relay_valid <= |cmd_valid;

  // A lone lane 1 command moves to lane 0, so that a word is always filled from lane 0.
  logic [1:0][19:0] lane_in;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_in
    assign lane_in[lane] = cmd_valid[lane] ? {1'b1, cmd_qid[10 * lane +: 10], cmd_len[8 * lane +: 8], cmd_eop[lane]} : '0;
  end

  always_ff @(posedge relay_clk)
    if (cmd_valid[0])
      relay_word <= {lane_in[1], lane_in[0]};
    else
      relay_word <= {20'b0, lane_in[1]};

  // PORT CHARGES
  // Each lane is {valid, local qid, len, eop}, and the two lanes of a word carry different ports.
  logic [1:0]      lane_valid;
  logic [1:0][1:0] lane_port;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign lane_valid[lane] = relay_word[20 * lane + 19];
    assign lane_port[lane] = relay_word[20 * lane + 17 +: 2];
  end

  for (genvar port = 0; port < 4; port++) begin : g_take
    assign take[port] = relay_valid & ((lane_valid[0] & (lane_port[0] == port)) |
                                       (lane_valid[1] & (lane_port[1] == port)));
  end

  // WORD CREDIT
  logic [7:0] credit_next;
  logic       credit_nonzero;
  logic       credit_next_nonzero;

  assign credit_next = credit + 8'(credit_returned) - 8'(send);
  assign credit_nonzero = credit != '0;
  assign credit_next_nonzero = credit_next != '0;

  always_ff @(posedge clk)
    if (!reset_n)
      credit <= '0;
    else
      credit <= credit_next;

  // STALL SLOTS
  // While the FIFO holds a word, every cycle in which a pick could have been made takes one
  // word of the macro, empty or not, and the words leave in order, one in each cycle with credit.
  // The time at which each command reaches the pins therefore follows from the credit alone.
  // The top holds the partition's picks while the words held, together with the relay cycles
  // already open to picks, are more than the four cycles before a new pick arrives can send.
  logic [4:0]  held;                      // hold of the last five cycles, bit 0 the latest
  logic        possible;
  logic        busy;
  logic        record;
  logic [2:0]  coming;
  logic [2:0]  count;                     // at most five words
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic        read_pending;
  logic        bypass;
  logic        ram_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;                 // bits 63:40 unused
  /* verilator lint_on UNUSEDSIGNAL */

  assign possible = !held[4];
  assign busy = (count != '0) | read_pending;
  assign record = possible & (busy | !credit_nonzero);
  assign bypass = relay_valid & !busy & credit_nonzero;
  assign ram_read = (count != '0) & credit_next_nonzero;
  assign coming = 3'(!held[0]) + 3'(!held[1]) + 3'(!held[2]) + 3'(!held[3]);
  assign hold = 4'(count) + 4'(record) + 4'(coming) > 4'd4;

  always_ff @(posedge clk)
    if (!reset_n) begin
      held <= '1;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      read_pending <= 1'b0;
    end else begin
      held <= {held[3:0], hold};
      write_pointer <= write_pointer + 6'(record);
      read_pointer <= read_pointer + 6'(ram_read);
      count <= count + 3'(record) - 3'(ram_read);
      read_pending <= ram_read;
    end

  // A command reaches the relay three cycles after its pick, which saw hold two cycles earlier.
  always_ff @(posedge clk)
    if (reset_n)
      assert (!(relay_valid && !possible) && count <= 3'd5);

  // MEMORY
  dqs_rf_64x64 u_ram (
    .clk           (clk),
    .read_enable   (ram_read),
    .read_address  (read_pointer),
    .read_data     (read_data),
    .write_enable  (record),
    .write_address (write_pointer),
    .write_data    ({24'b0, relay_word[39:20], relay_valid, relay_word[18:0]}),
    .write_mask    ({24'b0, {40{1'b1}}})
  );

  // OUTPUT
  // The partition index becomes qid bits 11:10 of both lanes.
  logic [39:0] local_word;

  assign send = bypass | (read_pending & read_data[19]);
  assign local_word = read_pending ? read_data[39:0] : relay_word;

  for (genvar lane = 0; lane < 2; lane++) begin : g_word
    assign word[22 * lane +: 22] = {local_word[20 * lane + 19], 2'(PARTITION), local_word[20 * lane +: 19]};
  end

endmodule
