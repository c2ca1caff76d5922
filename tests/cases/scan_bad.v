// ============================================================================
// scan_bad.v : two scan chains, one flop of chain 1 not in shift
// ============================================================================

module scan_bad (clk, scan_en, scan_mode, d, scan_in, scan_out);
  input clk;
  input scan_en;
  input scan_mode;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [5:0] q;
  wire between;

  // Chain 0: three flops with an inverter between the first two
  SDFHx1_ASAP7_75t_R u_a0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q[0]));
  INVx1_ASAP7_75t_R u_inverter (.A(q[0]), .Y(between));
  SDFHx1_ASAP7_75t_SL u_a1 (.CLK(clk), .D(d), .SE(scan_en), .SI(between), .QN(q[1]));
  SDFHx1_ASAP7_75t_L u_a2 (.CLK(clk), .D(d), .SE(scan_en), .SI(q[1]), .QN(q[2]));
  BUFx2_ASAP7_75t_R u_out0 (.A(q[2]), .Y(scan_out[0]));

  // Chain 1: the middle flop's scan enable is tied low
  SDFHx1_ASAP7_75t_R u_b0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(q[3]));
  SDFHx1_ASAP7_75t_R u_b1 (.CLK(clk), .D(d), .SE(1'b0), .SI(q[3]), .QN(q[4]));
  SDFHx1_ASAP7_75t_R u_b2 (.CLK(clk), .D(d), .SE(scan_en), .SI(q[4]), .QN(q[5]));
  BUFx2_ASAP7_75t_R u_out1 (.A(q[5]), .Y(scan_out[1]));
endmodule
