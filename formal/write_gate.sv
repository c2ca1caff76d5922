// ============================================================================
// write_gate.sv : lane weight buffer against its mutant, any scan controls
// ============================================================================

module write_gate
  import ulc_pkg::*;
(
  input logic                     global_clock,
  input logic                     scan_en_in,
  input logic                     scan_mode_in,
  input logic [WBUF_ADDR-1:0]     read_address_in,
  input logic                     write_enable_in,
  input logic [WBUF_ADDR-1:0]     write_address_in,
  input logic [2*FACTOR_BITS-1:0] write_data_in
);

  localparam int WEIGHT_BITS = 2 * FACTOR_BITS;

  // ==========================================================================
  // Clock and stimulus
  // ==========================================================================

  // The script makes this flip-flop toggle at every solver step, whatever
  // global_clock does.
  logic clk = 1'b0;

  always_ff @(posedge global_clock)
    clk <= !clk;

  // Every input comes from a flip-flop on clk, as in the partition, and is
  // otherwise free, scan_en and scan_mode included.
  logic                   scan_en;
  logic                   scan_mode;
  logic [WBUF_ADDR-1:0]   read_address;
  logic                   write_enable;
  logic [WBUF_ADDR-1:0]   write_address;
  logic [WEIGHT_BITS-1:0] write_data;

  always_ff @(posedge clk) begin
    scan_en       <= scan_en_in;
    scan_mode     <= scan_mode_in;
    read_address  <= read_address_in;
    write_enable  <= write_enable_in;
    write_address <= write_address_in;
    write_data    <= write_data_in;
  end

  // ==========================================================================
  // Design and mutant
  // ==========================================================================

  logic [WEIGHT_BITS-1:0] read_design;
  logic [WEIGHT_BITS-1:0] read_mutant;

  ulc_weight_ram u_design (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .read_address  (read_address),
    .read_data     (read_design),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  ulc_weight_ram_mutant u_mutant (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .read_address  (read_address),
    .read_data     (read_mutant),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb
    assert (read_design == read_mutant);

  // Both copies start from the same state, whatever it is.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started) begin
      assume (u_design.u_regfile.rdata_out == u_mutant.u_regfile.rdata_out);
      assume (u_design.u_write_gate.u_icg.enable_latched == u_mutant.u_write_gate.u_icg.enable_latched);
      for (int address = 0; address < WBUF_DEPTH; address++)
        assume (u_design.u_regfile.memory[address] == u_mutant.u_regfile.memory[address]);
    end
  end

  // The bad case is judged on the outputs alone.
`ifndef OUTPUTS_ONLY
  // Stepping stones for the induction: both buffers hold the same words.
  always_comb begin
    assert (u_design.u_regfile.rdata_out == u_mutant.u_regfile.rdata_out);
    for (int address = 0; address < WBUF_DEPTH; address++)
      assert (u_design.u_regfile.memory[address] == u_mutant.u_regfile.memory[address]);
  end
`endif

endmodule
