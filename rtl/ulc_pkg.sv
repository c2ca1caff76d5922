// ============================================================================
// ulc_pkg.sv : sizes and field widths of the combiner
// ============================================================================

`ifndef ULC_LANES
`define ULC_LANES 5
`endif

package ulc_pkg;

  // Sizing
  localparam int LANES        = `ULC_LANES;
  localparam int CYCLES       = (64 + LANES - 1) / LANES;
  localparam int CYCLE_BITS   = $clog2(CYCLES);

  // Number formats
  localparam int SAMPLE_BITS  = 16;
  localparam int FACTOR_BITS  = 12;
  localparam int PRODUCT_BITS = 29;
  localparam int ACC_BITS     = 40;
  localparam int GAIN_BITS    = 16;
  localparam int SHIFT_BITS   = 6;
  localparam int OUT_BITS     = 16;

  // Weight buffer
  localparam int WBUF_DEPTH   = 32;
  localparam int WBUF_WIDTH   = 46;
  localparam int WBUF_ADDR    = 5;

  // Factor store
  localparam int FAC_WORD     = 192;
  localparam int FAC_ADDR     = 10;
  localparam int BANK_ADDR    = 8;

  // Framing
  localparam int SC_PER_PRB   = 12;
  localparam int SC_PER_GROUP = 48;
  localparam int NPRB_MAX     = 168;
  localparam int NPRB_RESET   = 137;
  localparam int EXPAND_TAIL  = 10;

endpackage
