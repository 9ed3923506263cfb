// Token bucket of one egress port, charged one cell per command written into a FIFO.
module dqs_shaper (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        rate_write,
  input  logic        burst_write,
  input  logic [15:0] write_data,
  input  logic        take,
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
  // Tokens are cells with a 16-bit fraction. The level is clamped at zero, which is reached
  // only while the shaper is off or after the burst was lowered with grants in flight.
  logic [23:0] tokens;
  logic [7:0]  depth;
  logic signed [25:0] level;
  logic signed [25:0] ceiling;

  // A depth below 4 cells could never raise token_ok, so it is used as 4.
  assign depth = (burst < 8'd4) ? 8'd4 : burst;

  assign level = $signed({2'b00, tokens}) + $signed({10'b0, rate}) - (take ? 26'sh10000 : 26'sh0);
  assign ceiling = $signed({2'b00, depth, 16'h0000});

  always_ff @(posedge clk)
    if (!reset_n)
      tokens <= '0;
    else if (level < 0)
      tokens <= '0;
    else if (level > ceiling)
      tokens <= ceiling[23:0];
    else
      tokens <= level[23:0];

  assign token_ok = (rate == '0) | (tokens[23:16] > 8'd3);

endmodule
