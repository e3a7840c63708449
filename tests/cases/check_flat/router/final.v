module router (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire clk_root;
  wire [8:0] chain;
  BUFx12_ASAP7_75t_R root (.A(clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk_root), .D(din), .QN(chain[0]));
  port_tile u_tile0 (.clk(clk_root), .d(chain[0]), .q(chain[1]));
  port_tile u_tile1 (.clk(clk_root), .d(chain[1]), .q(chain[2]));
  port_tile u_tile2 (.clk(clk_root), .d(chain[2]), .q(chain[3]));
  port_tile u_tile3 (.clk(clk_root), .d(chain[3]), .q(chain[4]));
  port_tile u_tile4 (.clk(clk_root), .d(chain[4]), .q(chain[5]));
  port_tile u_tile5 (.clk(clk_root), .d(chain[5]), .q(chain[6]));
  port_tile u_tile6 (.clk(clk_root), .d(chain[6]), .q(chain[7]));
  port_tile u_tile7 (.clk(clk_root), .d(chain[7]), .q(chain[8]));
  INVx1_ASAP7_75t_R out (.A(chain[8]), .Y(dout));
endmodule
