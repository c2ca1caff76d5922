// ============================================================================
// ulc_psum_monitor.sv : psum register hold at a partition's pins
// ============================================================================

`timescale 1ns/1ps

module ulc_psum_monitor
  import ulc_tb_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        psum_valid,
  input logic [2:0]  psum_layer,
  input logic [79:0] psum_data
);

  string       path;
  int          row = -1;
  longint      edge_count = 0;
  int unsigned reset_age = 0;
  logic [2:0]  reset_low = '0;
  logic [2:0]  layer_before = '0;
  logic [79:0] data_before = '0;

  initial begin
    path = $sformatf("%m");
    row  = path_number(path, "u_row");
    $display("NOTE  psum monitor in place at %s", path);
  end

  // The collector loads psum_layer and psum_data only at the edge that sets
  // psum_valid, through a clock gate that the take opens. A change at any
  // other edge shows a gate left open or a wrong enable, which no layer
  // output shows, since the top passes psum_data on only with psum_valid.
  // The partition registers rst_n once, and at the first edge of the
  // collector's reset a take already in the pipeline still loads the
  // register while psum_valid clears, so that edge is left out. Checks start
  // once the first reset has reached the collector.
  always @(posedge clk) begin
    edge_count++;
    if (reset_age >= 3 && !(reset_low[1] && !reset_low[2]) && psum_valid !== 1'b1) begin
      if (psum_data !== data_before)
        monitor_fail("PSUM_HOLD", $sformatf("row %0d: psum_data changed at edge %0d with psum_valid %b", row,
                     edge_count - 1, psum_valid));
      if (psum_layer !== layer_before)
        monitor_fail("PSUM_HOLD", $sformatf("row %0d: psum_layer changed at edge %0d with psum_valid %b", row,
                     edge_count - 1, psum_valid));
    end
    reset_low = {reset_low[1:0], rst_n !== 1'b1};
    if (reset_age > 0 || rst_n !== 1'b1)
      reset_age++;
    layer_before = psum_layer;
    data_before  = psum_data;
  end

endmodule
