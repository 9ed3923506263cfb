// Behavioural model of the 64x64 register file macro with a per-bit write mask.
module fakeregfile_64x64 (
  rclk,
  wclk,
  ren_in,
  raddr_in,
  rdata_out,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);
  input          rclk;
  input          wclk;
  input          ren_in;
  input  [5:0]   raddr_in;
  output [63:0]  rdata_out;
  input          wen_in;
  input  [5:0]   waddr_in;
  input  [63:0]  wdata_in;
  input  [63:0]  wmask_in;

  reg    [63:0]  rdata_out;
  reg    [63:0]  memory [0:63];

  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

endmodule
