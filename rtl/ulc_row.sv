// ============================================================================
// ulc_row.sv : row partition with expansion, lanes and collector
// ============================================================================

module ulc_row
  import ulc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              row_id,
  input  logic                    smp_we,
  input  logic                    smp_hi,
  input  logic [127:0]            smp_data,
  input  logic                    seq_start,
  input  logic                    seq_half,
  input  logic                    fbc_valid,
  input  logic [3:0]              fbc_index,
  input  logic                    fbc_half,
  input  logic [FAC_WORD-1:0]     fbc_data,
  output logic                    psum_valid,
  output logic [2:0]              psum_layer,
  output logic [2*ACC_BITS-1:0]   psum_data,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]              scan_out
);

  localparam int WEIGHT_BITS = 2 * FACTOR_BITS;

  // Reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Sequencer
  logic                  start;
  logic                  issue;
  logic [CYCLE_BITS-1:0] cycle;
  logic [WBUF_ADDR-1:0]  read_address;

  ulc_row_sequencer u_sequencer (
    .clk          (clk),
    .reset_n      (reset_n),
    .seq_start    (seq_start),
    .seq_half     (seq_half),
    .start        (start),
    .issue        (issue),
    .cycle        (cycle),
    .read_address (read_address)
  );

  // Row buffer
  logic [8*2*SAMPLE_BITS-1:0] samples;

  ulc_row_buffer u_buffer (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .smp_we    (smp_we),
    .smp_hi    (smp_hi),
    .smp_data  (smp_data),
    .start     (start),
    .samples   (samples)
  );

  // Expansion
  logic [LANES-1:0]             write_enable;
  logic [LANES*WBUF_ADDR-1:0]   write_address;
  logic [LANES*WEIGHT_BITS-1:0] write_data;

  ulc_expansion u_expansion (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .row_id        (row_id),
    .fbc_valid     (fbc_valid),
    .fbc_index     (fbc_index),
    .fbc_half      (fbc_half),
    .fbc_data      (fbc_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // Lanes and their weight buffers
  logic [LANES*2*ACC_BITS-1:0] lane_sums;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [WEIGHT_BITS-1:0] weight_data;

    ulc_weight_ram u_weights (
      .clk           (clk),
      .scan_en       (scan_en),
      .scan_mode     (scan_mode),
      .read_address  (read_address),
      .read_data     (weight_data),
      .write_enable  (write_enable[lane]),
      .write_address (write_address[WBUF_ADDR*lane +: WBUF_ADDR]),
      .write_data    (write_data[WEIGHT_BITS*lane +: WEIGHT_BITS])
    );

    ulc_mac_lane #(
      .LANE (lane)
    ) u_lane (
      .clk         (clk),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .scan_mode   (scan_mode),
      .issue       (issue),
      .cycle       (cycle),
      .weight_data (weight_data),
      .samples     (samples),
      .lane_sum    (lane_sums[2*ACC_BITS*lane +: 2*ACC_BITS])
    );
  end

  // Collector
  ulc_lane_collector u_collector (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .issue      (issue),
    .cycle      (cycle),
    .lane_sums  (lane_sums),
    .psum_valid (psum_valid),
    .psum_layer (psum_layer),
    .psum_data  (psum_data)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
