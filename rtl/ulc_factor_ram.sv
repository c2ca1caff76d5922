// ============================================================================
// ulc_factor_ram.sv : one factor bank, 256 words of 192 bits
// ============================================================================

module ulc_factor_ram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [191:0] wdata,
  output logic [191:0] rdata
);

  fakeram_256x128 u_wide (
    .rd_out  (rdata[127:0]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[127:0]),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram_256x64 u_narrow (
    .rd_out  (rdata[191:128]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[191:128]),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
