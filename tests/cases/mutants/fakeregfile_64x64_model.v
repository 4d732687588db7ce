// Behaviour of the 64x64 1R1W register-file macro, for proofs that follow its contents.
module fakeregfile_64x64_model (
  input             rclk,
  input             wclk,
  output reg [63:0] rdata_out,
  input             wen_in,
  input             ren_in,
  input      [5:0]  raddr_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:63];

  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
