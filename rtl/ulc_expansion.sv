// ============================================================================
// ulc_expansion.sv : weight expansion from the broadcast factors
// ============================================================================

module ulc_expansion
  import ulc_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,
  input  logic                           scan_mode,
  input  logic [1:0]                     row_id,
  input  logic                           fbc_valid,
  input  logic [3:0]                     fbc_index,
  input  logic                           fbc_half,
  input  logic [FAC_WORD-1:0]            fbc_data,
  output logic [LANES-1:0]               write_enable,
  output logic [LANES*WBUF_ADDR-1:0]     write_address,
  output logic [LANES*2*FACTOR_BITS-1:0] write_data
);

  localparam int FACTOR      = 2 * FACTOR_BITS;
  localparam int REAL_BITS   = 2 * FACTOR_BITS;
  localparam int SUM_BITS    = REAL_BITS + 1;
  localparam int SCALED_BITS = SUM_BITS - 11;
  localparam int SLOTS       = 4;
  localparam int ENTRY_BITS  = WBUF_ADDR - 1;
  localparam int PAIR_OFFSET = 4 * FACTOR;
  localparam int P_OFFSET    = 2 * FACTOR;

  localparam logic signed [SCALED_BITS-1:0] FACTOR_MAX = SCALED_BITS'(2047);
  localparam logic signed [SCALED_BITS-1:0] FACTOR_MIN = -SCALED_BITS'(2048);

  // Rounding to a factor component
  function automatic logic [FACTOR_BITS-1:0] round12(input logic signed [SUM_BITS-1:0] value);
    logic signed [SCALED_BITS-1:0] scaled;
    scaled = SCALED_BITS'((value + SUM_BITS'(1024)) >>> 11);
    if (scaled > FACTOR_MAX)
      return FACTOR_MAX[FACTOR_BITS-1:0];
    else if (scaled < FACTOR_MIN)
      return FACTOR_MIN[FACTOR_BITS-1:0];
    else
      return scaled[FACTOR_BITS-1:0];
  endfunction

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic                fbc_valid_reg;
  logic [3:0]          fbc_index_reg;
  logic                fbc_half_reg;
  logic [FAC_WORD-1:0] fbc_data_reg;
  logic                port_clk;

  always_ff @(posedge clk) begin
    if (!reset_n)
      fbc_valid_reg <= 1'b0;
    else
      fbc_valid_reg <= fbc_valid;
  end

  ulc_clock_gate u_port_gate (
    .clk_in      (clk),
    .enable      (fbc_valid | scan_mode),
    .test_enable (scan_en),
    .clk_out     (port_clk)
  );

  always_ff @(posedge port_clk) begin
    fbc_index_reg <= fbc_index;
    fbc_half_reg  <= fbc_half;
    fbc_data_reg  <= fbc_data;
  end

  // ==========================================================================
  // Operand stage
  // ==========================================================================

  // A V/P word takes one pass (layers 2j and 2j+1 on slots 0 and 1). An H word
  // takes two, h = 0..3 then h = 4..7, and the word must stay in the port
  // register for the second pass.
  logic       is_vp;
  logic [2:0] word_layer;
  logic       second_pass;
  logic       operand_valid;
  logic       operand_vp;
  logic       operand_phase;
  logic       operand_half;
  logic [2:0] operand_layer;

  assign is_vp      = fbc_index_reg < 4'd4;
  assign word_layer = is_vp ? {fbc_index_reg[1:0], 1'b0} : 3'(fbc_index_reg - 4'd4);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_pass   <= 1'b0;
      operand_valid <= 1'b0;
    end
    else begin
      second_pass   <= fbc_valid_reg & !is_vp;
      operand_valid <= fbc_valid_reg | second_pass;
    end
  end

  // Pipeline clock
  logic pipe_clk;
  logic product_valid;
  logic weight_valid;

  ulc_clock_gate u_pipe_gate (
    .clk_in      (clk),
    .enable      (fbc_valid_reg | second_pass | operand_valid | product_valid | scan_mode),
    .test_enable (scan_en),
    .clk_out     (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (fbc_valid_reg) begin
      operand_vp    <= is_vp;
      operand_layer <= word_layer;
      operand_half  <= fbc_half_reg;
    end
    operand_phase <= second_pass;
  end

  // Factor store, c[l] = round12(V[l][v] * P[l][p])
  logic [FACTOR-1:0] row_factor [8];
  logic [FACTOR-1:0] layer_factor;

  assign layer_factor = row_factor[word_layer];

  // Slots 0 and 1 also take the V/P pair of layers 2j and 2j+1. The second
  // operand is c[l] on every slot for an H word, so one register serves each
  // slot pair.
  logic [FACTOR-1:0] operand_a [SLOTS];
  logic [FACTOR-1:0] operand_b [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_pair
    logic [FACTOR-1:0] vertical;
    logic [FACTOR-1:0] polarization;

    assign vertical     = fbc_data_reg[PAIR_OFFSET*slot + FACTOR*row_id[1] +: FACTOR];
    assign polarization = fbc_data_reg[PAIR_OFFSET*slot + P_OFFSET + FACTOR*row_id[0] +: FACTOR];

    always_ff @(posedge pipe_clk) begin
      if (second_pass)
        operand_a[slot] <= fbc_data_reg[FACTOR*(slot + 4) +: FACTOR];
      else if (is_vp)
        operand_a[slot] <= vertical;
      else
        operand_a[slot] <= fbc_data_reg[FACTOR*slot +: FACTOR];
    end

    always_ff @(posedge pipe_clk) begin
      if (fbc_valid_reg)
        operand_b[slot] <= is_vp ? polarization : layer_factor;
    end
  end

  for (genvar slot = 2; slot < SLOTS; slot++) begin : g_single
    always_ff @(posedge pipe_clk) begin
      if (second_pass)
        operand_a[slot] <= fbc_data_reg[FACTOR*(slot + 4) +: FACTOR];
      else
        operand_a[slot] <= fbc_data_reg[FACTOR*slot +: FACTOR];
    end
  end

  // ==========================================================================
  // Product stage
  // ==========================================================================

  logic       product_vp;
  logic       product_phase;
  logic       product_half;
  logic [2:0] product_layer;

  always_ff @(posedge clk) begin
    if (!reset_n)
      product_valid <= 1'b0;
    else
      product_valid <= operand_valid;
  end

  always_ff @(posedge pipe_clk) begin
    product_vp    <= operand_vp;
    product_phase <= operand_phase;
    product_half  <= operand_half;
    product_layer <= operand_layer;
  end

  logic [FACTOR_BITS-1:0] rounded_i [SLOTS];
  logic [FACTOR_BITS-1:0] rounded_q [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_product
    logic signed [FACTOR_BITS-1:0] a_i;
    logic signed [FACTOR_BITS-1:0] a_q;
    logic signed [FACTOR_BITS-1:0] b_i;
    logic signed [FACTOR_BITS-1:0] b_q;
    logic signed [REAL_BITS-1:0]   real_ii;
    logic signed [REAL_BITS-1:0]   real_qq;
    logic signed [REAL_BITS-1:0]   real_iq;
    logic signed [REAL_BITS-1:0]   real_qi;

    assign a_i = operand_a[slot][FACTOR_BITS-1:0];
    assign a_q = operand_a[slot][FACTOR-1:FACTOR_BITS];
    assign b_i = operand_b[slot % 2][FACTOR_BITS-1:0];
    assign b_q = operand_b[slot % 2][FACTOR-1:FACTOR_BITS];

    always_ff @(posedge pipe_clk) begin
      real_ii <= a_i * b_i;
      real_qq <= a_q * b_q;
      real_iq <= a_i * b_q;
      real_qi <= a_q * b_i;
    end

    assign rounded_i[slot] = round12(SUM_BITS'(real_ii) - SUM_BITS'(real_qq));
    assign rounded_q[slot] = round12(SUM_BITS'(real_iq) + SUM_BITS'(real_qi));
  end

  // ==========================================================================
  // Weight stage
  // ==========================================================================

  logic              weight_half;
  logic              weight_phase;
  logic [2:0]        weight_layer;
  logic [FACTOR-1:0] weight [SLOTS];

  always_ff @(posedge clk) begin
    if (!reset_n)
      weight_valid <= 1'b0;
    else
      weight_valid <= product_valid & !product_vp;
  end

  always_ff @(posedge pipe_clk) begin
    weight_half  <= product_half;
    weight_phase <= product_phase;
    weight_layer <= product_layer;
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_weight
    always_ff @(posedge pipe_clk) begin
      weight[slot] <= {rounded_q[slot], rounded_i[slot]};
    end
  end

  // Factor store update from slots 0 and 1
  always_ff @(posedge pipe_clk) begin
    if (product_valid && product_vp) begin
      row_factor[{product_layer[2:1], 1'b0}] <= {rounded_q[0], rounded_i[0]};
      row_factor[{product_layer[2:1], 1'b1}] <= {rounded_q[1], rounded_i[1]};
    end
  end

  // ==========================================================================
  // Lane buffer writes
  // ==========================================================================

  // Weight (l, a) belongs to lane (8l+a) mod LANES, entry (8l+a) div LANES
  logic [2:0]            slot_lane  [SLOTS];
  logic [ENTRY_BITS-1:0] slot_entry [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [5:0] mac_index;

    assign mac_index        = {weight_layer, weight_phase, 2'(slot)};
    assign slot_lane[slot]  = 3'(mac_index % 6'(LANES));
    assign slot_entry[slot] = ENTRY_BITS'(mac_index / 6'(LANES));
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_write
    logic                  hit;
    logic [ENTRY_BITS-1:0] entry;
    logic [FACTOR-1:0]     data;

    always_comb begin
      hit   = 1'b0;
      entry = '0;
      data  = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_lane[slot] == 3'(lane)) begin
          hit   = 1'b1;
          entry = entry | slot_entry[slot];
          data  = data | weight[slot];
        end
      end
    end

    assign write_enable[lane]                         = weight_valid & hit;
    assign write_address[WBUF_ADDR*lane +: WBUF_ADDR] = {weight_half, entry};
    assign write_data[FACTOR*lane +: FACTOR]          = data;
  end

endmodule
