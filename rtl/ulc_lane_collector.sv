// ============================================================================
// ulc_lane_collector.sv : per-layer sum of the lane results
// ============================================================================

module ulc_lane_collector
  import ulc_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic                        issue,
  input  logic [CYCLE_BITS-1:0]       cycle,
  input  logic [LANES*2*ACC_BITS-1:0] lane_sums,
  output logic                        psum_valid,
  output logic [2:0]                  psum_layer,
  output logic [2*ACC_BITS-1:0]       psum_data
);

  localparam int SUM_BITS = 2 * ACC_BITS;

  // Schedule
  // Layer l is complete in the cycle of MAC 8l+7. A lane whose last MAC of
  // layer l lies in an earlier cycle may start layer l+1 before then, so its
  // sum is held until the layer is taken.
  function automatic int close_cycle(input int layer);
    return (8 * layer + 7) / LANES;
  endfunction

  function automatic logic [7:0] direct_layers(input int lane);
    logic [7:0] mask;
    int         index;
    for (int layer = 0; layer < 8; layer++) begin
      index       = LANES * close_cycle(layer) + lane;
      mask[layer] = (index >= 8 * layer) && (index <= 8 * layer + 7);
    end
    return mask;
  endfunction

  logic [2:0] window_offset;
  logic       closes;

  assign window_offset = 3'(7'(cycle) * 7'(LANES));
  assign closes        = 4'(window_offset) + 4'(LANES) >= 4'd8;

  // Take pipeline, aligned with the lane stages
  logic [3:0] close_stage;
  logic       take;

  always_ff @(posedge clk) begin
    if (!reset_n)
      close_stage <= '0;
    else
      close_stage <= {close_stage[2:0], issue & closes};
  end

  assign take = close_stage[3];

  // Layer count
  logic [2:0] layer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      layer      <= '0;
      psum_valid <= 1'b0;
      psum_layer <= '0;
    end
    else begin
      psum_valid <= take;
      if (take) begin
        layer      <= layer + 1'b1;
        psum_layer <= layer;
      end
    end
  end

  // Lane terms
  logic [SUM_BITS-1:0] terms [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam logic [7:0] DIRECT = direct_layers(lane);

    logic [SUM_BITS-1:0] lane_sum;

    assign lane_sum = lane_sums[SUM_BITS*lane +: SUM_BITS];

    if (DIRECT == 8'hFF) begin : g_direct
      assign terms[lane] = lane_sum;
    end
    else begin : g_held
      logic [6:0]          mac_index;
      logic                lane_last;
      logic [3:0]          done_stage;
      logic                hold_clk;
      logic [SUM_BITS-1:0] held_sum;

      // Last MAC of a layer in this lane
      assign mac_index = 7'(cycle) * 7'(LANES) + 7'(lane);
      assign lane_last = (mac_index < 7'd64) && (mac_index[2:0] >= 3'(8 - LANES));

      always_ff @(posedge clk) begin
        if (!reset_n)
          done_stage <= '0;
        else
          done_stage <= {done_stage[2:0], issue & lane_last};
      end

      ulc_clock_gate u_gate (
        .clk_in      (clk),
        .enable      (done_stage[3] | scan_mode),
        .test_enable (scan_en),
        .clk_out     (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        held_sum <= lane_sum;
      end

      assign terms[lane] = DIRECT[layer] ? lane_sum : held_sum;
    end
  end

  // Layer sum
  logic signed [ACC_BITS-1:0] sum_i;
  logic signed [ACC_BITS-1:0] sum_q;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum_i = sum_i + terms[lane][ACC_BITS-1:0];
      sum_q = sum_q + terms[lane][SUM_BITS-1:ACC_BITS];
    end
  end

  logic psum_clk;

  ulc_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (take | scan_mode),
    .test_enable (scan_en),
    .clk_out     (psum_clk)
  );

  always_ff @(posedge psum_clk) begin
    psum_data <= {sum_q, sum_i};
  end

endmodule
