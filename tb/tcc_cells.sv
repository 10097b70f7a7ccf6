module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx1_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module DFFHQNx1_ASAP7_75t_R (output wire QN, input wire CLK, input wire D);
  logic state;
  always @(posedge CLK)
    state <= D;
  assign QN = ~state;
endmodule

// SETN wins over RESETN, as in the Liberty flip-flop group
module DFFASRHQNx1_ASAP7_75t_R (output wire QN, input wire CLK, input wire D, input wire RESETN, input wire SETN);
  logic state;
  always @(posedge CLK or negedge SETN or negedge RESETN)
    if (!SETN)
      state <= 1'b1;
    else if (!RESETN)
      state <= 1'b0;
    else
      state <= D;
  assign QN = ~state;
endmodule

// The latch is blocking, so a flop clocked by GCLK sees the enable of the
// cycle that opens it, as the sign-off simulation does.
module ICGx2_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
