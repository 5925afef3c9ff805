{
  "top": "ahs_top",
  "files": [
    "rtl/common/ahs_clock_gate.sv",
    "rtl/common/ahs_clock_mux.sv",
    "rtl/common/ahs_sync.sv",
    "rtl/common/ahs_reset_sync.sv",
    "rtl/common/ahs_sram_128x64.sv",
    "rtl/part/ahs_find_first.sv",
    "rtl/part/ahs_bank.sv",
    "rtl/part/ahs_staging.sv",
    "rtl/part/ahs_queue.sv",
    "rtl/part/ahs_bist.sv",
    "rtl/part/ahs_part.sv",
    "rtl/top/ahs_mesh_receive.sv",
    "rtl/top/ahs_dispatcher.sv",
    "rtl/top/ahs_spine_stage.sv",
    "rtl/top/ahs_lookup_xbar.sv",
    "rtl/top/ahs_migration_xbar.sv",
    "rtl/top/ahs_counters.sv",
    "rtl/top/ahs_core_regs.sv",
    "rtl/top/ahs_ahb_regs.sv",
    "rtl/top/ahs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ahs_tb",
    "files": [
      "tb/ahs_tb_pkg.sv",
      "tb/ahs_tb_model_pkg.sv",
      "tb/ahs_tb_ahb.sv",
      "tb/ahs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=smoke",
      "+test=virus",
      "+test=latency +sram_fault=coupling,stuck1,decoder,stuck0",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hazard",
      "+test=hotbank",
      "+test=full",
      "+test=badcpl",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ahs_tb_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "ahs_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ahs_top/config.mk",
    "sdc": [
      "constraints/ahs_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
