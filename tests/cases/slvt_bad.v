// ============================================================================
// slvt_bad.v : netlist with three SLVT cells in ten
// ============================================================================

module slvt_bad (a, b, y);
  input a;
  input b;
  output y;
  wire [7:0] n;

  NAND2xp5_ASAP7_75t_SL u_0 (.A(a), .B(b), .Y(n[0]));
  INVx1_ASAP7_75t_SL u_1 (.A(n[0]), .Y(n[1]));
  INVx1_ASAP7_75t_SL u_2 (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_R u_3 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_R u_4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_L u_5 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_L u_6 (.A(n[5]), .Y(n[6]));
  INVx1_ASAP7_75t_R u_7 (.A(n[6]), .Y(n[7]));
  BUFx2_ASAP7_75t_R u_8 (.A(n[7]), .Y(y));
  TIELOx1_ASAP7_75t_R u_9 (.L());
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
