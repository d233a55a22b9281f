// Top netlist with two short chains

module cmd_top (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a_q;
  wire a_hold;
  wire b_q;
  wire c_q;
  wire d_q;
  wire e_q;

  SDFHx1_ASAP7_75t_L first_a (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a_q));
  HB1xp67_ASAP7_75t_L hold_a (.A(a_q), .Y(a_hold));
  SDFHx1_ASAP7_75t_L second_b (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(a_hold), .QN(b_q));
  SDFHx1_ASAP7_75t_L third_c (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(b_q), .QN(c_q));
  BUFx2_ASAP7_75t_L out_c (.A(c_q), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L first_d (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(d_q));
  SDFHx1_ASAP7_75t_L second_e (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(d_q), .QN(e_q));
  BUFx2_ASAP7_75t_L out_e (.A(e_q), .Y(scan_out[1]));
endmodule
