// ============================================================================
// ulc_gain.sv : per-layer gain, rounding, saturation and layer output
// ============================================================================

module ulc_gain
  import ulc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Gain table
  input  logic [8*GAIN_BITS-1:0]  gain,
  input  logic [8*SHIFT_BITS-1:0] shift,
  input  logic                full_range,

  // Layer of the partial sums now entering the four-way adder
  input  logic [2:0]          psum_layer,

  // Four-way sum
  input  logic                sum_valid,
  input  logic [2:0]          sum_layer,
  input  logic                sum_sos,
  input  logic [ACC_BITS-1:0] sum_i,
  input  logic [ACC_BITS-1:0] sum_q,

  // Layer output
  output logic                lay_valid,
  output logic                lay_sos,
  output logic [2:0]          lay_layer,
  output logic [2*OUT_BITS-1:0] lay_data
);

  localparam int          WIDTH     = 58;
  localparam logic [SHIFT_BITS-1:0] SHIFT_MAX = SHIFT_BITS'(57);

  // Ends of the two's-complement range
  localparam logic [OUT_BITS-1:0] OUT_LOWEST  = {1'b1, {(OUT_BITS-1){1'b0}}};
  localparam logic [OUT_BITS-1:0] OUT_HIGHEST = {1'b0, {(OUT_BITS-1){1'b1}}};

  logic [SHIFT_BITS-1:0] shift_selected;
  logic [SHIFT_BITS-1:0] shift_limited;
  logic [WIDTH-1:0] round_constant;
  logic [GAIN_BITS-1:0]  gain_i_q;
  logic [GAIN_BITS-1:0]  gain_q_q;
  logic [SHIFT_BITS-1:0] shift_q;
  logic [WIDTH-1:0] round_q;

  logic             valid_multiply;
  logic [2:0]       layer_multiply;
  logic             sos_multiply;
  logic [SHIFT_BITS-1:0] shift_multiply;
  logic             valid_add;
  logic [2:0]       layer_add;
  logic             sos_add;
  logic [SHIFT_BITS-1:0] shift_add;

  logic [WIDTH-1:0] total_i;
  logic [WIDTH-1:0] total_q;
  logic [OUT_BITS-1:0]   out_i;
  logic [OUT_BITS-1:0]   out_q;
  logic             keep;

  // ==========================================================================
  // Gain select, taken with the four-way sum (edge 8)
  // ==========================================================================

  // Every product is below 2^55 in size, so shifts above 57 act as 57 and give 0.
  assign shift_selected = shift[SHIFT_BITS*psum_layer +: SHIFT_BITS];
  assign shift_limited  = shift_selected > SHIFT_MAX ? SHIFT_MAX : shift_selected;
  assign round_constant = shift_limited == '0 ? '0 : WIDTH'(1) << (shift_limited - 1'b1);

  // One gain copy per multiplier, since each bit drives 40 partial products
  always_ff @(posedge clk) begin
    gain_i_q <= gain[GAIN_BITS*psum_layer +: GAIN_BITS];
    gain_q_q <= gain[GAIN_BITS*psum_layer +: GAIN_BITS];
    shift_q  <= shift_limited;
    round_q  <= round_constant;
  end

  // ==========================================================================
  // Product plus rounding constant (edges 9 and 10)
  // ==========================================================================

  ulc_gain_multiplier u_multiply_i (
    .clk    (clk),
    .value  (sum_i),
    .gain   (gain_i_q),
    .round  (round_q),
    .total  (total_i)
  );

  ulc_gain_multiplier u_multiply_q (
    .clk    (clk),
    .value  (sum_q),
    .gain   (gain_q_q),
    .round  (round_q),
    .total  (total_q)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_multiply <= 1'b0;
      valid_add      <= 1'b0;
    end else begin
      valid_multiply <= sum_valid;
      valid_add      <= valid_multiply;
    end
  end

  always_ff @(posedge clk) begin
    layer_multiply <= sum_layer;
    sos_multiply   <= sum_sos;
    shift_multiply <= shift_q;
    layer_add      <= layer_multiply;
    sos_add        <= sos_multiply;
    shift_add      <= shift_multiply;
  end

  // ==========================================================================
  // Shift, saturate and layer register (edge 11)
  // ==========================================================================

  // Saturation.  With FULL_RANGE at 0 the range is symmetric, [-32767,
  // 32767], since -32768 has no 16-bit negation; with FULL_RANGE at 1 it is
  // the whole two's-complement range.
  function automatic logic [OUT_BITS-1:0] shift_saturate(
    input logic [WIDTH-1:0]      total,
    input logic [SHIFT_BITS-1:0] amount,
    input logic                  full
  );
    logic [WIDTH-1:0]    shifted;
    logic                fits;
    logic [OUT_BITS-1:0] saturated;
    shifted   = WIDTH'($signed(total) >>> amount);
    fits      = &shifted[WIDTH-1:OUT_BITS-1] | ~|shifted[WIDTH-1:OUT_BITS-1];
    saturated = fits ? shifted[OUT_BITS-1:0] : shifted[WIDTH-1] ? OUT_LOWEST : OUT_HIGHEST;
    if (!full && saturated == OUT_LOWEST)
      saturated = OUT_LOWEST + 1'b1;
    return saturated;
  endfunction

  assign out_i = shift_saturate(total_i, shift_add, full_range);
  assign out_q = shift_saturate(total_q, shift_add, full_range);

  // Outputs read 0 whenever lay_valid is low
  assign keep = valid_add & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lay_valid <= 1'b0;
    else
      lay_valid <= valid_add;
  end

  always_ff @(posedge clk) begin
    lay_sos   <= keep & sos_add;
    lay_layer <= keep ? layer_add : 3'd0;
    lay_data  <= keep ? {out_q, out_i} : '0;
  end

  // FULL_RANGE acts at the layer register's edge: a component leaves as
  // -32768 only if FULL_RANGE was 1 at the edge that registered it.
  assert property (@(posedge clk) keep && !full_range |=> lay_data[OUT_BITS-1:0] != OUT_LOWEST
                                                        && lay_data[2*OUT_BITS-1:OUT_BITS] != OUT_LOWEST)
    else $error("a layer sample left as -32768 while FULL_RANGE was 0");

endmodule
