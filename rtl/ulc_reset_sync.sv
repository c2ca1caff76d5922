// ============================================================================
// ulc_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module ulc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= 1'b1;
      second <= first;
    end
  end

  // Scan mode holds the reset released
  assign rst_out_n = second | scan_mode;

endmodule
