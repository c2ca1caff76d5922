// ============================================================================
// ulc_sequencer.sv : subcarrier position, half bit and expansion triggers
// ============================================================================

module ulc_sequencer
  import ulc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Events of the accepted beat
  input  logic       start,
  input  logic       sos_frame,
  input  logic       sos_early,
  input  logic       sos_expected,

  // Controls
  input  logic       ctrl_slot,
  input  logic [7:0] nprb,

  // Position of the next subcarrier to start
  output logic       symbol_first,
  output logic       group_first,

  // Schedule start
  output logic       seq_start,
  output logic       seq_half,

  // Expansion request
  output logic       exp_start,
  output logic [6:0] exp_entry,
  output logic       exp_slot,
  output logic       exp_half,

  // Status
  output logic       active_slot,
  output logic       prefetch_slot
);

  logic [3:0] carrier_q;
  logic [1:0] prb_q;
  logic [1:0] last_prb_q;
  logic [5:0] group_q;
  logic [6:0] entry_q;
  logic       last_group_q;
  logic       half_q;

  logic       restart;
  logic       launch_group_zero;
  logic       launch_next_group;
  logic [8:0] group_end_prb;
  logic       last_group;
  logic [1:0] last_prb;
  logic       group_end;

  // ==========================================================================
  // Position
  // ==========================================================================

  assign symbol_first = group_first && group_q == '0;
  assign group_first  = carrier_q == '0 && prb_q == '0;

  // NPRB is read at the first start of every group. The last group holds
  // the PRBs left over from groups of four.
  assign group_end_prb = {1'b0, group_q, 2'b00} + 9'd4;
  assign last_group    = group_end_prb >= {1'b0, nprb};
  assign last_prb      = last_group ? 2'(nprb - 8'd1) : 2'd3;

  // A group-first start never ends its group, so the latched values serve.
  assign group_end = carrier_q == 4'(SC_PER_PRB - 1) && prb_q == last_prb_q;

  assign restart = sos_frame | sos_early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carrier_q    <= '0;
      prb_q        <= '0;
      last_prb_q   <= '0;
      group_q      <= '0;
      entry_q      <= '0;
      last_group_q <= 1'b0;
    end else if (restart) begin
      carrier_q    <= '0;
      prb_q        <= '0;
      group_q      <= '0;
      entry_q      <= '0;
    end else if (start) begin
      if (group_first) begin
        last_prb_q   <= last_prb;
        last_group_q <= last_group;
      end
      carrier_q <= carrier_q + 4'd1;
      if (carrier_q == 4'(SC_PER_PRB - 1)) begin
        carrier_q <= '0;
        prb_q     <= prb_q + 2'd1;
      end
      if (group_end) begin
        prb_q   <= '0;
        group_q <= group_q + 6'd1;
        entry_q <= entry_q + 7'd3;
        if (last_group_q) begin
          group_q <= '0;
          entry_q <= '0;
        end
      end
    end
  end

  // ==========================================================================
  // Half bit and schedule start
  // ==========================================================================

  // The half toggles at every group start. seq_half shows the half of the
  // next subcarrier to start and follows the position one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_q    <= 1'b0;
      seq_start <= 1'b0;
      seq_half  <= 1'b1;
    end else begin
      if (start && group_first)
        half_q <= !half_q;
      seq_start <= start;
      seq_half  <= group_first ? !half_q : half_q;
    end
  end

  // ==========================================================================
  // Expansion triggers
  // ==========================================================================

  // Group 0 of a new symbol is expanded again on a framing or early
  // samp_sos, and on an expected one that brings a new slot.
  assign launch_group_zero = restart | (sos_expected & ctrl_slot != prefetch_slot);
  assign launch_next_group = start & group_first;

  always_ff @(posedge clk) begin
    if (!rst_n)
      exp_start <= 1'b0;
    else
      exp_start <= launch_group_zero | launch_next_group;
  end

  // Each new expansion writes the half that the running group does not read.
  always_ff @(posedge clk) begin
    if (launch_group_zero) begin
      exp_entry <= '0;
      exp_slot  <= ctrl_slot;
      exp_half  <= !half_q;
    end else if (launch_next_group) begin
      exp_entry <= last_group ? 7'd0 : entry_q + 7'd3;
      exp_slot  <= last_group ? ctrl_slot : prefetch_slot;
      exp_half  <= half_q;
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  // The active slot is taken at the symbol's first start. When group 0 is
  // also the last group, that start loads the prefetch slot for the next
  // symbol, so later starts of the group must not copy it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_slot   <= 1'b0;
      prefetch_slot <= 1'b0;
    end else begin
      if (start && symbol_first)
        active_slot <= prefetch_slot;
      if (launch_group_zero || (launch_next_group && last_group))
        prefetch_slot <= ctrl_slot;
    end
  end

endmodule
