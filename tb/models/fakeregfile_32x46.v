// ------------------------------------------------------------------------
// fakeregfile_32x46.v
// Two-port 32x46 macro model, write replaces
// ------------------------------------------------------------------------

module fakeregfile_32x46 (
  output reg [45:0] rdata_out,
  input      [4:0]  raddr_in,
  input             ren_in,
  input      [45:0] wdata_in,
  input      [4:0]  waddr_in,
  input             wen_in,
  input      [45:0] wmask_in,
  input             rclk,
  input             wclk
);

  reg [45:0] mem [0:31];

  // a read of the word being written returns X, as the macro leaves it undefined
  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);

  always @(posedge rclk)
    if (ren_in)
      rdata_out <= (wen_in && waddr_in == raddr_in) ? {46{1'bx}} : mem[raddr_in];
    else
      rdata_out <= {46{1'bx}};

endmodule
