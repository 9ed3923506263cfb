// Token bucket of one egress port, charged one cell per command written into a FIFO.
module dqs_shaper (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        rate_write,
  input  logic        burst_write,
  input  logic [15:0] write_data,
  input  logic        take,
  input  logic [1:0]  in_flight,
  input  logic [1:0]  recent_picks,  // lane picks of the two previous cycles, bit 0 the latest
  output logic [15:0] rate,
  output logic [7:0]  burst,
  output logic        token_ok
);

  // RATE AND BURST REGISTERS
  logic rate_clk;
  logic burst_clk;

  dqs_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (rate_write | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  dqs_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (burst_write | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge rate_clk)
    if (!reset_n)
      rate <= '0;
    else
      rate <= write_data;

  always_ff @(posedge burst_clk)
    if (!reset_n)
      burst <= 8'h10;
    else
      burst <= write_data[7:0];

  // BUCKET
  // Tokens are cells with a 16-bit fraction. The ceiling stands above the depth only by picks that
  // were made and are not yet charged, so an idle port stops at its depth and a busy one loses no
  // token while its charge is on the way. The pick of the clamp's own cycle is known one cycle
  // later, so the clamp leaves one cell of room for it and the next cycle cuts the tokens back when
  // that pick was not made. A pick three cycles back counts only through its take, so a pick that
  // S2 cancelled leaves no room once the flag stops reserving for it. The level is clamped at zero
  // only after grants made while the shaper was off.
  logic [24:0] tokens;
  logic [24:0] held;
  logic [7:0]  depth;
  logic [8:0]  held_ceiling;
  logic signed [26:0] level;
  logic signed [26:0] ceiling;

  // SHAPE_BURST below 5 is used as 5, the least depth that keeps the rate beside busy ports
  assign depth = (burst < 8'd5) ? 8'd5 : burst;

  assign held_ceiling = {1'b0, depth} + 9'(take | recent_picks[1]) + 9'(recent_picks[0]);
  assign held = (tokens[24:16] >= held_ceiling) ? {held_ceiling, 16'h0000} : tokens;

  assign level = $signed({2'b00, held}) + $signed({11'b0, rate}) - (take ? 27'sh10000 : 27'sh0);
  assign ceiling = $signed({2'b00, 9'({1'b0, depth} + 9'(recent_picks[1] | recent_picks[0]) + 9'd1), 16'h0000});

  always_ff @(posedge clk)
    if (!reset_n)
      tokens <= '0;
    else if (level < 0)
      tokens <= '0;
    else if (level >= ceiling)
      tokens <= ceiling[24:0];
    else
      tokens <= level[24:0];

  assign token_ok = (rate == '0) | (held[24:16] > 9'(in_flight));

endmodule
