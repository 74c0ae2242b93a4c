module block (clk, d, q);
  input clk, d;
  output q;
  wire clk_1, clk_2, clk_3;

  BUFx2_ASAP7_75t_R clock_1 (.A(clk), .Y(clk_1));
  BUFx2_ASAP7_75t_R clock_2 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_R clock_3 (.A(clk_2), .Y(clk_3));
  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk_3), .D(d), .QN(q));
endmodule
