// ============================================================================
// ulc_row_buffer.sv : double buffer of the row's antenna samples
// ============================================================================

module ulc_row_buffer
  import ulc_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic                       smp_we,
  input  logic                       smp_hi,
  input  logic [4*2*SAMPLE_BITS-1:0] smp_data,
  input  logic                       start,
  output logic [8*2*SAMPLE_BITS-1:0] samples
);

  localparam int ANTENNA_BITS = 2 * SAMPLE_BITS;
  localparam int BEAT_BITS    = 4 * ANTENNA_BITS;

  logic                     fill_set;
  logic                     write_set;
  logic [2*BEAT_BITS-1:0]   set_samples [2];

  // Set select
  // A start turns the fill set into the read set at the next edge. While the
  // start register is high the swap is applied early, so the lanes read the
  // completed set and a beat of the next subcarrier goes to the other set.
  assign write_set = fill_set ^ start;

  always_ff @(posedge clk) begin
    if (!reset_n)
      fill_set <= 1'b0;
    else
      fill_set <= write_set;
  end

  // Sample registers, one clock gate per set and beat half
  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic                 write_enable;
      logic                 beat_clk;
      logic [BEAT_BITS-1:0] beat;

      assign write_enable = smp_we & (smp_hi == half[0]) & (write_set == set[0]);

      ulc_clock_gate u_gate (
        .clk_in      (clk),
        .enable      (write_enable | scan_mode),
        .test_enable (scan_en),
        .clk_out     (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat <= smp_data;
      end
    end

    assign set_samples[set] = {g_half[1].beat, g_half[0].beat};
  end

  // Read set
  assign samples = write_set ? set_samples[0] : set_samples[1];

endmodule
