{
  "top": "vole_fxm",
  "files": [
    "rtl/lib/fxm_pkg.sv",
    "rtl/lib/fxm_sync.sv",
    "rtl/lib/fxm_reset_sync.sv",
    "rtl/lib/fxm_clock_gate.sv",
    "rtl/lib/fxm_sram_256x34.sv",
    "rtl/lib/fxm_sram_256x64.sv",
    "rtl/part/fxm_oh_lock.sv",
    "rtl/part/fxm_wr_ctrl.sv",
    "rtl/part/fxm_bank.sv",
    "rtl/part/fxm_justify.sv",
    "rtl/part/fxm_rd_path.sv",
    "rtl/part/fxm_part_regs.sv",
    "rtl/part/fxm_part.sv",
    "rtl/top/fxm_phy_rx.sv",
    "rtl/top/fxm_pad_strip.sv",
    "rtl/top/fxm_compact.sv",
    "rtl/top/fxm_deinterleave.sv",
    "rtl/top/fxm_align.sv",
    "rtl/top/fxm_oh_store.sv",
    "rtl/top/fxm_reg_bridge.sv",
    "rtl/top/vole_fxm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vole_fxm_tb",
    "files": [
      "tb/vole_fxm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=align",
      "+test=slip",
      "+test=ohstore",
      "+test=resets",
      "+test=transfer",
      "+test=traffic",
      "+test=traffic +seed=2",
      "+test=slip +seed=3",
      "+test=resets +seed=4",
      "+test=reports"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fxm_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fxm_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vole_fxm/config.tcl",
    "sdc": [
      "constraints/vole_fxm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}