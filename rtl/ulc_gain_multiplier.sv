// ============================================================================
// ulc_gain_multiplier.sv : 40x16 gain product plus rounding constant
// ============================================================================

module ulc_gain_multiplier
  import ulc_pkg::*;
(
  input  logic                clk,
  input  logic [ACC_BITS-1:0] value,
  input  logic [GAIN_BITS-1:0] gain,
  input  logic [57:0]         round,
  output logic [57:0]         total
);

  localparam int WIDTH = 58;

  // Sum of the inverted sign weights of the partial-product rows
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = -(((WIDTH'(1) << GAIN_BITS) - WIDTH'(1)) << (ACC_BITS - 1));

  typedef logic [WIDTH-1:0] word_t;

  function automatic logic [2*WIDTH-1:0] compress(input word_t a, input word_t b, input word_t c);
    word_t sum;
    word_t carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  word_t partial [GAIN_BITS];
  word_t level1 [12];
  word_t level2 [8];
  word_t level3 [6];
  word_t level4 [4];
  word_t level5 [3];
  word_t row_q [3];
  word_t final_sum;
  word_t final_carry;

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Signed value times unsigned gain. The top bit of each row is inverted and
  // a constant row restores the sign (Baugh-Wooley), so no row is extended.
  // The constant only simplifies the compressors it enters.
  always_comb begin
    for (int k = 0; k < GAIN_BITS; k++) begin
      partial[k] = '0;
      partial[k][k +: ACC_BITS] = {~(gain[k] & value[ACC_BITS-1]),
                                   {(ACC_BITS-1){gain[k]}} & value[ACC_BITS-2:0]};
    end
  end

  // ==========================================================================
  // Carry-save tree, 18 rows to 3 (edge 9)
  // ==========================================================================

  always_comb begin
    for (int g = 0; g < 5; g++)
      {level1[2*g+1], level1[2*g]} = compress(partial[3*g], partial[3*g+1], partial[3*g+2]);
    {level1[11], level1[10]} = compress(partial[15], SIGN_CONSTANT, round);

    for (int g = 0; g < 4; g++)
      {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);

    for (int g = 0; g < 2; g++)
      {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int g = 0; g < 2; g++)
      {level4[2*g+1], level4[2*g]} = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++)
      row_q[k] <= level5[k];
  end

  // ==========================================================================
  // Last compression and carry-propagate add (edge 10)
  // ==========================================================================

  // The last 3:2 level sits here, where the adder leaves room, rather than
  // at the end of the partial-product tree.
  assign {final_carry, final_sum} = compress(row_q[0], row_q[1], row_q[2]);

  always_ff @(posedge clk) begin
    total <= final_sum + final_carry;
  end

endmodule
