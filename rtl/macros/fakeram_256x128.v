// Behavioural model of the 256x128 single-port flag ring macro.
module fakeram_256x128 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input          clk;
  input          ce_in;
  input          we_in;
  input  [7:0]   addr_in;
  input  [127:0] wd_in;
  output [127:0] rd_out;

  reg [127:0] memory [0:255];
  reg [127:0] rd_out;

  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
