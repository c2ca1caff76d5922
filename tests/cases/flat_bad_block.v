// ============================================================================
// flat_bad_block.v : partition with one flop on the clock pin
// ============================================================================

module flat_bad_block (clk, d, q);
  input clk;
  input d;
  output q;

  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(d), .QN(q));
endmodule
