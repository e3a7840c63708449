// Tile with whole chains and one tied spare group
module port_tile (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire [3:0] middle;
  wire spare_g00_tie;
  wire spare_g00_open;
  SDFHx1_ASAP7_75t_R \u_input.rx_ready_q$_DFF_P_  (.CLK(clk),
    .QN(middle[0]),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]));
  SDFHx1_ASAP7_75t_L second_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R first_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(middle[1]));
  SDFHx1_ASAP7_75t_L second_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R first_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(middle[2]));
  SDFHx1_ASAP7_75t_L second_2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R first_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(middle[3]));
  SDFHx1_ASAP7_75t_L second_3 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(middle[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R spare_g00_00 (.CLK(clk),
    .QN(spare_g00_open),
    .D(spare_g00_tie),
    .SE(spare_g00_tie),
    .SI(spare_g00_tie));
  TIELOx1_ASAP7_75t_R spare_g00_01 (.L(spare_g00_tie));
  INVx1_ASAP7_75t_R spare_g00_02 (.A(spare_g00_tie),
    .Y());
endmodule
