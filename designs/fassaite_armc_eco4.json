{
  "top": "fassaite_armc",
  "files": [
    "build/eco4/src/rtl/armc_pkg.sv",
    "build/eco4/src/rtl/armc_clock_gate.sv",
    "build/eco4/src/rtl/armc_cost_lane.sv",
    "build/eco4/src/rtl/armc_expand.sv",
    "build/eco4/src/rtl/armc_expand_issue.sv",
    "build/eco4/src/rtl/armc_fill_queue.sv",
    "build/eco4/src/rtl/armc_fill_slots.sv",
    "build/eco4/src/rtl/armc_fill_template.sv",
    "build/eco4/src/rtl/armc_lane_datapath.sv",
    "build/eco4/src/rtl/armc_lane_loader.sv",
    "build/eco4/src/rtl/armc_lane_queue.sv",
    "build/eco4/src/rtl/armc_reset_sync.sv",
    "build/eco4/src/rtl/armc_result.sv",
    "build/eco4/src/rtl/armc_ring.sv",
    "build/eco4/src/rtl/armc_sorter.sv",
    "build/eco4/src/rtl/armc_sram_256x128.sv",
    "build/eco4/src/rtl/armc_sram_64x256.sv",
    "build/eco4/src/rtl/armc_sync.sv",
    "build/eco4/src/rtl/armc_window_fill.sv",
    "build/eco4/src/rtl/fassaite_armc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "armc_tb",
    "files": [
      "build/eco4/src/tb/armc_tb_protocol.sv",
      "build/eco4/src/tb/armc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=bi16",
      "+test=classes +then=desc_workload",
      "+test=slots",
      "+test=rows +then=desc_rules",
      "+test=ring +then=desc_clears",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +then=desc_resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=straddle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/armc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "build/eco2/src/constraints/func.sdc",
      "build/eco2/src/constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
