// ============================================================================
// lane_issue.sv : MAC lane against its mutant, through the collector
// ============================================================================

module lane_issue
  import ulc_pkg::*;
#(
  parameter int RESET_CYCLES = 8,
  parameter int LANE         = 2
) (
  input logic                        global_clock,
  input logic                        reset_in_n,
  input logic                        seq_start_in,
  input logic                        seq_half_in,
  input logic [2*FACTOR_BITS-1:0]    weight_data_in,
  input logic [8*2*SAMPLE_BITS-1:0]  samples_in,
  input logic [LANES*2*ACC_BITS-1:0] lane_sums_in
);

  localparam int SUM_BITS = 2 * ACC_BITS;

  // ==========================================================================
  // Clock and stimulus
  // ==========================================================================

  // The script makes this flip-flop toggle at every solver step, whatever
  // global_clock does.
  logic clk = 1'b0;

  always_ff @(posedge global_clock)
    clk <= !clk;

  // Controls change at clk edges only, as the partition's own registers do.
  // The lane's weights and samples and the other lanes' sums are free at
  // every step.
  logic                        reset_n = 1'b0;
  logic                        seq_start;
  logic                        seq_half;
  logic [2*FACTOR_BITS-1:0]    weight_data;
  logic [8*2*SAMPLE_BITS-1:0]  samples;
  logic [LANES*2*ACC_BITS-1:0] other_sums;

  always_ff @(posedge clk) begin
    reset_n   <= reset_in_n;
    seq_start <= seq_start_in;
    seq_half  <= seq_half_in;
  end

  assign weight_data = weight_data_in;
  assign samples     = samples_in;
  assign other_sums  = lane_sums_in;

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
  // Shared sequencer, the lane and its mutant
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

  logic [SUM_BITS-1:0] sum_design;
  logic [SUM_BITS-1:0] sum_mutant;

  ulc_mac_lane #(
    .LANE (LANE)
  ) u_lane_design (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .issue       (issue),
    .cycle       (cycle),
    .weight_data (weight_data),
    .samples     (samples),
    .lane_sum    (sum_design)
  );

  ulc_mac_lane_mutant #(
    .LANE (LANE)
  ) u_lane_mutant (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .issue       (issue),
    .cycle       (cycle),
    .weight_data (weight_data),
    .samples     (samples),
    .lane_sum    (sum_mutant)
  );

  logic [LANES*SUM_BITS-1:0] sums_design;
  logic [LANES*SUM_BITS-1:0] sums_mutant;

  always_comb begin
    sums_design = other_sums;
    sums_mutant = other_sums;
    sums_design[SUM_BITS*LANE +: SUM_BITS] = sum_design;
    sums_mutant[SUM_BITS*LANE +: SUM_BITS] = sum_mutant;
  end

  // ==========================================================================
  // Shared arithmetic
  // ==========================================================================

  // Wherever both copies clock a register of products or sums from equal
  // inputs, the script (abstract -state) lets the mutant's register load a
  // free value, which is then assumed to be the design's. Both copies compute
  // it with the same logic, so in every real run that free value is what the
  // mutant would have loaded, and the model keeps all real runs. It spares the
  // solver from proving two multipliers or adder trees equal, on which the
  // induction did not finish in 30 minutes.
  logic enable_design;
  logic enable_mutant;

  assign enable_design = u_lane_design.issue_valid | u_lane_design.operand_valid |
                         u_lane_design.part_valid | u_lane_design.product_valid;
  assign enable_mutant = u_lane_mutant.issue_valid | u_lane_mutant.operand_valid |
                         u_lane_mutant.part_valid | u_lane_mutant.product_valid;

  // Partial products
  (* keep *) logic share_parts;
  logic            parts_shared = 1'b0;

  assign share_parts = enable_design &&
                       u_lane_design.operand_sample == u_lane_mutant.operand_sample &&
                       u_lane_design.operand_weight == u_lane_mutant.operand_weight;

  always_ff @(posedge clk) begin
    if (enable_mutant)
      parts_shared <= share_parts;
    else if (enable_design)
      parts_shared <= 1'b0;
  end

  always_comb begin
    if (parts_shared) begin
      assume (u_lane_mutant.part_ii_high == u_lane_design.part_ii_high);
      assume (u_lane_mutant.part_ii_low == u_lane_design.part_ii_low);
      assume (u_lane_mutant.part_qq_high == u_lane_design.part_qq_high);
      assume (u_lane_mutant.part_qq_low == u_lane_design.part_qq_low);
      assume (u_lane_mutant.part_iq_high == u_lane_design.part_iq_high);
      assume (u_lane_mutant.part_iq_low == u_lane_design.part_iq_low);
      assume (u_lane_mutant.part_qi_high == u_lane_design.part_qi_high);
      assume (u_lane_mutant.part_qi_low == u_lane_design.part_qi_low);
    end
  end

  // Complex products
  (* keep *) logic share_products;
  logic            products_shared = 1'b0;

  assign share_products = enable_design &&
                          u_lane_design.part_ii_high == u_lane_mutant.part_ii_high &&
                          u_lane_design.part_ii_low == u_lane_mutant.part_ii_low &&
                          u_lane_design.part_qq_high == u_lane_mutant.part_qq_high &&
                          u_lane_design.part_qq_low == u_lane_mutant.part_qq_low &&
                          u_lane_design.part_iq_high == u_lane_mutant.part_iq_high &&
                          u_lane_design.part_iq_low == u_lane_mutant.part_iq_low &&
                          u_lane_design.part_qi_high == u_lane_mutant.part_qi_high &&
                          u_lane_design.part_qi_low == u_lane_mutant.part_qi_low;

  always_ff @(posedge clk) begin
    if (enable_mutant)
      products_shared <= share_products;
    else if (enable_design)
      products_shared <= 1'b0;
  end

  always_comb begin
    if (products_shared) begin
      assume (u_lane_mutant.product_i == u_lane_design.product_i);
      assume (u_lane_mutant.product_q == u_lane_design.product_q);
    end
  end

  // Accumulators
  (* keep *) logic share_sums;
  logic            sums_shared = 1'b0;

  assign share_sums = enable_design &&
                      u_lane_design.product_first == u_lane_mutant.product_first &&
                      u_lane_design.product_i == u_lane_mutant.product_i &&
                      u_lane_design.product_q == u_lane_mutant.product_q &&
                      u_lane_design.acc_i == u_lane_mutant.acc_i &&
                      u_lane_design.acc_q == u_lane_mutant.acc_q;

  always_ff @(posedge clk) begin
    if (enable_mutant)
      sums_shared <= share_sums;
    else if (enable_design)
      sums_shared <= 1'b0;
  end

  always_comb begin
    if (sums_shared) begin
      assume (u_lane_mutant.acc_i == u_lane_design.acc_i);
      assume (u_lane_mutant.acc_q == u_lane_design.acc_q);
    end
  end

  // ==========================================================================
  // Collectors
  // ==========================================================================

  logic                valid_design;
  logic [2:0]          layer_design;
  logic [SUM_BITS-1:0] data_design;
  logic                valid_mutant;
  logic [2:0]          layer_mutant;
  logic [SUM_BITS-1:0] data_mutant;

  ulc_lane_collector u_collector_design (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .issue      (issue),
    .cycle      (cycle),
    .lane_sums  (sums_design),
    .psum_valid (valid_design),
    .psum_layer (layer_design),
    .psum_data  (data_design)
  );

  ulc_lane_collector u_collector_mutant (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .issue      (issue),
    .cycle      (cycle),
    .lane_sums  (sums_mutant),
    .psum_valid (valid_mutant),
    .psum_layer (layer_mutant),
    .psum_data  (data_mutant)
  );

  // Layer sums, shared as above
  logic take_design;
  logic take_mutant;

  assign take_design = u_collector_design.take;
  assign take_mutant = u_collector_mutant.take;

  (* keep *) logic share_psum;
  logic            psum_shared = 1'b0;

  always_comb begin
    share_psum = take_design;
    for (int lane = 0; lane < LANES; lane++)
      if (u_collector_design.terms[lane] != u_collector_mutant.terms[lane])
        share_psum = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take_mutant)
      psum_shared <= share_psum;
    else if (take_design)
      psum_shared <= 1'b0;
  end

  always_comb begin
    if (psum_shared)
      assume (u_collector_mutant.psum_data == u_collector_design.psum_data);
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // At five lanes psum_data is read by the four-way adder only with
  // psum_valid. At four lanes every output is compared in every cycle.
  always_comb begin
    if (armed) begin
      assert (valid_design == valid_mutant);
      assert (layer_design == layer_mutant);
      if (valid_design || LANES != 5)
        assert (data_design == data_mutant);
    end
  end

  // Both copies start from the same power-on state.
  always_comb begin
    if (!armed) begin
      assume (u_lane_design.operand_sample == u_lane_mutant.operand_sample);
      assume (u_lane_design.operand_weight == u_lane_mutant.operand_weight);
      assume (u_lane_design.operand_first == u_lane_mutant.operand_first);
      assume (u_lane_design.part_first == u_lane_mutant.part_first);
      assume (u_lane_design.part_ii_high == u_lane_mutant.part_ii_high);
      assume (u_lane_design.part_ii_low == u_lane_mutant.part_ii_low);
      assume (u_lane_design.part_qq_high == u_lane_mutant.part_qq_high);
      assume (u_lane_design.part_qq_low == u_lane_mutant.part_qq_low);
      assume (u_lane_design.part_iq_high == u_lane_mutant.part_iq_high);
      assume (u_lane_design.part_iq_low == u_lane_mutant.part_iq_low);
      assume (u_lane_design.part_qi_high == u_lane_mutant.part_qi_high);
      assume (u_lane_design.part_qi_low == u_lane_mutant.part_qi_low);
      assume (u_lane_design.product_first == u_lane_mutant.product_first);
      assume (u_lane_design.product_i == u_lane_mutant.product_i);
      assume (u_lane_design.product_q == u_lane_mutant.product_q);
      assume (u_lane_design.acc_i == u_lane_mutant.acc_i);
      assume (u_lane_design.acc_q == u_lane_mutant.acc_q);
      assume (u_lane_design.operand_valid == u_lane_mutant.operand_valid);
      assume (u_lane_design.part_valid == u_lane_mutant.part_valid);
      assume (u_lane_design.product_valid == u_lane_mutant.product_valid);
      assume (u_collector_design.layer == u_collector_mutant.layer);
      assume (u_collector_design.close_stage == u_collector_mutant.close_stage);
      assume (u_collector_design.psum_data == u_collector_mutant.psum_data);
      assume (u_lane_design.u_gate.u_icg.enable_latched == u_lane_mutant.u_gate.u_icg.enable_latched);
      assume (u_collector_design.u_gate.u_icg.enable_latched == u_collector_mutant.u_gate.u_icg.enable_latched);
    end
  end

  // The held sums of lanes 1 to 4 exist at five lanes only.
  if (LANES == 5) begin : g_five_start
    always_comb begin
      if (!armed) begin
        assume (u_collector_design.g_lane[1].g_held.u_gate.u_icg.enable_latched ==
                u_collector_mutant.g_lane[1].g_held.u_gate.u_icg.enable_latched);
        assume (u_collector_design.g_lane[2].g_held.u_gate.u_icg.enable_latched ==
                u_collector_mutant.g_lane[2].g_held.u_gate.u_icg.enable_latched);
        assume (u_collector_design.g_lane[3].g_held.u_gate.u_icg.enable_latched ==
                u_collector_mutant.g_lane[3].g_held.u_gate.u_icg.enable_latched);
        assume (u_collector_design.g_lane[4].g_held.u_gate.u_icg.enable_latched ==
                u_collector_mutant.g_lane[4].g_held.u_gate.u_icg.enable_latched);
        assume (u_collector_design.g_lane[1].g_held.done_stage == u_collector_mutant.g_lane[1].g_held.done_stage);
        assume (u_collector_design.g_lane[1].g_held.held_sum == u_collector_mutant.g_lane[1].g_held.held_sum);
        assume (u_collector_design.g_lane[2].g_held.done_stage == u_collector_mutant.g_lane[2].g_held.done_stage);
        assume (u_collector_design.g_lane[2].g_held.held_sum == u_collector_mutant.g_lane[2].g_held.held_sum);
        assume (u_collector_design.g_lane[3].g_held.done_stage == u_collector_mutant.g_lane[3].g_held.done_stage);
        assume (u_collector_design.g_lane[3].g_held.held_sum == u_collector_mutant.g_lane[3].g_held.held_sum);
        assume (u_collector_design.g_lane[4].g_held.done_stage == u_collector_mutant.g_lane[4].g_held.done_stage);
        assume (u_collector_design.g_lane[4].g_held.held_sum == u_collector_mutant.g_lane[4].g_held.held_sum);
      end
    end
  end else begin : g_four_start
    always_comb begin
      if (!armed) begin
        assume (u_collector_design.psum_valid == u_collector_mutant.psum_valid);
        assume (u_collector_design.psum_layer == u_collector_mutant.psum_layer);
      end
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

  // The mutant's lane registers drift whenever its lane clock runs without
  // the design's, until the design's next first MAC reloads both.
  logic drift = 1'b0;

  always_ff @(posedge clk) begin
    if (enable_mutant && !enable_design)
      drift <= 1'b1;
    else if (u_lane_design.product_valid && u_lane_design.product_first)
      drift <= 1'b0;
  end

  // Layers taken and layers in the take pipeline add up to the layers that
  // the running subcarrier has closed, and to a whole number of subcarriers
  // while the sequencer is idle.
  function automatic logic [2:0] closed_layers(input logic [CYCLE_BITS-1:0] count);
    logic [2:0] total;
    total = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++)
      if (CYCLE_BITS'(cycle) < count && (cycle * LANES) % 8 + LANES >= 8)
        total = total + 3'd1;
    return total;
  endfunction

  logic [2:0] layers_pending;

  assign layers_pending = 3'(u_collector_design.close_stage[0]) + 3'(u_collector_design.close_stage[1]) +
                          3'(u_collector_design.close_stage[2]) + 3'(u_collector_design.close_stage[3]);

  always_comb begin
    if (armed)
      assert (u_collector_design.layer + layers_pending ==
              (u_sequencer.running ? closed_layers(u_sequencer.count) : 3'd0));
  end

  // Stepping stones for the induction, proved with the outputs. Every stage
  // that the design holds valid is valid and equal in the mutant too.
  always_comb begin
    if (armed) begin
      assert (u_collector_design.layer == u_collector_mutant.layer);
      assert (u_collector_design.close_stage == u_collector_mutant.close_stage);
      if (u_lane_design.operand_valid) begin
        assert (u_lane_mutant.operand_valid);
        assert (u_lane_design.operand_sample == u_lane_mutant.operand_sample);
        assert (u_lane_design.operand_weight == u_lane_mutant.operand_weight);
        assert (u_lane_design.operand_first == u_lane_mutant.operand_first);
      end
      if (u_lane_design.part_valid) begin
        assert (u_lane_mutant.part_valid);
        assert (u_lane_design.part_first == u_lane_mutant.part_first);
        assert (u_lane_design.part_ii_high == u_lane_mutant.part_ii_high);
        assert (u_lane_design.part_ii_low == u_lane_mutant.part_ii_low);
        assert (u_lane_design.part_qq_high == u_lane_mutant.part_qq_high);
        assert (u_lane_design.part_qq_low == u_lane_mutant.part_qq_low);
        assert (u_lane_design.part_iq_high == u_lane_mutant.part_iq_high);
        assert (u_lane_design.part_iq_low == u_lane_mutant.part_iq_low);
        assert (u_lane_design.part_qi_high == u_lane_mutant.part_qi_high);
        assert (u_lane_design.part_qi_low == u_lane_mutant.part_qi_low);
      end
      if (u_lane_design.product_valid) begin
        assert (u_lane_mutant.product_valid);
        assert (u_lane_design.product_first == u_lane_mutant.product_first);
        assert (u_lane_design.product_i == u_lane_mutant.product_i);
        assert (u_lane_design.product_q == u_lane_mutant.product_q);
      end
      if (!drift) begin
        assert (u_lane_design.acc_i == u_lane_mutant.acc_i);
        assert (u_lane_design.acc_q == u_lane_mutant.acc_q);
      end
      if (drift)
        assert (u_collector_design.layer == '0);
    end
  end

  // While the lane drifts, the design's lane is idle or in the first three
  // cycles of a subcarrier, before any take or hold of lane 2. The stage
  // patterns differ by lane count.
  if (LANES == 5) begin : g_five_steps
    always_comb begin
      if (armed) begin
        assert (u_collector_design.g_lane[1].g_held.done_stage == u_collector_mutant.g_lane[1].g_held.done_stage);
        assert (u_collector_design.g_lane[2].g_held.done_stage == u_collector_mutant.g_lane[2].g_held.done_stage);
        assert (u_collector_design.g_lane[3].g_held.done_stage == u_collector_mutant.g_lane[3].g_held.done_stage);
        assert (u_collector_design.g_lane[4].g_held.done_stage == u_collector_mutant.g_lane[4].g_held.done_stage);
        assert (u_collector_design.g_lane[1].g_held.held_sum == u_collector_mutant.g_lane[1].g_held.held_sum);
        assert (u_collector_design.g_lane[2].g_held.held_sum == u_collector_mutant.g_lane[2].g_held.held_sum);
        assert (u_collector_design.g_lane[3].g_held.held_sum == u_collector_mutant.g_lane[3].g_held.held_sum);
        assert (u_collector_design.g_lane[4].g_held.held_sum == u_collector_mutant.g_lane[4].g_held.held_sum);
        if (drift) begin
          if (!u_sequencer.running)
            assert (u_sequencer.count == '0 && u_collector_design.close_stage == '0 &&
                    u_collector_design.g_lane[2].g_held.done_stage == '0 &&
                    !u_lane_design.operand_valid && !u_lane_design.part_valid && !u_lane_design.product_valid);
          else
            case (u_sequencer.count)
              4'd1:    assert (u_collector_design.close_stage == 4'b0000 &&
                               u_collector_design.g_lane[2].g_held.done_stage == 4'b0000 &&
                               u_lane_design.operand_valid && !u_lane_design.part_valid &&
                               !u_lane_design.product_valid && u_lane_design.operand_first);
              4'd2:    assert (u_collector_design.close_stage == 4'b0001 &&
                               u_collector_design.g_lane[2].g_held.done_stage == 4'b0001 &&
                               u_lane_design.operand_valid && u_lane_design.part_valid &&
                               !u_lane_design.product_valid && u_lane_design.part_first);
              4'd3:    assert (u_collector_design.close_stage == 4'b0010 &&
                               u_collector_design.g_lane[2].g_held.done_stage == 4'b0011 &&
                               u_lane_design.operand_valid && u_lane_design.part_valid &&
                               u_lane_design.product_valid && u_lane_design.product_first);
              default: assert (1'b0);
            endcase
        end
      end
    end

  // At four lanes both copies clock the lane at the same edges outside a
  // drift, so all their lane registers are equal then, and every lane starts
  // a layer in each even cycle and ends it in the odd one.
  end else begin : g_four_steps
    always_comb begin
      if (armed) begin
        if (u_lane_design.issue_valid)
          assert (u_lane_mutant.issue_valid);
        if (!drift) begin
          assert (u_lane_design.operand_sample == u_lane_mutant.operand_sample);
          assert (u_lane_design.operand_weight == u_lane_mutant.operand_weight);
          assert (u_lane_design.operand_first == u_lane_mutant.operand_first);
          assert (u_lane_design.part_first == u_lane_mutant.part_first);
          assert (u_lane_design.part_ii_high == u_lane_mutant.part_ii_high);
          assert (u_lane_design.part_ii_low == u_lane_mutant.part_ii_low);
          assert (u_lane_design.part_qq_high == u_lane_mutant.part_qq_high);
          assert (u_lane_design.part_qq_low == u_lane_mutant.part_qq_low);
          assert (u_lane_design.part_iq_high == u_lane_mutant.part_iq_high);
          assert (u_lane_design.part_iq_low == u_lane_mutant.part_iq_low);
          assert (u_lane_design.part_qi_high == u_lane_mutant.part_qi_high);
          assert (u_lane_design.part_qi_low == u_lane_mutant.part_qi_low);
          assert (u_lane_design.product_first == u_lane_mutant.product_first);
          assert (u_lane_design.product_i == u_lane_mutant.product_i);
          assert (u_lane_design.product_q == u_lane_mutant.product_q);
        end
        if (drift) begin
          if (!u_sequencer.running)
            assert (u_sequencer.count == '0 && u_collector_design.close_stage == '0 &&
                    !u_lane_design.operand_valid && !u_lane_design.part_valid && !u_lane_design.product_valid);
          else
            case (u_sequencer.count)
              4'd1:    assert (u_collector_design.close_stage == 4'b0000 &&
                               u_lane_design.operand_valid && u_lane_design.operand_first &&
                               !u_lane_design.part_valid && !u_lane_design.product_valid);
              4'd2:    assert (u_collector_design.close_stage == 4'b0001 &&
                               u_lane_design.operand_valid && !u_lane_design.operand_first &&
                               u_lane_design.part_valid && u_lane_design.part_first &&
                               !u_lane_design.product_valid);
              4'd3:    assert (u_collector_design.close_stage == 4'b0010 &&
                               u_lane_design.operand_valid && u_lane_design.operand_first &&
                               u_lane_design.part_valid && !u_lane_design.part_first &&
                               u_lane_design.product_valid && u_lane_design.product_first);
              default: assert (1'b0);
            endcase
        end
      end
    end
  end
`endif

endmodule
