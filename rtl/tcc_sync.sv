// Two-stage synchronizer of kit flops.
module tcc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage0_n;

  // The second stage stores the inverted first stage, so its QN is the data itself.
  DFFHQNx1_ASAP7_75t_R u_stage0 (
    .CLK (clk),
    .D   (d),
    .QN  (stage0_n)
  );

  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (stage0_n),
    .QN  (q)
  );

endmodule
