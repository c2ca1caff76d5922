// ============================================================================
// slvt_unparsed.v : netlist with a line that the reader refuses
// ============================================================================

module slvt_unparsed (a, y);
  input a;
  output y;

  INVx1_ASAP7_75t_R u_0 (.A(a), .Y(y));
  always @(a) y = a;
endmodule
