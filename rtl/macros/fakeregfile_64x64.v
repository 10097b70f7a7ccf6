// Behavioural model of the 64x64 two-port register file with registered read.
module fakeregfile_64x64 (
  input              rclk,
  input              wclk,
  input              ren_in,
  input      [5:0]   raddr_in,
  output reg [63:0]  rdata_out,
  input              wen_in,
  input      [5:0]   waddr_in,
  input      [63:0]  wdata_in,
  input      [63:0]  wmask_in
);

  reg [63:0] memory [0:63];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
