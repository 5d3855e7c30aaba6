// Behavioural model of the kit's two-clock 128x64 register file.
module fakeregfile_128x64 (
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  reg [63:0] mem [0:127];
  reg [63:0] data;

  assign rdata_out = data;

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read and a write of one word on one edge give the inverted old word
  // rather than X, so that two-state simulators also see a missing bypass.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in && wmask_in != 64'd0)
        data <= ~mem[raddr_in];
      else
        data <= mem[raddr_in];
    end
  end

endmodule
