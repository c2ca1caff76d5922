{
  "top": "ulc",
  "files": [
    "build/ulc_fullrange/src/rtl/ulc_pkg.sv",
    "build/ulc_fullrange/src/rtl/ulc.sv",
    "build/ulc_fullrange/src/rtl/ulc_clock_gate.sv",
    "build/ulc_fullrange/src/rtl/ulc_downlink.sv",
    "build/ulc_fullrange/src/rtl/ulc_expansion.sv",
    "build/ulc_fullrange/src/rtl/ulc_factor_ram.sv",
    "build/ulc_fullrange/src/rtl/ulc_factor_store.sv",
    "build/ulc_fullrange/src/rtl/ulc_gain.sv",
    "build/ulc_fullrange/src/rtl/ulc_gain_multiplier.sv",
    "build/ulc_fullrange/src/rtl/ulc_lane_collector.sv",
    "build/ulc_fullrange/src/rtl/ulc_mac_lane.sv",
    "build/ulc_fullrange/src/rtl/ulc_psum_adder.sv",
    "build/ulc_fullrange/src/rtl/ulc_reg_file.sv",
    "build/ulc_fullrange/src/rtl/ulc_reg_port.sv",
    "build/ulc_fullrange/src/rtl/ulc_reset_sync.sv",
    "build/ulc_fullrange/src/rtl/ulc_row.sv",
    "build/ulc_fullrange/src/rtl/ulc_row_buffer.sv",
    "build/ulc_fullrange/src/rtl/ulc_row_sequencer.sv",
    "build/ulc_fullrange/src/rtl/ulc_sample_input.sv",
    "build/ulc_fullrange/src/rtl/ulc_sequencer.sv",
    "build/ulc_fullrange/src/rtl/ulc_sync.sv",
    "build/ulc_fullrange/src/rtl/ulc_weight_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "dl_clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulc_tb",
    "files": [
      "build/ulc_fullrange/src/tb/ulc_tb_pkg.sv",
      "build/ulc_fullrange/src/tb/ulc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/ulc_fullrange/src/tests/cases"
    ],
    "seconds": 40,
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
      "+test=vectors +vectors=build/ulc_fullrange/src/tests/cases/directed_nprb5",
      "+test=saturation"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/ulc_fullrange/src/model/ulc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_32x46",
    "ulc_row"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ulc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msubcarriers_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
