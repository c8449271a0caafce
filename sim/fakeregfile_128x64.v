// Simulation model of fakeregfile_128x64: 128 words of 64 bits, one read and one write per edge.
// A read of the word written on the same edge returns the old word. Read data changes only on a read.
module fakeregfile_128x64 (
  input              rclk,
  input              ren_in,
  input  [6:0]     raddr_in,
  output reg [63:0] rdata_out,
  input              wclk,
  input              wen_in,
  input  [6:0]     waddr_in,
  input  [63:0]    wdata_in,
  input  [63:0]    wmask_in
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
