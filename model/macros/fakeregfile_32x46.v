// Behavioural model of the 32x46 register file macro with a per-bit write mask.
module fakeregfile_32x46 (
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
  input  [4:0]   raddr_in;
  output [45:0]  rdata_out;
  input          wen_in;
  input  [4:0]   waddr_in;
  input  [45:0]  wdata_in;
  input  [45:0]  wmask_in;

  reg    [45:0]  rdata_out;
  reg    [45:0]  memory [0:31];

  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

endmodule
