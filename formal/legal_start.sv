// ============================================================================
// legal_start.sv : reset sequence that the proofs assume
// ============================================================================

// Every reset, the first included, lasts RESET_CYCLES edges or more.  armed
// rises at the first reset edge, from which the harnesses compare, and
// low_count counts the edges of the reset in progress.
module legal_start #(
  parameter int RESET_CYCLES = 8
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       reset_in_n,
  output logic       armed,
  output logic [3:0] low_count
);

  logic [3:0] count = '0;
  logic       seen  = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      seen <= 1'b1;
    count <= reset_n ? '0 : (count == 4'hF ? count : count + 4'd1);
  end

  always_comb begin
    if (!seen || (!reset_n && count < 4'(RESET_CYCLES)))
      assume (!reset_in_n);
  end

  assign armed     = seen;
  assign low_count = count;

endmodule
