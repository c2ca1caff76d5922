// ============================================================================
// handoff_views_bad.v : netlist with a port bit the layout lacks
// ============================================================================

module handoff_bad (clk,
    din,
    dout);
 input clk;
 input din;
 output [2:1] dout;

endmodule
