module top (clk, d, q_flop, q_block);
  input clk, d;
  output q_flop, q_block;
  wire clk_flop, clk_block;

  BUFx2_ASAP7_75t_R clock_flop (.A(clk), .Y(clk_flop));
  BUFx2_ASAP7_75t_R clock_block (.A(clk), .Y(clk_block));
  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk_flop), .D(d), .QN(q_flop));
  block sub (.clk(clk_block), .d(d), .q(q_block));
endmodule
