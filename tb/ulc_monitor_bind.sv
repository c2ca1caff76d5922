// ============================================================================
// ulc_monitor_bind.sv : interface monitors on every partition and buffer
// ============================================================================

// Factor broadcast at the pins of each partition
bind ulc_row ulc_fbc_monitor u_fbc_monitor (
  .clk       (clk),
  .rst_n     (rst_n),
  .row_id    (row_id),
  .seq_start (seq_start),
  .seq_half  (seq_half),
  .fbc_valid (fbc_valid),
  .fbc_index (fbc_index),
  .fbc_half  (fbc_half),
  .fbc_data  (fbc_data)
);

// Write port of each lane's weight buffer, counted on the free-running rclk
bind fakeregfile_32x46 ulc_weight_write_monitor u_write_monitor (
  .rclk     (rclk),
  .wclk     (wclk),
  .wen_in   (wen_in),
  .waddr_in (waddr_in),
  .wdata_in (wdata_in),
  .wmask_in (wmask_in)
);

// Partial sums at the pins of each partition, held between takes
bind ulc_row ulc_psum_monitor u_psum_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .psum_valid (psum_valid),
  .psum_layer (psum_layer),
  .psum_data  (psum_data)
);
