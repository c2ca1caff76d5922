// ============================================================================
// constraints_bad.sv : design of the bad case of the constraints check
// ============================================================================
// Two registers with an inverter between them, so that synthesis times a
// path, and a constraint file written for the combiner names objects that
// are not here.

module constraints_bad (
  input  logic clk,
  input  logic a,
  output logic y
);

  logic q;

  always_ff @(posedge clk) begin
    q <= a;
    y <= !q;
  end

endmodule
