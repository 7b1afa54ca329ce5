{
  "top": "mti_cluster",
  "files": [
    "build/eco/src/rtl/common/mti_pkg.sv",
    "build/eco/src/rtl/common/mti_sync.sv",
    "build/eco/src/rtl/common/mti_clock_gate.sv",
    "build/eco/src/rtl/common/mti_sram_256x64.sv",
    "build/eco/src/rtl/core/core_lane.sv",
    "build/eco/src/rtl/core/core_queues.sv",
    "build/eco/src/rtl/core/core_desc_table.sv",
    "build/eco/src/rtl/core/core_picker.sv",
    "build/eco/src/rtl/core/core_agu.sv",
    "build/eco/src/rtl/core/core_banks.sv",
    "build/eco/src/rtl/core/core_out_fifo.sv",
    "build/eco/src/rtl/core/core_result.sv",
    "build/eco/src/rtl/core/mti_core.sv",
    "build/eco/src/rtl/cluster/spine_admit.sv",
    "build/eco/src/rtl/cluster/spine_apb.sv",
    "build/eco/src/rtl/cluster/spine_fifo.sv",
    "build/eco/src/rtl/cluster/spine_ingress.sv",
    "build/eco/src/rtl/cluster/spine_merge.sv",
    "build/eco/src/rtl/cluster/spine_pass_fifo.sv",
    "build/eco/src/rtl/cluster/spine_regs.sv",
    "build/eco/src/rtl/cluster/spine_relay.sv",
    "build/eco/src/rtl/cluster/spine_reset.sv",
    "build/eco/src/rtl/cluster/spine_route_table.sv",
    "build/eco/src/rtl/cluster/spine_station.sv",
    "build/eco/src/rtl/cluster/mti_spine.sv",
    "build/eco/src/rtl/cluster/mti_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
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
      "build/eco/src/tb/mti_tb_pkg.sv",
      "build/eco/src/tb/mti_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/arith_vectors.hex"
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
  "model": "build/eco/src/model/mti_model.py",
  "macros": [
    "fakeram_256x64",
    "mti_core"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/cluster_func.sdc"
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
