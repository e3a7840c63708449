module port_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_buf;
  wire mid;
  BUFx4_ASAP7_75t_R clkbuf (.A(clk), .Y(clk_buf));
  DFFHQNx1_ASAP7_75t_L first (.CLK(clk_buf), .D(d), .QN(mid));
  DFFHQNx1_ASAP7_75t_SL second (.CLK(clk_buf), .D(mid), .QN(q));
endmodule
