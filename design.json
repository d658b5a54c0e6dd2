{
  "top": "fassaite_armc",
  "files": [
    "rtl/armc_pkg.sv",
    "rtl/armc_clock_gate.sv",
    "rtl/armc_cost_lane.sv",
    "rtl/armc_expand.sv",
    "rtl/armc_expand_issue.sv",
    "rtl/armc_fill_queue.sv",
    "rtl/armc_fill_slots.sv",
    "rtl/armc_fill_template.sv",
    "rtl/armc_lane_datapath.sv",
    "rtl/armc_lane_loader.sv",
    "rtl/armc_lane_queue.sv",
    "rtl/armc_reset_sync.sv",
    "rtl/armc_result.sv",
    "rtl/armc_ring.sv",
    "rtl/armc_sorter.sv",
    "rtl/armc_sram_256x128.sv",
    "rtl/armc_sram_64x256.sv",
    "rtl/armc_sync.sv",
    "rtl/armc_window_fill.sv",
    "rtl/fassaite_armc.sv"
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
      "tb/armc_tb_protocol.sv",
      "tb/armc_tb.sv"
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
      "+test=reset_core +then=status_core",
      "+test=reset_ring +then=reset_both_config",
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
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
