// ============================================================================
// collector_reset.sv : collector against its mutant after a legal reset
// ============================================================================

module collector_reset
  import ulc_pkg::*;
#(
  parameter int RESET_CYCLES = 8
) (
  input logic                        global_clock,
  input logic                        reset_in_n,
  input logic                        seq_start_in,
  input logic                        seq_half_in,
  input logic [LANES*2*ACC_BITS-1:0] lane_sums_in
);

  // ==========================================================================
  // Clock and stimulus
  // ==========================================================================

  // The script makes this flip-flop toggle at every solver step, whatever
  // global_clock does.
  logic clk = 1'b0;

  always_ff @(posedge global_clock)
    clk <= !clk;

  // Controls change at clk edges only, as the partition's own registers do.
  // The lane sums are free at every step.
  logic                        reset_n = 1'b0;
  logic                        seq_start;
  logic                        seq_half;
  logic [LANES*2*ACC_BITS-1:0] lane_sums;

  always_ff @(posedge clk) begin
    reset_n   <= reset_in_n;
    seq_start <= seq_start_in;
    seq_half  <= seq_half_in;
  end

  assign lane_sums = lane_sums_in;

  // ==========================================================================
  // Legal start
  // ==========================================================================

  // The outputs are compared from the first reset edge on.
  logic       armed;
  logic [3:0] low_count;

  legal_start #(
    .RESET_CYCLES (RESET_CYCLES)
  ) u_legal_start (
    .clk        (clk),
    .reset_n    (reset_n),
    .reset_in_n (reset_in_n),
    .armed      (armed),
    .low_count  (low_count)
  );

  // ==========================================================================
  // Shared sequencer and the two collectors
  // ==========================================================================

  logic                  issue;
  logic [CYCLE_BITS-1:0] cycle;
  logic                  start;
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

  logic                  valid_design;
  logic [2:0]            layer_design;
  logic [2*ACC_BITS-1:0] data_design;
  logic                  valid_mutant;
  logic [2:0]            layer_mutant;
  logic [2*ACC_BITS-1:0] data_mutant;

  ulc_lane_collector u_design (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .issue      (issue),
    .cycle      (cycle),
    .lane_sums  (lane_sums),
    .psum_valid (valid_design),
    .psum_layer (layer_design),
    .psum_data  (data_design)
  );

  ulc_lane_collector_mutant u_mutant (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .issue      (issue),
    .cycle      (cycle),
    .lane_sums  (lane_sums),
    .psum_valid (valid_mutant),
    .psum_layer (layer_mutant),
    .psum_data  (data_mutant)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // psum_data is read by the four-way adder only with psum_valid.
  always_comb begin
    if (armed) begin
      assert (valid_design == valid_mutant);
      assert (layer_design == layer_mutant);
      if (valid_design)
        assert (data_design == data_mutant);
    end
  end

  // Both copies start from the same power-on state.
  always_comb begin
    if (!armed) begin
      assume (u_design.g_lane[1].g_held.held_sum == u_mutant.g_lane[1].g_held.held_sum);
      assume (u_design.g_lane[2].g_held.held_sum == u_mutant.g_lane[2].g_held.held_sum);
      assume (u_design.g_lane[3].g_held.held_sum == u_mutant.g_lane[3].g_held.held_sum);
      assume (u_design.g_lane[4].g_held.held_sum == u_mutant.g_lane[4].g_held.held_sum);
      assume (u_design.g_lane[1].g_held.done_stage == u_mutant.g_lane[1].g_held.done_stage);
      assume (u_design.g_lane[2].g_held.done_stage == u_mutant.g_lane[2].g_held.done_stage);
      assume (u_design.g_lane[3].g_held.done_stage == u_mutant.g_lane[3].g_held.done_stage);
      assume (u_design.g_lane[4].g_held.done_stage == u_mutant.g_lane[4].g_held.done_stage);
      assume (u_design.close_stage == u_mutant.close_stage);
      assume (u_design.layer == u_mutant.layer);
      assume (u_design.psum_data == u_mutant.psum_data);
      assume (u_design.u_gate.u_icg.enable_latched == u_mutant.u_gate.u_icg.enable_latched);
      assume (u_design.g_lane[1].g_held.u_gate.u_icg.enable_latched ==
              u_mutant.g_lane[1].g_held.u_gate.u_icg.enable_latched);
      assume (u_design.g_lane[2].g_held.u_gate.u_icg.enable_latched ==
              u_mutant.g_lane[2].g_held.u_gate.u_icg.enable_latched);
      assume (u_design.g_lane[3].g_held.u_gate.u_icg.enable_latched ==
              u_mutant.g_lane[3].g_held.u_gate.u_icg.enable_latched);
      assume (u_design.g_lane[4].g_held.u_gate.u_icg.enable_latched ==
              u_mutant.g_lane[4].g_held.u_gate.u_icg.enable_latched);
    end
  end

  // The bad case is judged on the outputs alone.
`ifndef OUTPUTS_ONLY
  // Sequencer range
  always_comb begin
    if (armed) begin
      assert (u_sequencer.count <= CYCLE_BITS'(CYCLES - 1));
      if (!u_sequencer.running)
        assert (u_sequencer.count == '0);
    end
  end

  // Lane 3's held sum of the mutant is stale from a load in reset until the
  // design's next load of it.
  logic stale = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n && u_mutant.g_lane[3].g_held.done_stage[3])
      stale <= 1'b1;
    else if (reset_n && u_design.g_lane[3].g_held.done_stage[3])
      stale <= 1'b0;
  end

  // Stepping stones for the induction, proved with the outputs. The mutant's
  // done stages equal the design's once a reset has shifted them out.
  always_comb begin
    if (armed) begin
      assert (u_design.layer == u_mutant.layer);
      assert (u_design.close_stage == u_mutant.close_stage);
      assert (u_design.g_lane[1].g_held.done_stage == u_mutant.g_lane[1].g_held.done_stage);
      assert (u_design.g_lane[2].g_held.done_stage == u_mutant.g_lane[2].g_held.done_stage);
      assert (u_design.g_lane[4].g_held.done_stage == u_mutant.g_lane[4].g_held.done_stage);
      if (reset_n)
        assert (u_design.g_lane[3].g_held.done_stage == u_mutant.g_lane[3].g_held.done_stage);
      assert (u_design.g_lane[1].g_held.held_sum == u_mutant.g_lane[1].g_held.held_sum);
      assert (u_design.g_lane[2].g_held.held_sum == u_mutant.g_lane[2].g_held.held_sum);
      assert (u_design.g_lane[4].g_held.held_sum == u_mutant.g_lane[4].g_held.held_sum);
      if (!stale)
        assert (u_design.g_lane[3].g_held.held_sum == u_mutant.g_lane[3].g_held.held_sum);
      // While stale, at most the first four cycles of the first subcarrier
      // after the reset have issued, and the design's load from its cycle 0
      // is on its way. The stage patterns are those of LANES = 5.
      if (stale) begin
        assert (u_design.layer == '0);
        if (!u_sequencer.running)
          assert (u_sequencer.count == '0 && u_design.g_lane[3].g_held.done_stage == '0 &&
                  u_design.close_stage == '0);
        else
          case (u_sequencer.count)
            4'd1:    assert (u_design.close_stage == 4'b0000 && u_design.g_lane[3].g_held.done_stage == 4'b0001);
            4'd2:    assert (u_design.close_stage == 4'b0001 && u_design.g_lane[3].g_held.done_stage == 4'b0010);
            4'd3:    assert (u_design.close_stage == 4'b0010 && u_design.g_lane[3].g_held.done_stage == 4'b0101);
            4'd4:    assert (u_design.close_stage == 4'b0101 && u_design.g_lane[3].g_held.done_stage == 4'b1010);
            default: assert (1'b0);
          endcase
      end
    end
    // In reset the mutant's done stages of lane 3 fill with zeros from the
    // bottom, one more at every edge after the first.
    if (!reset_n && low_count != '0) begin
      assert (!issue && !u_sequencer.running && u_sequencer.count == '0);
      assert (u_design.close_stage == '0 && u_design.layer == '0 && !u_design.psum_valid);
      assert (u_design.g_lane[3].g_held.done_stage == '0);
    end
    if (!reset_n && low_count >= 4'd2)
      assert (u_mutant.g_lane[3].g_held.done_stage[0] == 1'b0);
    if (!reset_n && low_count >= 4'd3)
      assert (u_mutant.g_lane[3].g_held.done_stage[1:0] == '0);
    if (!reset_n && low_count >= 4'd4)
      assert (u_mutant.g_lane[3].g_held.done_stage[2:0] == '0);
    if (!reset_n && low_count >= 4'd5)
      assert (u_mutant.g_lane[3].g_held.done_stage == '0);
  end
`endif

endmodule
