// ============================================================================
// expansion_weights.sv : expansion unit against its mutant, at the buffers
// ============================================================================

module expansion_weights
  import ulc_pkg::*;
#(
  parameter int RESET_CYCLES = 3,
  parameter int QUIET_CYCLES = 3,
  parameter int GAP_CYCLES   = EXPAND_TAIL + 4
) (
  input logic                global_clock,
  input logic                reset_in_n,
  input logic                fbc_valid_in,
  input logic [3:0]          fbc_index_in,
  input logic                fbc_half_in,
  input logic [FAC_WORD-1:0] fbc_data_in
);

  localparam int FACTOR = 2 * FACTOR_BITS;

  // ==========================================================================
  // Clock and stimulus
  // ==========================================================================

  // The script makes this flip-flop toggle at every solver step, whatever
  // global_clock does.
  logic clk = 1'b0;

  always_ff @(posedge global_clock)
    clk <= !clk;

  // The broadcast changes at clk edges only, as the top's registers do.
  logic                reset_n = 1'b0;
  logic                fbc_valid;
  logic [3:0]          fbc_index;
  logic                fbc_half;
  logic [FAC_WORD-1:0] fbc_data;

  always_ff @(posedge clk) begin
    reset_n   <= reset_in_n;
    fbc_valid <= fbc_valid_in;
    fbc_index <= fbc_index_in;
    fbc_half  <= fbc_half_in;
    fbc_data  <= fbc_data_in;
  end

  // Row and watched buffer entry, free but constant through the run
  logic [1:0]           row_id;
  logic [2:0]           watch_lane;
  logic [WBUF_ADDR-1:0] watch_address;

  always_ff @(posedge global_clock) begin
    row_id        <= row_id;
    watch_lane    <= watch_lane;
    watch_address <= watch_address;
  end

  always_comb
    assume (watch_lane < 3'(LANES));

  // ==========================================================================
  // Legal start
  // ==========================================================================

  // The buffers are compared from the first reset edge on.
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

  logic [3:0] high_count = '0;

  always_ff @(posedge clk)
    high_count <= !reset_n ? '0 : (high_count == 4'hF ? high_count : high_count + 4'd1);

  // ==========================================================================
  // Broadcast order
  // ==========================================================================

  // These are the rules of the factor broadcast that the specification gives
  // (Factor store and expansion: Broadcast order, Half bit, Expansion timing).
  // rst_n clears the broadcast, and the partition's reset is the top's one
  // edge later, so the first word comes no earlier than 3 edges after the
  // partition's release. Words are 2 cycles apart or more. An expansion is
  // words 0 to 11 in order, exactly 2 cycles apart and into one half, and a
  // word 0 may come at any time and abandon the expansion in flight. The
  // next group starts only when its weights are complete, 10 cycles after
  // word 11, and only then can an expansion go to the other half, with its
  // word 0 at least 4 cycles after the start.
  logic [4:0] word_age = '1;
  logic [3:0] last_index;
  logic       last_half;
  logic       streamed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      streamed <= 1'b0;
      word_age <= '1;
    end
    else if (fbc_valid) begin
      streamed   <= 1'b1;
      word_age   <= 5'd1;
      last_index <= fbc_index;
      last_half  <= fbc_half;
    end
    else if (word_age != '1)
      word_age <= word_age + 5'd1;
  end

  always_comb begin
    if (!armed || !reset_n || high_count < 4'(QUIET_CYCLES))
      assume (!fbc_valid);
    if (fbc_valid) begin
      assume (word_age >= 5'd2);
      assume (fbc_index <= 4'd11);
      if (fbc_index != 4'd0)
        assume (streamed && last_index != 4'd11 && fbc_index == last_index + 4'd1 &&
                word_age == 5'd2 && fbc_half == last_half);
      else if (streamed && fbc_half != last_half)
        assume (last_index == 4'd11 && word_age >= 5'(GAP_CYCLES));
    end
  end

  // A half is ready once an expansion into it has completed, and stays so
  // until a word into it comes. The lanes read only ready halves. rst_n
  // leaves the buffers unspecified.
  logic [1:0] ready = '0;
  logic [3:0] tail_count;
  logic       tail_run = 1'b0;
  logic       tail_half;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready    <= '0;
      tail_run <= 1'b0;
    end
    else if (fbc_valid) begin
      ready[fbc_half] <= 1'b0;
      tail_run        <= fbc_index == 4'd11;
      tail_count      <= 4'(EXPAND_TAIL - 1);
      tail_half       <= fbc_half;
    end
    else if (tail_run) begin
      if (tail_count == '0) begin
        tail_run         <= 1'b0;
        ready[tail_half] <= 1'b1;
      end
      else
        tail_count <= tail_count - 4'd1;
    end
  end

  // ==========================================================================
  // The expansion unit and its mutant
  // ==========================================================================

  logic [LANES-1:0]             enable_design;
  logic [LANES*WBUF_ADDR-1:0]   address_design;
  logic [LANES*FACTOR-1:0]      data_design;
  logic [LANES-1:0]             enable_mutant;
  logic [LANES*WBUF_ADDR-1:0]   address_mutant;
  logic [LANES*FACTOR-1:0]      data_mutant;

  ulc_expansion u_design (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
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
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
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

  // The script (abstract -state) lets every product register load a free
  // value, and the harness assumes only what equal operands give: the
  // mutant's products are the design's when both copies load from equal
  // operands, and the design's are those of its last load of the same pass
  // when it loads those operands again (the frozen pipeline reloads the
  // first pass of an H word). The model keeps every real run, and the solver
  // never reasons about a multiplier. The bad case keeps the multipliers.
  localparam int OPERANDS = 6 * FACTOR;
  localparam int PRODUCTS = 16 * 2 * FACTOR_BITS;

  logic [OPERANDS-1:0] operands_design;
  logic [OPERANDS-1:0] operands_mutant;
  logic [PRODUCTS-1:0] products_design;
  logic [PRODUCTS-1:0] products_mutant;
  logic                fires_design;
  logic                fires_mutant;

  assign operands_design = {u_design.operand_b[1], u_design.operand_b[0],
                            u_design.operand_a[3], u_design.operand_a[2],
                            u_design.operand_a[1], u_design.operand_a[0]};
  assign operands_mutant = {u_mutant.operand_b[1], u_mutant.operand_b[0],
                            u_mutant.operand_a[3], u_mutant.operand_a[2],
                            u_mutant.operand_a[1], u_mutant.operand_a[0]};

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign products_design[4*FACTOR*slot +: 4*FACTOR] =
      {u_design.g_product[slot].real_qi, u_design.g_product[slot].real_iq,
       u_design.g_product[slot].real_qq, u_design.g_product[slot].real_ii};
    assign products_mutant[4*FACTOR*slot +: 4*FACTOR] =
      {u_mutant.g_product[slot].real_qi, u_mutant.g_product[slot].real_iq,
       u_mutant.g_product[slot].real_qq, u_mutant.g_product[slot].real_ii};
  end

  assign fires_design = u_design.fbc_valid_reg | u_design.second_pass |
                        u_design.operand_valid | u_design.product_valid;
  assign fires_mutant = u_mutant.fbc_valid_reg | u_mutant.second_pass |
                        u_mutant.operand_valid | u_mutant.product_valid;

`ifndef OUTPUTS_ONLY
  // Mutant from the design
  (* keep *) logic share_products;
  logic            products_shared = 1'b0;

  assign share_products = fires_design && operands_design == operands_mutant;

  always_ff @(posedge clk) begin
    if (fires_mutant)
      products_shared <= share_products;
    else if (fires_design)
      products_shared <= 1'b0;
  end

  always_comb begin
    if (products_shared)
      assume (products_mutant == products_design);
  end

`ifndef MUTANT_OPERAND_RESET
  // Design from its last load of the same pass
  logic [OPERANDS-1:0] memo_operands [2];
  logic [PRODUCTS-1:0] memo_products [2];
  logic [1:0]          memo_valid = '0;
  logic                loaded = 1'b0;
  logic                loaded_phase;
  logic [OPERANDS-1:0] loaded_operands;
  (* keep *) logic     repeat_products;
  logic                products_repeated = 1'b0;
  logic [PRODUCTS-1:0] repeated_products;

  assign repeat_products = fires_design && memo_valid[u_design.operand_phase] &&
                           operands_design == memo_operands[u_design.operand_phase];

  always_ff @(posedge clk) begin
    loaded            <= fires_design;
    loaded_phase      <= u_design.operand_phase;
    loaded_operands   <= operands_design;
    products_repeated <= repeat_products;
    repeated_products <= memo_products[u_design.operand_phase];
    if (loaded) begin
      memo_valid[loaded_phase]    <= 1'b1;
      memo_operands[loaded_phase] <= loaded_operands;
      memo_products[loaded_phase] <= products_design;
    end
  end

  always_comb begin
    if (products_repeated)
      assume (products_design == repeated_products);
  end
`endif
`endif

  // ==========================================================================
  // Watched buffer entry
  // ==========================================================================

  logic [FACTOR-1:0] word_design;
  logic [FACTOR-1:0] word_mutant;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (watch_lane == 3'(lane) && enable_design[lane] &&
          address_design[WBUF_ADDR*lane +: WBUF_ADDR] == watch_address)
        word_design <= data_design[FACTOR*lane +: FACTOR];
      if (watch_lane == 3'(lane) && enable_mutant[lane] &&
          address_mutant[WBUF_ADDR*lane +: WBUF_ADDR] == watch_address)
        word_mutant <= data_mutant[FACTOR*lane +: FACTOR];
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // A lane reads only a ready half, so its buffer entries are the output.
  always_comb begin
    if (armed && ready[watch_address[WBUF_ADDR-1]])
      assert (word_design == word_mutant);
  end

  // Both copies start from the same power-on state.
  always_comb begin
    if (!armed) begin
      assume (word_design == word_mutant);
      assume (u_design.fbc_index_reg == u_mutant.fbc_index_reg);
      assume (u_design.fbc_half_reg == u_mutant.fbc_half_reg);
      assume (u_design.fbc_data_reg == u_mutant.fbc_data_reg);
      assume (u_design.operand_vp == u_mutant.operand_vp);
      assume (u_design.operand_phase == u_mutant.operand_phase);
      assume (u_design.operand_half == u_mutant.operand_half);
      assume (u_design.operand_layer == u_mutant.operand_layer);
      assume (operands_design == operands_mutant);
      assume (products_design == products_mutant);
      assume (u_design.product_vp == u_mutant.product_vp);
      assume (u_design.product_phase == u_mutant.product_phase);
      assume (u_design.product_half == u_mutant.product_half);
      assume (u_design.product_layer == u_mutant.product_layer);
      assume (u_design.weight_half == u_mutant.weight_half);
      assume (u_design.weight_phase == u_mutant.weight_phase);
      assume (u_design.weight_layer == u_mutant.weight_layer);
      assume (u_design.fbc_valid_reg == u_mutant.fbc_valid_reg);
      assume (u_design.second_pass == u_mutant.second_pass);
      assume (u_design.operand_valid == u_mutant.operand_valid);
      assume (u_design.product_valid == u_mutant.product_valid);
      assume (u_design.weight_valid == u_mutant.weight_valid);
      assume (u_design.u_port_gate.u_icg.enable_latched == u_mutant.u_port_gate.u_icg.enable_latched);
      assume (u_design.u_pipe_gate.u_icg.enable_latched == u_mutant.u_pipe_gate.u_icg.enable_latched);
      for (int slot = 0; slot < 4; slot++)
        assume (u_design.weight[slot] == u_mutant.weight[slot]);
      for (int layer = 0; layer < 8; layer++)
        assume (u_design.row_factor[layer] == u_mutant.row_factor[layer]);
    end
  end

`ifndef OUTPUTS_ONLY
  // ==========================================================================
  // Invariants for the induction
  // ==========================================================================

  // Every entry of the watched half is written by the H words of an
  // expansion into it. The word for layer l is word 4 + l, and its two writes
  // show in the buffer 6 cycles after it. From then on the watched entry is
  // covered, and the harness follows which factor pairs and pipeline stages
  // hold what the buffer holds.
  localparam int ENTRY_BITS = WBUF_ADDR - 1;

  logic [6:0] watch_mac;
  logic [2:0] watch_layer;
  logic       watch_half;
  logic       watch_unused;
  logic [6:0] layer_age;
  logic       covered;
  logic       settled;

  assign watch_mac    = 7'(watch_address[ENTRY_BITS-1:0]) * 7'(LANES) + 7'(watch_lane);
  assign watch_layer  = watch_mac[5:3];
  assign watch_half   = watch_address[WBUF_ADDR-1];
  assign watch_unused = watch_mac >= 7'd64;
  assign layer_age    = 7'(word_age) + 7'd2 * (7'(last_index) - 7'd4 - 7'(watch_layer));
  assign covered      = streamed && last_half == watch_half && !watch_unused &&
                        7'(last_index) >= 7'd4 + 7'(watch_layer) && layer_age >= 7'd6;
  assign settled      = ready[watch_half] || covered;

  function automatic logic targets(input logic half, input logic [2:0] layer,
                                   input logic phase, input int slot);
    logic [5:0] mac_index;
    mac_index = {layer, phase, 2'(slot)};
    return 3'(mac_index % 6'(LANES)) == watch_lane &&
           {half, ENTRY_BITS'(mac_index / 6'(LANES))} == watch_address;
  endfunction

  // Entries that no weight maps to are never written.
  always_comb begin
    if (watch_unused || settled)
      assert (word_design == word_mutant);
  end

`ifdef MUTANT_WEIGHT_VALID
  // Both copies hold the same state, because the mutant differs only at the
  // write enable.
  always_comb begin
    assert (u_design.fbc_valid_reg == u_mutant.fbc_valid_reg);
    assert (u_design.fbc_index_reg == u_mutant.fbc_index_reg);
    assert (u_design.fbc_half_reg == u_mutant.fbc_half_reg);
    assert (u_design.fbc_data_reg == u_mutant.fbc_data_reg);
    assert (u_design.second_pass == u_mutant.second_pass);
    assert (u_design.operand_valid == u_mutant.operand_valid);
    assert (u_design.product_valid == u_mutant.product_valid);
    assert (u_design.weight_valid == u_mutant.weight_valid);
    assert (u_design.u_port_gate.u_icg.enable_latched == u_mutant.u_port_gate.u_icg.enable_latched);
    assert (u_design.u_pipe_gate.u_icg.enable_latched == u_mutant.u_pipe_gate.u_icg.enable_latched);
    assert (u_design.operand_vp == u_mutant.operand_vp);
    assert (u_design.operand_phase == u_mutant.operand_phase);
    assert (u_design.operand_half == u_mutant.operand_half);
    assert (u_design.operand_layer == u_mutant.operand_layer);
    assert (operands_design == operands_mutant);
    assert (products_design == products_mutant);
    assert (u_design.product_vp == u_mutant.product_vp);
    assert (u_design.product_phase == u_mutant.product_phase);
    assert (u_design.product_half == u_mutant.product_half);
    assert (u_design.product_layer == u_mutant.product_layer);
    assert (u_design.weight_half == u_mutant.weight_half);
    assert (u_design.weight_phase == u_mutant.weight_phase);
    assert (u_design.weight_layer == u_mutant.weight_layer);
    for (int slot = 0; slot < 4; slot++)
      assert (u_design.weight[slot] == u_mutant.weight[slot]);
    for (int layer = 0; layer < 8; layer++)
      assert (u_design.row_factor[layer] == u_mutant.row_factor[layer]);
  end

  // The mutant writes the weight stage in every cycle. Where the design
  // does not and the target is settled, that stage and the two before it
  // hold the word already in the buffer: the last pass of an H word, and
  // the first pass that the frozen pipeline loads again.
  logic product_target;

  always_comb begin
    product_target = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      if (settled && !u_design.weight_valid &&
          targets(u_design.weight_half, u_design.weight_layer, u_design.weight_phase, slot))
        assert (u_design.weight[slot] == word_design);
      if (settled && !u_design.product_valid &&
          targets(u_design.product_half, u_design.product_layer, u_design.product_phase, slot))
        assert ({u_design.rounded_q[slot], u_design.rounded_i[slot]} == word_design);
      if (targets(u_design.product_half, u_design.product_layer, u_design.product_phase, slot))
        product_target = 1'b1;
    end
    if (settled && product_target && !fires_design) begin
      assert (u_design.operand_half == u_design.product_half);
      assert (u_design.operand_layer == u_design.product_layer);
      assert (u_design.operand_phase == u_design.product_phase);
      assert (u_design.operand_vp == u_design.product_vp);
      assert (memo_valid[u_design.operand_phase]);
      assert (memo_operands[u_design.operand_phase] == operands_design);
      assert (memo_products[u_design.operand_phase] == products_design);
    end
  end
`endif

`ifdef MUTANT_OPERAND_RESET
  // The mutant's pipeline runs on through reset and for two cycles after it.
  // The first word after the release reloads every stage 4 cycles later,
  // and the V/P word of each factor pair reloads that pair.
  logic [2:0] converge_age = '0;
  logic [3:0] factor_equal = '0;
  logic       converged;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      converge_age <= '0;
      factor_equal <= '0;
    end
    else begin
      if (converge_age == '0 ? fbc_valid : converge_age != '1)
        converge_age <= converge_age + 3'd1;
      if (u_design.product_valid && u_design.product_vp)
        factor_equal[u_design.product_layer[2:1]] <= 1'b1;
    end
  end

  assign converged = converge_age >= 3'd4;

  always_comb begin
    if (ready != '0 || (streamed && last_index >= 4'd4))
      assert (converged);
    if (streamed)
      assert (converge_age != '0);
    for (int pair = 0; pair < 4; pair++) begin
      if (streamed && 7'(last_index) >= 7'(pair) &&
          7'(word_age) + 7'd2 * (7'(last_index) - 7'(pair)) >= 7'd4)
        assert (factor_equal[pair]);
      if (factor_equal[pair]) begin
        assert (u_design.row_factor[2*pair] == u_mutant.row_factor[2*pair]);
        assert (u_design.row_factor[2*pair+1] == u_mutant.row_factor[2*pair+1]);
      end
    end
    if (converged) begin
      assert (u_design.operand_valid == u_mutant.operand_valid);
      assert (u_design.product_valid == u_mutant.product_valid);
      assert (u_design.weight_valid == u_mutant.weight_valid);
      assert (u_design.u_pipe_gate.u_icg.enable_latched == u_mutant.u_pipe_gate.u_icg.enable_latched);
      assert (u_design.operand_vp == u_mutant.operand_vp);
      assert (u_design.operand_phase == u_mutant.operand_phase);
      assert (u_design.operand_half == u_mutant.operand_half);
      assert (u_design.operand_layer == u_mutant.operand_layer);
      assert (operands_design == operands_mutant);
      assert (products_design == products_mutant);
      assert (u_design.product_vp == u_mutant.product_vp);
      assert (u_design.product_phase == u_mutant.product_phase);
      assert (u_design.product_half == u_mutant.product_half);
      assert (u_design.product_layer == u_mutant.product_layer);
      assert (u_design.weight_half == u_mutant.weight_half);
      assert (u_design.weight_phase == u_mutant.weight_phase);
      assert (u_design.weight_layer == u_mutant.weight_layer);
      for (int slot = 0; slot < 4; slot++)
        assert (u_design.weight[slot] == u_mutant.weight[slot]);
    end
  end

  // The port and the pass flag have their reset in both copies.
  always_comb begin
    assert (u_design.fbc_valid_reg == u_mutant.fbc_valid_reg);
    assert (u_design.fbc_index_reg == u_mutant.fbc_index_reg);
    assert (u_design.fbc_half_reg == u_mutant.fbc_half_reg);
    assert (u_design.fbc_data_reg == u_mutant.fbc_data_reg);
    assert (u_design.second_pass == u_mutant.second_pass);
    assert (u_design.u_port_gate.u_icg.enable_latched == u_mutant.u_port_gate.u_icg.enable_latched);
  end
`endif
`endif

endmodule
