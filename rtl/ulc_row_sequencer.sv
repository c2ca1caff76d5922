// ============================================================================
// ulc_row_sequencer.sv : subcarrier cycle counter and weight read address
// ============================================================================

module ulc_row_sequencer
  import ulc_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  seq_start,
  input  logic                  seq_half,
  output logic                  start,
  output logic                  issue,
  output logic [CYCLE_BITS-1:0] cycle,
  output logic [WBUF_ADDR-1:0]  read_address
);

  localparam logic [CYCLE_BITS-1:0] LAST_CYCLE = CYCLE_BITS'(CYCLES - 1);

  logic                  seq_start_reg;
  logic                  seq_half_reg;
  logic                  running;
  logic [CYCLE_BITS-1:0] count;
  logic                  run_half;
  logic                  continues;

  // Port registers
  always_ff @(posedge clk) begin
    if (!reset_n)
      seq_start_reg <= 1'b0;
    else
      seq_start_reg <= seq_start;
  end

  always_ff @(posedge clk) begin
    seq_half_reg <= seq_half;
  end

  // Cycle counter
  assign issue     = seq_start_reg | running;
  assign continues = issue & (count != LAST_CYCLE);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      count   <= '0;
    end
    else if (issue) begin
      running <= continues;
      count   <= continues ? count + 1'b1 : '0;
    end
  end

  // The half is taken while no subcarrier continues, so a start that follows
  // the previous one directly gets its own half.
  always_ff @(posedge clk) begin
    if (!continues)
      run_half <= seq_half_reg;
  end

  // Read address, one cycle ahead of the operands
  always_comb begin
    if (continues)
      read_address = {run_half, count + 1'b1};
    else
      read_address = {seq_half_reg, {CYCLE_BITS{1'b0}}};
  end

  assign start = seq_start_reg;
  assign cycle = count;

endmodule
