// ============================================================================
// ulc_weight_write_monitor.sv : write-port checks of a lane weight buffer
// ============================================================================

`timescale 1ns/1ps

module ulc_weight_write_monitor
  import ulc_tb_pkg::*;
(
  input logic        wclk,
  input logic        wen_in,
  input logic [4:0]  waddr_in,
  input logic [45:0] wdata_in,
  input logic [45:0] wmask_in
);

  string  path;
  int     row = -1;
  int     lane = -1;
  longint edge_count = 0;
  bit     path_unknown = 1'b0;

  // The instance path names u_rowR and g_lane[K] in the RTL and in the
  // netlists alike, and the row and lane are taken from it.
  initial begin
    path = $sformatf("%m");
    row  = path_number(path, "u_row");
    lane = path_number(path, "g_lane[");
    write_monitors++;
  end

  always @(posedge wclk) begin : check
    weight_write_t item;
    bit            due;
    edge_count++;

    if (row < 0 || row > 3 || lane < 0 || lane > 4) begin
      if (!path_unknown)
        monitor_fail("WRITE_MONITOR", $sformatf("cannot tell the row and lane of %s", path));
      path_unknown = 1'b1;
    end else begin
      while (write_next_edge(row, lane) < edge_count) begin
        item = write_pop(row, lane);
        monitor_fail("WRITE_MISSING", $sformatf("row %0d lane %0d: weight (%0d, %0d) was due at address %0d at edge %0d",
                     row, lane, item.layer, item.antenna, item.address, item.due_edge));
      end
      due = write_next_edge(row, lane) == edge_count;
      if (due)
        item = write_pop(row, lane);

      if (edge_count >= write_judge_edge[row]) begin
        if (due && wen_in !== 1'b1) begin
          monitor_fail("WRITE_MISSING", $sformatf("row %0d lane %0d: wen_in %b at edge %0d, where weight (%0d, %0d) %s %0d",
                       row, lane, wen_in, edge_count, item.layer, item.antenna, "is due at address", item.address));
        end else if (due) begin
          writes_checked++;
          if (waddr_in !== item.address)
            monitor_fail("WRITE_ADDRESS", $sformatf("row %0d lane %0d: weight (%0d, %0d) written to address %0d at edge %0d, %s %0d",
                         row, lane, item.layer, item.antenna, waddr_in, edge_count, "expected", item.address));
          if (item.data_known && wdata_in[23:0] !== item.data)
            monitor_fail("WRITE_DATA", $sformatf("row %0d lane %0d: weight (%0d, %0d) written as %h at edge %0d, expected %h",
                         row, lane, item.layer, item.antenna, wdata_in[23:0], edge_count, item.data));
          if (wdata_in[45:24] !== 22'h0 || wmask_in !== {46{1'b1}})
            monitor_fail("WRITE_DATA", $sformatf("row %0d lane %0d: upper data %h and mask %h at edge %0d, %s", row, lane,
                         wdata_in[45:24], wmask_in, edge_count, "expected 0 and all ones"));
        end else if (wen_in !== 1'b0) begin
          monitor_fail("WRITE_UNEXPECTED", $sformatf("row %0d lane %0d: wen_in %b at edge %0d to address %0d with no weight due",
                       row, lane, wen_in, edge_count, waddr_in));
        end
      end
    end
  end

endmodule
