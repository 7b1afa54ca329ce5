{
  "top": "mti_cluster",
  "files": [
    "rtl/common/mti_pkg.sv",
    "rtl/common/mti_sync.sv",
    "rtl/common/mti_clock_gate.sv",
    "rtl/common/mti_sram_256x64.sv",
    "rtl/core/core_lane.sv",
    "rtl/core/core_queues.sv",
    "rtl/core/core_desc_table.sv",
    "rtl/core/core_picker.sv",
    "rtl/core/core_agu.sv",
    "rtl/core/core_banks.sv",
    "rtl/core/core_out_fifo.sv",
    "rtl/core/core_result.sv",
    "rtl/core/mti_core.sv",
    "rtl/cluster/spine_admit.sv",
    "rtl/cluster/spine_apb.sv",
    "rtl/cluster/spine_fifo.sv",
    "rtl/cluster/spine_ingress.sv",
    "rtl/cluster/spine_merge.sv",
    "rtl/cluster/spine_pass_fifo.sv",
    "rtl/cluster/spine_regs.sv",
    "rtl/cluster/spine_relay.sv",
    "rtl/cluster/spine_reset.sv",
    "rtl/cluster/spine_route_table.sv",
    "rtl/cluster/spine_station.sv",
    "rtl/cluster/mti_spine.sv",
    "rtl/cluster/mti_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "mti_tb",
    "files": [
      "tb/mti_tb_pkg.sv",
      "tb/mti_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/arith_vectors.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=routing",
      "+test=credits",
      "+test=descriptors",
      "+test=cascade",
      "+test=hol",
      "+test=resets",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+5",
      "+test=apb",
      "+test=arith",
      "+test=slots",
      "+test=long_wait"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mti_model.py",
  "macros": [
    "fakeram_256x64",
    "mti_core"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/1g0/cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mac_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
