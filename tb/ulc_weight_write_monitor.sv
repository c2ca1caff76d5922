// ============================================================================
// ulc_weight_write_monitor.sv : write-port checks of a lane weight buffer
// ============================================================================

`timescale 1ns/1ps

module ulc_weight_write_monitor
  import ulc_tb_pkg::*;
(
  input logic        rclk,
  input logic        wclk,
  input logic        wen_in,
  input logic [4:0]  waddr_in,
  input logic [45:0] wdata_in,
  input logic [45:0] wmask_in
);

  string         path;
  int            row = -1;
  int            lane = -1;
  longint        edge_count = 0;
  bit            path_unknown = 1'b0;

  // The last rclk edge, for the judgement of its write clock
  realtime       edge_time = -1.0;
  bit            edge_judged = 1'b0;
  bit            edge_due = 1'b0;
  logic          edge_wen = 1'b0;
  logic [4:0]    edge_address = '0;
  weight_write_t edge_item;

  // wclk edges at the last rclk edge, those at a time that has had no rclk
  // edge yet, and those that came away from every rclk edge
  int            clock_edges = 0;
  int            early_edges = 0;
  realtime       early_time = -1.0;
  int            stray_edges = 0;
  realtime       stray_time = -1.0;

  // The instance path names u_rowR and g_lane[K] in the RTL and in the
  // netlists alike, and the row and lane are taken from it.
  initial begin
    path = $sformatf("%m");
    row  = path_number(path, "u_row");
    lane = path_number(path, "g_lane[");
    write_monitors++;
  end

  // ==========================================================================
  // Write clock edges
  // ==========================================================================

  // The gate's output rises a delta or more after rclk at the same time, and
  // this process may run before or after the rclk process of that edge.
  // An edge is therefore matched to its rclk edge by time, and judged at the
  // falling edge of rclk.
  always @(posedge wclk) begin
    if ($realtime == edge_time) begin
      clock_edges++;
    end else begin
      if (early_edges > 0 && early_time != $realtime) begin
        stray_edges += early_edges;
        stray_time   = early_time;
        early_edges  = 0;
      end
      early_edges++;
      early_time = $realtime;
    end
  end

  // ==========================================================================
  // Port values at each rclk edge
  // ==========================================================================

  // Every input is sampled at the rclk edge, before the flip-flops that drive
  // it update, which is what the buffer takes at its wclk edge of that time.
  always @(posedge rclk) begin : check
    weight_write_t item;
    bit            due;
    edge_count++;

    // wclk edges that came earlier in this time step belong to this edge
    clock_edges = 0;
    if (early_edges > 0 && early_time == $realtime)
      clock_edges = early_edges;
    else if (early_edges > 0) begin
      stray_edges += early_edges;
      stray_time   = early_time;
    end
    early_edges = 0;
    edge_time   = $realtime;
    edge_judged = 1'b0;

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
        if (stray_edges > 0)
          monitor_fail("WRITE_CLOCK", $sformatf("row %0d lane %0d: wclk rose at %0.3f ns, away from rclk (%0d %s %0d)",
                       row, lane, stray_time, stray_edges, "such edges before edge", edge_count));
        edge_judged  = 1'b1;
        edge_due     = due;
        edge_wen     = wen_in;
        edge_address = waddr_in;
        edge_item    = item;
        if (due && wen_in !== 1'b1) begin
          monitor_fail("WRITE_MISSING", $sformatf("row %0d lane %0d: wen_in %b at edge %0d, where weight (%0d, %0d) %s %0d",
                       row, lane, wen_in, edge_count, item.layer, item.antenna, "is due at address", item.address));
        end else if (due) begin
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
      stray_edges = 0;
    end
  end

  // ==========================================================================
  // Write clock of the last rclk edge
  // ==========================================================================

  // A gate left open shows at no port, only in power, so every wclk edge
  // must carry a write.
  always @(negedge rclk) begin
    if (edge_judged) begin
      if (clock_edges > 0 && edge_wen !== 1'b1)
        monitor_fail("WRITE_CLOCK", $sformatf("row %0d lane %0d: wclk rose at edge %0d with wen_in %b (address %0d)",
                     row, lane, edge_count, edge_wen, edge_address));
      else if (clock_edges > 1)
        monitor_fail("WRITE_CLOCK", $sformatf("row %0d lane %0d: wclk rose %0d times at edge %0d", row, lane,
                     clock_edges, edge_count));
      if (edge_due && edge_wen === 1'b1 && clock_edges == 0)
        monitor_fail("WRITE_MISSING", $sformatf("row %0d lane %0d: no wclk edge at edge %0d, where weight (%0d, %0d) %s %0d",
                     row, lane, edge_count, edge_item.layer, edge_item.antenna, "is due at address", edge_item.address));
      else if (edge_due && edge_wen === 1'b1)
        writes_checked++;
    end
    edge_judged = 1'b0;
  end

endmodule
