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
  logic [24:0]        tokens;
  logic [7:0]         depth;
  logic [8:0]         held_ceiling;
  logic               held;
  logic signed [26:0] level_own;
  logic signed [26:0] level_held;
  logic signed [26:0] ceiling;
  logic [24:0]        next_own;
  logic [24:0]        next_held;

  // SHAPE_BURST below 5 is used as 5, the least depth that keeps the rate beside busy ports
  assign depth = (burst < 8'd5) ? 8'd5 : burst;

  assign held_ceiling = {1'b0, depth} + 9'(take | recent_picks[1]) + 9'(recent_picks[0]);
  assign held = tokens[24:16] >= held_ceiling;

  // Both levels are formed side by side, so the cut-back adds no adder in front of the clamp.
  assign level_own = $signed({2'b00, tokens}) + $signed({11'b0, rate}) - (take ? 27'sh10000 : 27'sh0);
  assign level_held = $signed({2'b00, held_ceiling, 16'h0000}) + $signed({11'b0, rate}) - (take ? 27'sh10000 : 27'sh0);
  assign ceiling = $signed({2'b00, 9'({1'b0, depth} + 9'(recent_picks[1] | recent_picks[0]) + 9'd1), 16'h0000});

  assign next_own = (level_own < 0) ? '0 : (level_own >= ceiling) ? ceiling[24:0] : level_own[24:0];
  assign next_held = (level_held >= ceiling) ? ceiling[24:0] : level_held[24:0];

  always_ff @(posedge clk)
    if (!reset_n)
      tokens <= '0;
    else
      tokens <= held ? next_held : next_own;

  assign token_ok = (rate == '0) | (tokens[24:16] > 9'(in_flight) && held_ceiling > 9'(in_flight));

endmodule
