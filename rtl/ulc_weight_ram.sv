// ============================================================================
// ulc_weight_ram.sv : lane weight buffer on the 32x46 register file
// ============================================================================

module ulc_weight_ram
  import ulc_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [WBUF_ADDR-1:0]     read_address,
  output logic [2*FACTOR_BITS-1:0] read_data,
  input  logic                     write_enable,
  input  logic [WBUF_ADDR-1:0]     write_address,
  input  logic [2*FACTOR_BITS-1:0] write_data
);

  localparam int WEIGHT_BITS = 2 * FACTOR_BITS;

  // The upper bits of every entry are written 0 and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WBUF_WIDTH-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Write clock, gated by the write.  The read clock stays free-running:
  // entry {half, 0} is read at the edge that registers seq_start, before any
  // flip-flop here knows of the start.
  logic write_clk;

  ulc_clock_gate u_write_gate (
    .clk_in      (clk),
    .enable      (write_enable | scan_mode),
    .test_enable (scan_en),
    .clk_out     (write_clk)
  );

  fakeregfile_32x46 u_regfile (
    .rdata_out (read_word),
    .raddr_in  (read_address),
    .ren_in    (1'b1),
    .wdata_in  ({{(WBUF_WIDTH - WEIGHT_BITS){1'b0}}, write_data}),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({WBUF_WIDTH{1'b1}}),
    .rclk      (clk),
    .wclk      (write_clk)
  );

  assign read_data = read_word[WEIGHT_BITS-1:0];

endmodule
