// Reset synchronizer, asserted asynchronously and released after two edges.
module tcc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic stage0_n;

  // Stage 0 is set and stage 1 cleared by rst_n, so reset is stage 1's QN with no inverter.
  DFFASRHQNx1_ASAP7_75t_R u_stage0 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage0_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (stage0_n),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (reset)
  );

endmodule
