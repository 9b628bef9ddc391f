{
  "top": "mangart_dsc",
  "files": [
    "build/g1250/eco_2_2/src/rtl/dsc_sync.sv",
    "build/g1250/eco_2_2/src/rtl/dsc_reset_sync.sv",
    "build/g1250/eco_2_2/src/rtl/dsc_clock_gate.sv",
    "build/g1250/eco_2_2/src/rtl/dsc_sram_256x128.sv",
    "build/g1250/eco_2_2/src/rtl/dsc_sram_256x64.sv",
    "build/g1250/eco_2_2/src/rtl/dsc_atan_table.sv",
    "build/g1250/eco_2_2/src/rtl/dsc_row_recip.sv",
    "build/g1250/eco_2_2/src/rtl/dsc_map_lane.sv",
    "build/g1250/eco_2_2/src/rtl/dsc_tile_seq.sv",
    "build/g1250/eco_2_2/src/rtl/dsc_win_rf.sv",
    "build/g1250/eco_2_2/src/rtl/dsc_win_ctrl.sv",
    "build/g1250/eco_2_2/src/rtl/dsc_interp.sv",
    "build/g1250/eco_2_2/src/rtl/dsc_persist.sv",
    "build/g1250/eco_2_2/src/grade_1250/rtl/dsc_ahb_regs.sv",
    "build/g1250/eco_2_2/src/grade_1250/rtl/mangart_dsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/g1250/eco_2_2/src/model/dsc_model_pkg.sv",
      "build/g1250/eco_2_2/src/tb/mangart_dsc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.800",
      "+test=virtual +period_ns=0.800",
      "+test=random +seed=1 +period_ns=0.800",
      "+test=random +seed=2 +period_ns=0.800",
      "+test=registers +period_ns=0.800",
      "+test=descriptors +period_ns=0.800",
      "+test=config +period_ns=0.800",
      "+test=reset +period_ns=0.800",
      "+test=throttle +period_ns=0.800",
      "+test=boundary +period_ns=0.800",
      "+test=passthrough+dma_serial+release +period_ns=0.800",
      "+test=commit_reset+config_restore+commit_core_reset+commit_core_idle+commit_core_pulse+status_reset+commit_fabric_settle+commit_core_rise +period_ns=0.800"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/g1250/eco_2_2/src/model/dsc_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "build/g1250/eco_2_2/src/constraints/mangart_dsc_1250_func.sdc"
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
