{
  "top": "ulc_row",
  "files": [
    "rtl/ulc_pkg.sv",
    "rtl/ulc_clock_gate.sv",
    "rtl/ulc_expansion.sv",
    "rtl/ulc_lane_collector.sv",
    "rtl/ulc_mac_lane.sv",
    "rtl/ulc_row.sv",
    "rtl/ulc_row_buffer.sv",
    "rtl/ulc_row_sequencer.sv",
    "rtl/ulc_weight_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ulc_tb",
    "files": [
      "rtl/ulc.sv",
      "rtl/ulc_downlink.sv",
      "rtl/ulc_factor_ram.sv",
      "rtl/ulc_factor_store.sv",
      "rtl/ulc_gain.sv",
      "rtl/ulc_gain_multiplier.sv",
      "rtl/ulc_psum_adder.sv",
      "rtl/ulc_reg_file.sv",
      "rtl/ulc_reg_port.sv",
      "rtl/ulc_reset_sync.sv",
      "rtl/ulc_sample_input.sv",
      "rtl/ulc_sequencer.sv",
      "rtl/ulc_sync.sv",
      "tb/ulc_tb_pkg.sv",
      "tb/ulc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_row0",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=factor_collide",
      "+test=framing",
      "+test=registers",
      "+test=downlink",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_dl",
      "+test=reset_all",
      "+test=vectors"
    ],
    "timescale": "1ns/1ps",
    "defines": {
      "ULC_LANES": "4"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/ulc_model.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ulc_row_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msubcarriers_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "ULC_LANES": "4"
  }
}
