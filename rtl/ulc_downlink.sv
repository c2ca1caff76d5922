// ============================================================================
// ulc_downlink.sv : two downlink bus pipeline stages
// ============================================================================

module ulc_downlink (
  input  logic         dl_clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data
);

  logic         first_valid;
  logic [127:0] first_data;
  logic         second_valid;

  // Valid flip-flops, never gated
  always_ff @(posedge dl_clk) begin
    if (!rst_n) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= in_valid;
      second_valid <= first_valid;
    end
  end

  // Data stages, each loaded by the valid in front of it
  always_ff @(posedge dl_clk) begin
    if (in_valid)
      first_data <= in_data;
    if (first_valid)
      out_data <= first_data;
  end

  assign out_valid = second_valid & rst_n;

endmodule
