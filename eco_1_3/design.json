{
  "top": "mangart_dsc",
  "files": [
    "build/eco_1_3/src/rtl/dsc_sync.sv",
    "build/eco_1_3/src/rtl/dsc_reset_sync.sv",
    "build/eco_1_3/src/rtl/dsc_clock_gate.sv",
    "build/eco_1_3/src/rtl/dsc_sram_256x128.sv",
    "build/eco_1_3/src/rtl/dsc_sram_256x64.sv",
    "build/eco_1_3/src/rtl/dsc_atan_table.sv",
    "build/eco_1_3/src/rtl/dsc_row_recip.sv",
    "build/eco_1_3/src/rtl/dsc_map_lane.sv",
    "build/eco_1_3/src/rtl/dsc_tile_seq.sv",
    "build/eco_1_3/src/rtl/dsc_win_rf.sv",
    "build/eco_1_3/src/rtl/dsc_win_ctrl.sv",
    "build/eco_1_3/src/rtl/dsc_interp.sv",
    "build/eco_1_3/src/rtl/dsc_persist.sv",
    "build/eco_1_3/src/rtl/dsc_ahb_regs.sv",
    "build/eco_1_3/src/rtl/mangart_dsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mangart_dsc_tb",
    "files": [
      "build/eco_1_3/src/model/dsc_model_pkg.sv",
      "build/eco_1_3/src/tb/mangart_dsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virtual",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=registers",
      "+test=descriptors",
      "+test=config",
      "+test=reset",
      "+test=throttle",
      "+test=boundary",
      "+test=passthrough+dma_serial+release",
      "+test=commit_reset+config_restore+commit_core_reset+commit_core_idle+commit_core_pulse+status_reset+commit_fabric_settle+commit_core_rise"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco_1_3/src/model/dsc_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "build/eco_1_3/src/constraints/mangart_dsc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
