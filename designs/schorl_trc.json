{
  "top": "schorl_trc",
  "files": [
    "rtl/trc_schedule_pkg.sv",
    "rtl/trc_arith_pkg.sv",
    "rtl/trc_sync.sv",
    "rtl/trc_reset_sync.sv",
    "rtl/trc_clock_gate.sv",
    "rtl/trc_sram_256x32.sv",
    "rtl/trc_sram_256x64.sv",
    "rtl/trc_sram_64x256.sv",
    "rtl/trc_mac_lane.sv",
    "rtl/trc_mac_array.sv",
    "rtl/trc_passthru.sv",
    "rtl/trc_ingest.sv",
    "rtl/trc_sched.sv",
    "rtl/trc_track_store.sv",
    "rtl/trc_scale.sv",
    "rtl/trc_recip.sv",
    "rtl/trc_row_store.sv",
    "rtl/trc_prop.sv",
    "rtl/trc_rans_coder.sv",
    "rtl/trc_packer.sv",
    "rtl/trc_rans.sv",
    "rtl/trc_apb_if.sv",
    "rtl/trc_regfile.sv",
    "rtl/schorl_trc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "schorl_trc_tb",
    "files": [
      "rtl/sim/fakeram7_256x32.v",
      "rtl/sim/fakeram_256x64.v",
      "rtl/sim/fakeram7_64x256.v",
      "tb/schorl_trc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=roundtrip",
      "+test=backpressure",
      "+test=grid",
      "+test=tables",
      "+test=idle",
      "+test=filter_change",
      "+test=apb_store",
      "+test=passthrough",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/trc_filter.py",
  "macros": [
    "trc_mac_lane",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/schorl_trc.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
