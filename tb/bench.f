// ============================================================================
// bench.f : testbench and design sources in compile order
// ============================================================================

rtl/ulc_pkg.sv
rtl/ulc.sv
rtl/ulc_clock_gate.sv
rtl/ulc_downlink.sv
rtl/ulc_expansion.sv
rtl/ulc_factor_ram.sv
rtl/ulc_factor_store.sv
rtl/ulc_gain.sv
rtl/ulc_gain_multiplier.sv
rtl/ulc_lane_collector.sv
rtl/ulc_mac_lane.sv
rtl/ulc_psum_adder.sv
rtl/ulc_reg_file.sv
rtl/ulc_reg_port.sv
rtl/ulc_reset_sync.sv
rtl/ulc_row.sv
rtl/ulc_row_buffer.sv
rtl/ulc_row_sequencer.sv
rtl/ulc_sample_input.sv
rtl/ulc_sequencer.sv
rtl/ulc_sync.sv
rtl/ulc_weight_ram.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/fakeregfile_32x46.sv
tb/ulc_tb_pkg.sv
tb/ulc_fbc_monitor.sv
tb/ulc_weight_write_monitor.sv
tb/ulc_tb.sv
tb/ulc_monitor_bind.sv
