// ============================================================================
// ulc_sample_input.sv : sample port, beat counter and last-beat pacing
// ============================================================================

module ulc_sample_input
  import ulc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // Sample port
  input  logic         samp_valid,
  output logic         samp_ready,
  input  logic         samp_sos,
  input  logic [127:0] samp_data,

  // Controls and schedule state
  input  logic         enable,
  input  logic         enable_next,
  input  logic         symbol_first,
  input  logic         group_first,
  input  logic         weights_ready,

  // Row write strobes
  output logic [3:0]   smp_we,
  output logic         smp_hi,
  output logic [127:0] smp_data,

  // Events of the accepted beat
  output logic         start,
  output logic         sos_frame,
  output logic         sos_early,
  output logic         sos_expected,
  output logic         sos_missing,
  output logic         framed,
  output logic         start_sos
);

  localparam int                  GAP_BITS = $clog2(CYCLES);
  localparam logic [GAP_BITS-1:0] GAP_LOAD = GAP_BITS'(CYCLES - 1);

  logic                ready_q;
  logic [2:0]          beat_q;
  logic [GAP_BITS-1:0] gap_q;
  logic                subcarrier_sos_q;
  logic                accept;
  logic                sos_taken;
  logic                kept;
  logic [2:0]          kept_beat;
  logic                framed_next;
  logic [2:0]          beat_next;
  logic                last_beat_allowed;
  logic                ready_next;

  // ==========================================================================
  // Beat classification
  // ==========================================================================

  assign accept    = samp_valid & ready_q;
  assign sos_taken = accept & samp_sos;

  // Every samp_sos frames; a beat without it is kept only when framed
  assign kept      = accept & (framed | samp_sos);
  assign kept_beat = samp_sos ? 3'd0 : beat_q;

  assign sos_frame    = sos_taken & !framed;
  assign sos_expected = sos_taken & framed & beat_q == 3'd0 & symbol_first;
  assign sos_early    = sos_taken & framed & !(beat_q == 3'd0 & symbol_first);
  assign sos_missing  = accept & framed & !samp_sos & beat_q == 3'd0 & symbol_first;
  assign start        = accept & framed & !samp_sos & beat_q == 3'd7;

  // ==========================================================================
  // Framing and beat counter
  // ==========================================================================

  always_comb begin
    framed_next = framed | sos_taken;
    beat_next   = beat_q;
    if (kept)
      beat_next = kept_beat + 3'd1;
    if (!enable) begin
      framed_next = 1'b0;
      beat_next   = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framed <= 1'b0;
      beat_q <= 3'd0;
    end else begin
      framed <= framed_next;
      beat_q <= beat_next;
    end
  end

  // samp_sos of beat 0, carried to the layer-0 output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subcarrier_sos_q <= 1'b0;
      start_sos        <= 1'b0;
    end else begin
      if (kept && kept_beat == 3'd0)
        subcarrier_sos_q <= samp_sos;
      if (start)
        start_sos <= subcarrier_sos_q;
    end
  end

  // ==========================================================================
  // Row write strobes and sample register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_we <= '0;
    end else begin
      for (int row = 0; row < 4; row++)
        smp_we[row] <= kept && kept_beat[2:1] == 2'(row);
    end
  end

  // Loaded on every edge to keep samp_valid off the 128 enables. A row
  // takes the register only in the cycle after its strobe was set.
  always_ff @(posedge clk) begin
    smp_hi   <= kept_beat[0];
    smp_data <= samp_data;
  end

  // ==========================================================================
  // Last-beat pacing
  // ==========================================================================

  // Edges left until the next start may happen
  always_ff @(posedge clk) begin
    if (!rst_n)
      gap_q <= '0;
    else if (start)
      gap_q <= GAP_LOAD;
    else if (gap_q != '0)
      gap_q <= gap_q - 1'b1;
  end

  // samp_ready for the next edge. Beat 7 is only due when this edge starts
  // nothing, so the gap count and the position are read as they stand, and
  // weights_ready already looks one edge further.
  assign last_beat_allowed = gap_q <= GAP_BITS'(1) && (!group_first || weights_ready);

  assign ready_next = enable_next && (!framed_next || beat_next != 3'd7 || last_beat_allowed);

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= ready_next;
  end

  assign samp_ready = ready_q & port_rst_n;

endmodule
