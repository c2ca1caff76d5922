// ============================================================================
// ulc.sv : uplink MU-MIMO combiner top
// ============================================================================

module ulc
  import ulc_pkg::*;
(
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  // Feeds its own reset synchronizer and, as data, a plain one in clk
  /* verilator lint_off SYNCASYNCNET */
  input  logic         reg_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         dl_clk,
  input  logic         dl_rst_n,

  // Samples
  input  logic         samp_valid,
  output logic         samp_ready,
  input  logic         samp_sos,
  input  logic [127:0] samp_data,

  // Factor writes
  input  logic         fac_valid,
  output logic         fac_ready,
  input  logic [9:0]   fac_addr,
  input  logic [191:0] fac_data,

  // Layer output
  output logic         lay_valid,
  output logic         lay_sos,
  output logic [2:0]   lay_layer,
  output logic [31:0]  lay_data,

  // Register port
  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Downlink bus
  input  logic         dl_in_valid,
  input  logic [127:0] dl_in_data,
  output logic         dl_out_valid,
  output logic [127:0] dl_out_data,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int PSUM_BITS = 2 * ACC_BITS;

  // Resets
  logic                    core_rst_n;
  logic                    core_port_rst_n;
  logic                    register_rst_n;
  logic                    downlink_rst_n;
  logic                    core_rst_register_n;
  logic                    register_rst_core_n;
  logic                    register_handshake_rst_n;
  logic                    core_handshake_rst_n;

  // Register file
  logic                    access;
  logic                    access_write;
  logic [7:0]              access_addr;
  logic [31:0]             access_wdata;
  logic [31:0]             access_rdata;
  logic                    enable;
  logic                    enable_next;
  logic                    ctrl_slot;
  logic [7:0]              nprb;
  logic [8*GAIN_BITS-1:0]  gain;
  logic [8*SHIFT_BITS-1:0] shift;
  logic                    full_range;

  // Sample input and sequencer
  logic [3:0]              smp_we;
  logic                    smp_hi;
  logic [127:0]            smp_data;
  logic                    start;
  logic                    sos_frame;
  logic                    sos_early;
  logic                    sos_expected;
  logic                    sos_missing;
  logic                    framed;
  logic                    start_sos;
  logic                    symbol_first;
  logic                    group_first;
  logic                    weights_ready;
  logic                    seq_start;
  logic                    seq_half;
  logic                    active_slot;
  logic                    prefetch_slot;

  // Expansion and broadcast
  logic                    exp_start;
  logic [6:0]              exp_entry;
  logic                    exp_slot;
  logic                    exp_half;
  logic                    fbc_valid;
  logic [3:0]              fbc_index;
  logic                    fbc_half;
  logic [191:0]            fbc_data;

  // Partial sums
  logic [3:0]              psum_valid;
  logic [2:0]              psum_layer [4];
  logic [4*PSUM_BITS-1:0]  psum_data;
  logic [3:0]              row_scan_out [4];
  logic                    sum_valid;
  logic [2:0]              sum_layer;
  logic                    sum_sos;
  logic [ACC_BITS-1:0]     sum_i;
  logic [ACC_BITS-1:0]     sum_q;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  ulc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  // A second copy gates samp_ready and fac_ready, so the port paths do not
  // wait for the buffer tree of the core reset.
  ulc_reset_sync u_core_port_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_port_rst_n)
  );

  ulc_reset_sync u_register_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (register_rst_n)
  );

  ulc_reset_sync u_downlink_reset (
    .clk       (dl_clk),
    .rst_in_n  (dl_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (downlink_rst_n)
  );

  // The core reset reaches the register clock side at once, so reg_ack
  // falls with rst_n.
  ulc_reset_sync u_core_reset_register (
    .clk       (reg_clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_register_n)
  );

  // The register reset reaches the core side through a plain synchronizer, so
  // a register write there is either whole or not started.
  ulc_sync u_register_reset_core (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reg_rst_n),
    .q     (register_rst_core_n)
  );

  assign register_handshake_rst_n = register_rst_n & core_rst_register_n;
  assign core_handshake_rst_n     = core_rst_n & register_rst_core_n;

  // ==========================================================================
  // Register port and register file
  // ==========================================================================

  ulc_reg_port u_reg_port (
    .reg_clk              (reg_clk),
    .port_rst_n           (register_rst_n),
    .handshake_rst_n      (register_handshake_rst_n),
    .reg_req              (reg_req),
    .reg_wr               (reg_wr),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .clk                  (clk),
    .core_handshake_rst_n (core_handshake_rst_n),
    .access               (access),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .access_rdata         (access_rdata)
  );

  ulc_reg_file u_reg_file (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .access        (access),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .active_slot   (active_slot),
    .framed        (framed),
    .prefetch_slot (prefetch_slot),
    .sos_early     (sos_early),
    .sos_missing   (sos_missing),
    .enable        (enable),
    .enable_next   (enable_next),
    .slot          (ctrl_slot),
    .nprb          (nprb),
    .gain          (gain),
    .shift         (shift),
    .full_range    (full_range)
  );

  // ==========================================================================
  // Sample input and schedule
  // ==========================================================================

  ulc_sample_input u_sample_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .samp_valid    (samp_valid),
    .samp_ready    (samp_ready),
    .samp_sos      (samp_sos),
    .samp_data     (samp_data),
    .enable        (enable),
    .enable_next   (enable_next),
    .symbol_first  (symbol_first),
    .group_first   (group_first),
    .weights_ready (weights_ready),
    .smp_we        (smp_we),
    .smp_hi        (smp_hi),
    .smp_data      (smp_data),
    .start         (start),
    .sos_frame     (sos_frame),
    .sos_early     (sos_early),
    .sos_expected  (sos_expected),
    .sos_missing   (sos_missing),
    .framed        (framed),
    .start_sos     (start_sos)
  );

  ulc_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start         (start),
    .sos_frame     (sos_frame),
    .sos_early     (sos_early),
    .sos_expected  (sos_expected),
    .ctrl_slot     (ctrl_slot),
    .nprb          (nprb),
    .symbol_first  (symbol_first),
    .group_first   (group_first),
    .seq_start     (seq_start),
    .seq_half      (seq_half),
    .exp_start     (exp_start),
    .exp_entry     (exp_entry),
    .exp_slot      (exp_slot),
    .exp_half      (exp_half),
    .active_slot   (active_slot),
    .prefetch_slot (prefetch_slot)
  );

  // ==========================================================================
  // Factor store
  // ==========================================================================

  ulc_factor_store u_factor_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .fac_valid     (fac_valid),
    .fac_ready     (fac_ready),
    .fac_addr      (fac_addr),
    .fac_data      (fac_data),
    .exp_start     (exp_start),
    .exp_entry     (exp_entry),
    .exp_slot      (exp_slot),
    .exp_half      (exp_half),
    .weights_ready (weights_ready),
    .fbc_valid     (fbc_valid),
    .fbc_index     (fbc_index),
    .fbc_half      (fbc_half),
    .fbc_data      (fbc_data)
  );

  // ==========================================================================
  // Row partitions
  // ==========================================================================

  ulc_row u_row0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .row_id     (2'd0),
    .smp_we     (smp_we[0]),
    .smp_hi     (smp_hi),
    .smp_data   (smp_data),
    .seq_start  (seq_start),
    .seq_half   (seq_half),
    .fbc_valid  (fbc_valid),
    .fbc_index  (fbc_index),
    .fbc_half   (fbc_half),
    .fbc_data   (fbc_data),
    .psum_valid (psum_valid[0]),
    .psum_layer (psum_layer[0]),
    .psum_data  (psum_data[0*PSUM_BITS +: PSUM_BITS]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (row_scan_out[0])
  );

  ulc_row u_row1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .row_id     (2'd1),
    .smp_we     (smp_we[1]),
    .smp_hi     (smp_hi),
    .smp_data   (smp_data),
    .seq_start  (seq_start),
    .seq_half   (seq_half),
    .fbc_valid  (fbc_valid),
    .fbc_index  (fbc_index),
    .fbc_half   (fbc_half),
    .fbc_data   (fbc_data),
    .psum_valid (psum_valid[1]),
    .psum_layer (psum_layer[1]),
    .psum_data  (psum_data[1*PSUM_BITS +: PSUM_BITS]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (row_scan_out[1])
  );

  ulc_row u_row2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .row_id     (2'd2),
    .smp_we     (smp_we[2]),
    .smp_hi     (smp_hi),
    .smp_data   (smp_data),
    .seq_start  (seq_start),
    .seq_half   (seq_half),
    .fbc_valid  (fbc_valid),
    .fbc_index  (fbc_index),
    .fbc_half   (fbc_half),
    .fbc_data   (fbc_data),
    .psum_valid (psum_valid[2]),
    .psum_layer (psum_layer[2]),
    .psum_data  (psum_data[2*PSUM_BITS +: PSUM_BITS]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (row_scan_out[2])
  );

  ulc_row u_row3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .row_id     (2'd3),
    .smp_we     (smp_we[3]),
    .smp_hi     (smp_hi),
    .smp_data   (smp_data),
    .seq_start  (seq_start),
    .seq_half   (seq_half),
    .fbc_valid  (fbc_valid),
    .fbc_index  (fbc_index),
    .fbc_half   (fbc_half),
    .fbc_data   (fbc_data),
    .psum_valid (psum_valid[3]),
    .psum_layer (psum_layer[3]),
    .psum_data  (psum_data[3*PSUM_BITS +: PSUM_BITS]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (row_scan_out[3])
  );

  // ==========================================================================
  // Four-way sum and gain
  // ==========================================================================

  // The rows run in lockstep, so row 0 gives valid and layer for all four.
  ulc_psum_adder u_psum_adder (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .psum_valid (psum_valid[0]),
    .psum_layer (psum_layer[0]),
    .psum_data  (psum_data),
    .start_sos  (start_sos),
    .sum_valid  (sum_valid),
    .sum_layer  (sum_layer),
    .sum_sos    (sum_sos),
    .sum_i      (sum_i),
    .sum_q      (sum_q)
  );

  ulc_gain u_gain (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .gain       (gain),
    .shift      (shift),
    .full_range (full_range),
    .psum_layer (psum_layer[0]),
    .sum_valid  (sum_valid),
    .sum_layer  (sum_layer),
    .sum_sos    (sum_sos),
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .lay_valid  (lay_valid),
    .lay_sos    (lay_sos),
    .lay_layer  (lay_layer),
    .lay_data   (lay_data)
  );

  // ==========================================================================
  // Downlink stages
  // ==========================================================================

  ulc_downlink u_downlink (
    .dl_clk    (dl_clk),
    .rst_n     (downlink_rst_n),
    .in_valid  (dl_in_valid),
    .in_data   (dl_in_data),
    .out_valid (dl_out_valid),
    .out_data  (dl_out_data)
  );

  // ==========================================================================
  // Test
  // ==========================================================================

  // Chains are stitched in the layout; the RTL leaves the scan pins open.
  assign scan_out = '0;

  logic unused_test;

  assign unused_test = ^{scan_in[19:16], psum_valid[3:1], psum_layer[1], psum_layer[2],
                         psum_layer[3], row_scan_out[0], row_scan_out[1], row_scan_out[2],
                         row_scan_out[3]};

endmodule
