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
  input  logic        uncharged,
  input  logic        picked,        // lane pick of the previous cycle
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
  // Tokens are cells with a 16-bit fraction. The ceiling stands above the depth only by a pick that
  // was made and is not yet charged, so an idle port stops at its depth and a busy one loses no
  // token while its charge is on the way. A pick of this cycle is known only in the next, so what the
  // clamp cut off is kept for one cycle and given back when that pick shows. The level is clamped at
  // zero only after grants made while the shaper was off.
  logic [24:0] tokens;
  logic [16:0] clipped;
  logic [7:0]  depth;
  logic signed [26:0] level;
  logic signed [26:0] ceiling;

  // SHAPE_BURST below 5 is used as 5, the least depth that keeps the rate beside busy ports
  assign depth = (burst < 8'd5) ? 8'd5 : burst;

  assign level = $signed({2'b00, tokens}) + $signed({11'b0, rate}) + $signed({10'b0, picked ? clipped : 17'd0}) - (take ? 27'sh10000 : 27'sh0);
  assign ceiling = $signed({2'b00, 9'({1'b0, depth} + 9'(uncharged)), 16'h0000});

  always_ff @(posedge clk)
    if (!reset_n) begin
      tokens <= '0;
      clipped <= '0;
    end else if (level < 0) begin
      tokens <= '0;
      clipped <= '0;
    end else if (level >= ceiling) begin
      tokens <= ceiling[24:0];
      clipped <= (level - ceiling > 27'sh10000) ? 17'h10000 : 17'(level - ceiling);
    end else begin
      tokens <= level[24:0];
      clipped <= '0;
    end

  assign token_ok = (rate == '0) | (tokens[24:16] > 9'(in_flight));

endmodule
