// ============================================================================
// pipe_gate.sv : expansion unit against its mutant at the buffer writes
// ============================================================================

module pipe_gate
  import ulc_pkg::*;
(
  input logic                global_clock,
  input logic                reset_in_n,
  input logic                scan_en_in,
  input logic                scan_mode_in,
  input logic [1:0]          row_id_in,
  input logic                fbc_valid_in,
  input logic [3:0]          fbc_index_in,
  input logic                fbc_half_in,
  input logic [FAC_WORD-1:0] fbc_data_in
);

  localparam int FACTOR = 2 * FACTOR_BITS;
  localparam int SLOTS  = 4;

  // ==========================================================================
  // Clock and stimulus
  // ==========================================================================

  // The script makes this flip-flop toggle at every solver step, whatever
  // global_clock does.
  logic clk = 1'b0;

  always_ff @(posedge global_clock)
    clk <= !clk;

  // Every input comes from a flip-flop on clk, as at the top. Reset, scan
  // controls, the strap and the broadcast are otherwise free.
  logic                reset_n;
  logic                scan_en;
  logic                scan_mode;
  logic [1:0]          row_id;
  logic                fbc_valid;
  logic [3:0]          fbc_index;
  logic                fbc_half;
  logic [FAC_WORD-1:0] fbc_data;

  always_ff @(posedge clk) begin
    reset_n   <= reset_in_n;
    scan_en   <= scan_en_in;
    scan_mode <= scan_mode_in;
    row_id    <= row_id_in;
    fbc_valid <= fbc_valid_in;
    fbc_index <= fbc_index_in;
    fbc_half  <= fbc_half_in;
    fbc_data  <= fbc_data_in;
  end

  // ==========================================================================
  // Design and mutant
  // ==========================================================================

  logic [LANES-1:0]           enable_design;
  logic [LANES*WBUF_ADDR-1:0] address_design;
  logic [LANES*FACTOR-1:0]    data_design;
  logic [LANES-1:0]           enable_mutant;
  logic [LANES*WBUF_ADDR-1:0] address_mutant;
  logic [LANES*FACTOR-1:0]    data_mutant;

  ulc_expansion u_design (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .row_id        (row_id),
    .fbc_valid     (fbc_valid),
    .fbc_index     (fbc_index),
    .fbc_half      (fbc_half),
    .fbc_data      (fbc_data),
    .write_enable  (enable_design),
    .write_address (address_design),
    .write_data    (data_design)
  );

  ulc_expansion_mutant u_mutant (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .row_id        (row_id),
    .fbc_valid     (fbc_valid),
    .fbc_index     (fbc_index),
    .fbc_half      (fbc_half),
    .fbc_data      (fbc_data),
    .write_enable  (enable_mutant),
    .write_address (address_mutant),
    .write_data    (data_mutant)
  );

  // ==========================================================================
  // Shared products
  // ==========================================================================

  // The script (abstract -state) lets the design's product registers load a
  // free value at every load, and the mutant's wherever both copies clock
  // them from equal operands, where the mutant's is then assumed to be the
  // design's. Both copies compute them with the same logic, so every real
  // run stays in the model, and the solver need not multiply at all.
  (* keep *) logic share_products;
  logic            products_shared = 1'b0;

  always_comb begin
    share_products = u_design.u_pipe_gate.u_icg.enable_latched;
    for (int slot = 0; slot < SLOTS; slot++)
      if (u_design.operand_a[slot] != u_mutant.operand_a[slot])
        share_products = 1'b0;
    for (int slot = 0; slot < 2; slot++)
      if (u_design.operand_b[slot] != u_mutant.operand_b[slot])
        share_products = 1'b0;
  end

  always_ff @(posedge clk)
    products_shared <= share_products;

  always_comb begin
    if (products_shared) begin
      assume (u_mutant.g_product[0].real_ii == u_design.g_product[0].real_ii);
      assume (u_mutant.g_product[0].real_qq == u_design.g_product[0].real_qq);
      assume (u_mutant.g_product[0].real_iq == u_design.g_product[0].real_iq);
      assume (u_mutant.g_product[0].real_qi == u_design.g_product[0].real_qi);
      assume (u_mutant.g_product[1].real_ii == u_design.g_product[1].real_ii);
      assume (u_mutant.g_product[1].real_qq == u_design.g_product[1].real_qq);
      assume (u_mutant.g_product[1].real_iq == u_design.g_product[1].real_iq);
      assume (u_mutant.g_product[1].real_qi == u_design.g_product[1].real_qi);
      assume (u_mutant.g_product[2].real_ii == u_design.g_product[2].real_ii);
      assume (u_mutant.g_product[2].real_qq == u_design.g_product[2].real_qq);
      assume (u_mutant.g_product[2].real_iq == u_design.g_product[2].real_iq);
      assume (u_mutant.g_product[2].real_qi == u_design.g_product[2].real_qi);
      assume (u_mutant.g_product[3].real_ii == u_design.g_product[3].real_ii);
      assume (u_mutant.g_product[3].real_qq == u_design.g_product[3].real_qq);
      assume (u_mutant.g_product[3].real_iq == u_design.g_product[3].real_iq);
      assume (u_mutant.g_product[3].real_qi == u_design.g_product[3].real_qi);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Each buffer's write clock is gated by its own write enable, so a buffer
  // takes address and data only with it.
  always_comb begin
    assert (enable_design == enable_mutant);
    for (int lane = 0; lane < LANES; lane++) begin
      if (enable_design[lane]) begin
        assert (address_design[WBUF_ADDR*lane +: WBUF_ADDR] == address_mutant[WBUF_ADDR*lane +: WBUF_ADDR]);
        assert (data_design[FACTOR*lane +: FACTOR] == data_mutant[FACTOR*lane +: FACTOR]);
      end
    end
  end

  // ==========================================================================
  // Power-on state
  // ==========================================================================

  // Both copies start from the same state, whatever it is.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started) begin
      assume (u_design.fbc_valid_reg == u_mutant.fbc_valid_reg);
      assume (u_design.fbc_index_reg == u_mutant.fbc_index_reg);
      assume (u_design.fbc_half_reg == u_mutant.fbc_half_reg);
      assume (u_design.fbc_data_reg == u_mutant.fbc_data_reg);
      assume (u_design.second_pass == u_mutant.second_pass);
      assume (u_design.operand_valid == u_mutant.operand_valid);
      assume (u_design.operand_vp == u_mutant.operand_vp);
      assume (u_design.operand_phase == u_mutant.operand_phase);
      assume (u_design.operand_half == u_mutant.operand_half);
      assume (u_design.operand_layer == u_mutant.operand_layer);
      assume (u_design.product_valid == u_mutant.product_valid);
      assume (u_design.product_vp == u_mutant.product_vp);
      assume (u_design.product_phase == u_mutant.product_phase);
      assume (u_design.product_half == u_mutant.product_half);
      assume (u_design.product_layer == u_mutant.product_layer);
      assume (u_design.weight_valid == u_mutant.weight_valid);
      assume (u_design.weight_half == u_mutant.weight_half);
      assume (u_design.weight_phase == u_mutant.weight_phase);
      assume (u_design.weight_layer == u_mutant.weight_layer);
      assume (u_design.u_port_gate.u_icg.enable_latched == u_mutant.u_port_gate.u_icg.enable_latched);
      assume (u_design.u_pipe_gate.u_icg.enable_latched == u_mutant.u_pipe_gate.u_icg.enable_latched);
      for (int slot = 0; slot < SLOTS; slot++) begin
        assume (u_design.operand_a[slot] == u_mutant.operand_a[slot]);
        assume (u_design.weight[slot] == u_mutant.weight[slot]);
      end
      for (int slot = 0; slot < 2; slot++)
        assume (u_design.operand_b[slot] == u_mutant.operand_b[slot]);
      for (int layer = 0; layer < 8; layer++)
        assume (u_design.row_factor[layer] == u_mutant.row_factor[layer]);
      assume (u_design.g_product[0].real_ii == u_mutant.g_product[0].real_ii);
      assume (u_design.g_product[0].real_qq == u_mutant.g_product[0].real_qq);
      assume (u_design.g_product[0].real_iq == u_mutant.g_product[0].real_iq);
      assume (u_design.g_product[0].real_qi == u_mutant.g_product[0].real_qi);
      assume (u_design.g_product[1].real_ii == u_mutant.g_product[1].real_ii);
      assume (u_design.g_product[1].real_qq == u_mutant.g_product[1].real_qq);
      assume (u_design.g_product[1].real_iq == u_mutant.g_product[1].real_iq);
      assume (u_design.g_product[1].real_qi == u_mutant.g_product[1].real_qi);
      assume (u_design.g_product[2].real_ii == u_mutant.g_product[2].real_ii);
      assume (u_design.g_product[2].real_qq == u_mutant.g_product[2].real_qq);
      assume (u_design.g_product[2].real_iq == u_mutant.g_product[2].real_iq);
      assume (u_design.g_product[2].real_qi == u_mutant.g_product[2].real_qi);
      assume (u_design.g_product[3].real_ii == u_mutant.g_product[3].real_ii);
      assume (u_design.g_product[3].real_qq == u_mutant.g_product[3].real_qq);
      assume (u_design.g_product[3].real_iq == u_mutant.g_product[3].real_iq);
      assume (u_design.g_product[3].real_qi == u_mutant.g_product[3].real_qi);
    end
  end

  // The bad case is judged on the outputs alone.
`ifndef OUTPUTS_ONLY
  // ==========================================================================
  // Stepping stones for the induction
  // ==========================================================================

  // Registers outside the pipeline clock, and those that load only with a
  // word in the port register, are equal in every cycle. A pipeline stage
  // holds the design's values wherever its valid is set, because the design
  // clocks the stage at every edge that sets that valid.
  always_comb begin
    assert (u_design.fbc_valid_reg == u_mutant.fbc_valid_reg);
    assert (u_design.fbc_index_reg == u_mutant.fbc_index_reg);
    assert (u_design.fbc_half_reg == u_mutant.fbc_half_reg);
    assert (u_design.fbc_data_reg == u_mutant.fbc_data_reg);
    assert (u_design.u_port_gate.u_icg.enable_latched == u_mutant.u_port_gate.u_icg.enable_latched);
    assert (u_design.second_pass == u_mutant.second_pass);
    assert (u_design.operand_valid == u_mutant.operand_valid);
    assert (u_design.product_valid == u_mutant.product_valid);
    assert (u_design.weight_valid == u_mutant.weight_valid);
    assert (u_design.operand_vp == u_mutant.operand_vp);
    assert (u_design.operand_half == u_mutant.operand_half);
    assert (u_design.operand_layer == u_mutant.operand_layer);
    for (int slot = 0; slot < 2; slot++)
      assert (u_design.operand_b[slot] == u_mutant.operand_b[slot]);
    for (int layer = 0; layer < 8; layer++)
      assert (u_design.row_factor[layer] == u_mutant.row_factor[layer]);

    if (u_design.operand_valid) begin
      assert (u_design.operand_phase == u_mutant.operand_phase);
      for (int slot = 0; slot < SLOTS; slot++)
        assert (u_design.operand_a[slot] == u_mutant.operand_a[slot]);
    end

    if (u_design.product_valid) begin
      assert (u_design.product_vp == u_mutant.product_vp);
      assert (u_design.product_phase == u_mutant.product_phase);
      assert (u_design.product_half == u_mutant.product_half);
      assert (u_design.product_layer == u_mutant.product_layer);
      assert (u_design.g_product[0].real_ii == u_mutant.g_product[0].real_ii);
      assert (u_design.g_product[0].real_qq == u_mutant.g_product[0].real_qq);
      assert (u_design.g_product[0].real_iq == u_mutant.g_product[0].real_iq);
      assert (u_design.g_product[0].real_qi == u_mutant.g_product[0].real_qi);
      assert (u_design.g_product[1].real_ii == u_mutant.g_product[1].real_ii);
      assert (u_design.g_product[1].real_qq == u_mutant.g_product[1].real_qq);
      assert (u_design.g_product[1].real_iq == u_mutant.g_product[1].real_iq);
      assert (u_design.g_product[1].real_qi == u_mutant.g_product[1].real_qi);
      assert (u_design.g_product[2].real_ii == u_mutant.g_product[2].real_ii);
      assert (u_design.g_product[2].real_qq == u_mutant.g_product[2].real_qq);
      assert (u_design.g_product[2].real_iq == u_mutant.g_product[2].real_iq);
      assert (u_design.g_product[2].real_qi == u_mutant.g_product[2].real_qi);
      assert (u_design.g_product[3].real_ii == u_mutant.g_product[3].real_ii);
      assert (u_design.g_product[3].real_qq == u_mutant.g_product[3].real_qq);
      assert (u_design.g_product[3].real_iq == u_mutant.g_product[3].real_iq);
      assert (u_design.g_product[3].real_qi == u_mutant.g_product[3].real_qi);
    end

    if (u_design.weight_valid) begin
      assert (u_design.weight_half == u_mutant.weight_half);
      assert (u_design.weight_phase == u_mutant.weight_phase);
      assert (u_design.weight_layer == u_mutant.weight_layer);
      for (int slot = 0; slot < SLOTS; slot++)
        assert (u_design.weight[slot] == u_mutant.weight[slot]);
    end
  end
`endif

endmodule
