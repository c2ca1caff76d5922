// ============================================================================
// ulc_mac_lane.sv : complex multiply-accumulate lane
// ============================================================================

module ulc_mac_lane
  import ulc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       scan_mode,
  input  logic                       issue,
  input  logic [CYCLE_BITS-1:0]      cycle,
  input  logic [2*FACTOR_BITS-1:0]   weight_data,
  input  logic [8*2*SAMPLE_BITS-1:0] samples,
  output logic [2*ACC_BITS-1:0]      lane_sum
);

  localparam int ANTENNA_BITS = 2 * SAMPLE_BITS;
  localparam int PART_BITS    = 8 + FACTOR_BITS;

  // Schedule of this lane
  logic [6:0] mac_index;
  logic [2:0] antenna;
  logic       mac_valid;
  logic       mac_first;

  assign mac_index = 7'(cycle) * 7'(LANES) + 7'(LANE);
  assign antenna   = mac_index[2:0];
  assign mac_valid = mac_index < 7'd64;
  assign mac_first = antenna < 3'(LANES);

  // Stage valids
  logic issue_valid;
  logic operand_valid;
  logic part_valid;
  logic product_valid;

  assign issue_valid = issue & mac_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      part_valid    <= 1'b0;
      product_valid <= 1'b0;
    end
    else begin
      operand_valid <= issue_valid;
      part_valid    <= operand_valid;
      product_valid <= part_valid;
    end
  end

  // Lane clock
  logic lane_clk;

  ulc_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (issue_valid | operand_valid | part_valid | product_valid | scan_mode),
    .test_enable (scan_en),
    .clk_out     (lane_clk)
  );

  // Operand registers
  logic [ANTENNA_BITS-1:0]   operand_sample;
  logic [2*FACTOR_BITS-1:0]  operand_weight;
  logic                      operand_first;

  always_ff @(posedge lane_clk) begin
    operand_sample <= samples[ANTENNA_BITS*antenna +: ANTENNA_BITS];
    operand_weight <= weight_data;
    operand_first  <= mac_first;
  end

  // Partial products
  // The sample is split into its signed upper and unsigned lower byte, so
  // each stage holds about half of the multiplier depth.
  logic signed [7:0]             sample_i_high;
  logic signed [8:0]             sample_i_low;
  logic signed [7:0]             sample_q_high;
  logic signed [8:0]             sample_q_low;
  logic signed [FACTOR_BITS-1:0] weight_i;
  logic signed [FACTOR_BITS-1:0] weight_q;

  assign sample_i_high = operand_sample[SAMPLE_BITS-1:8];
  assign sample_i_low  = {1'b0, operand_sample[7:0]};
  assign sample_q_high = operand_sample[ANTENNA_BITS-1:SAMPLE_BITS+8];
  assign sample_q_low  = {1'b0, operand_sample[SAMPLE_BITS+7:SAMPLE_BITS]};
  assign weight_i      = operand_weight[FACTOR_BITS-1:0];
  assign weight_q      = operand_weight[2*FACTOR_BITS-1:FACTOR_BITS];

  logic signed [PART_BITS-1:0] part_ii_high;
  logic signed [PART_BITS-1:0] part_ii_low;
  logic signed [PART_BITS-1:0] part_qq_high;
  logic signed [PART_BITS-1:0] part_qq_low;
  logic signed [PART_BITS-1:0] part_iq_high;
  logic signed [PART_BITS-1:0] part_iq_low;
  logic signed [PART_BITS-1:0] part_qi_high;
  logic signed [PART_BITS-1:0] part_qi_low;
  logic                        part_first;

  always_ff @(posedge lane_clk) begin
    part_ii_high <= sample_i_high * weight_i;
    part_ii_low  <= sample_i_low * weight_i;
    part_qq_high <= sample_q_high * weight_q;
    part_qq_low  <= sample_q_low * weight_q;
    part_iq_high <= sample_i_high * weight_q;
    part_iq_low  <= sample_i_low * weight_q;
    part_qi_high <= sample_q_high * weight_i;
    part_qi_low  <= sample_q_low * weight_i;
    part_first   <= operand_first;
  end

  // Complex product
  logic signed [PRODUCT_BITS-1:0] product_i;
  logic signed [PRODUCT_BITS-1:0] product_q;
  logic                           product_first;

  always_ff @(posedge lane_clk) begin
    product_i     <= (PRODUCT_BITS'(part_ii_high) <<< 8) + PRODUCT_BITS'(part_ii_low)
                   - (PRODUCT_BITS'(part_qq_high) <<< 8) - PRODUCT_BITS'(part_qq_low);
    product_q     <= (PRODUCT_BITS'(part_iq_high) <<< 8) + PRODUCT_BITS'(part_iq_low)
                   + (PRODUCT_BITS'(part_qi_high) <<< 8) + PRODUCT_BITS'(part_qi_low);
    product_first <= part_first;
  end

  // Accumulator loop
  logic signed [ACC_BITS-1:0] acc_i;
  logic signed [ACC_BITS-1:0] acc_q;

  always_ff @(posedge lane_clk) begin
    acc_i <= product_first ? ACC_BITS'(product_i) : acc_i + ACC_BITS'(product_i);
    acc_q <= product_first ? ACC_BITS'(product_q) : acc_q + ACC_BITS'(product_q);
  end

  assign lane_sum = {acc_q, acc_i};

endmodule
