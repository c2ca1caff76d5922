// ============================================================================
// ulc_psum_adder.sv : four-way sum of the row partial sums
// ============================================================================

module ulc_psum_adder
  import ulc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   psum_valid,
  input  logic [2:0]             psum_layer,
  input  logic [4*2*ACC_BITS-1:0] psum_data,
  input  logic                   start_sos,
  output logic                   sum_valid,
  output logic [2:0]             sum_layer,
  output logic                   sum_sos,
  output logic [ACC_BITS-1:0]    sum_i,
  output logic [ACC_BITS-1:0]    sum_q
);

  // One 4:2 compression and one carry-propagate add per component. This is
  // the tight path from the partition flip-flops, so the carry-save form is
  // written out rather than left to a chain of adders.
  function automatic logic [ACC_BITS-1:0] add_four(
    input logic [ACC_BITS-1:0] a,
    input logic [ACC_BITS-1:0] b,
    input logic [ACC_BITS-1:0] c,
    input logic [ACC_BITS-1:0] d
  );
    logic [ACC_BITS-1:0] first_sum;
    logic [ACC_BITS-1:0] first_carry;
    logic [ACC_BITS-1:0] second_sum;
    logic [ACC_BITS-1:0] second_carry;
    first_sum    = a ^ b ^ c;
    first_carry  = ((a & b) | (a & c) | (b & c)) << 1;
    second_sum   = first_sum ^ first_carry ^ d;
    second_carry = ((first_sum & first_carry) | (first_sum & d) | (first_carry & d)) << 1;
    return second_sum + second_carry;
  endfunction

  logic [ACC_BITS-1:0] row_i [4];
  logic [ACC_BITS-1:0] row_q [4];

  for (genvar row = 0; row < 4; row++) begin : g_row
    assign row_i[row] = psum_data[2*ACC_BITS*row +: ACC_BITS];
    assign row_q[row] = psum_data[2*ACC_BITS*row + ACC_BITS +: ACC_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= psum_valid;
  end

  // Layer 0 carries the samp_sos flag of the subcarrier last started; the
  // next start is at least 13 edges later, after its layer 0 has passed.
  always_ff @(posedge clk) begin
    sum_layer <= psum_layer;
    sum_sos   <= start_sos && psum_layer == 3'd0;
    sum_i     <= add_four(row_i[0], row_i[1], row_i[2], row_i[3]);
    sum_q     <= add_four(row_q[0], row_q[1], row_q[2], row_q[3]);
  end

endmodule
