// ============================================================================
// flat_bad_unlinked_block.v : partition whose data pins reach nothing
// ============================================================================

module flat_bad_block (clk, d, q);
  input clk;
  input d;
  output q;

  wire unused;

  TIELOx1_ASAP7_75t_R u_tie (.L(q));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(q), .QN(unused));
endmodule
