{
  "top": "wue",
  "files": [
    "rtl/wue_pkg.sv",
    "rtl/wue_clock_gate.sv",
    "rtl/wue_sync.sv",
    "rtl/wue_reset_sync.sv",
    "rtl/wue_sram_256x128.sv",
    "rtl/wue_sram_64x64.sv",
    "rtl/wue_ingress.sv",
    "rtl/wue_sharer_bank.sv",
    "rtl/wue_lookup.sv",
    "rtl/wue_tracker.sv",
    "rtl/wue_staging.sv",
    "rtl/wue_egress.sv",
    "rtl/wue_regs.sv",
    "rtl/wue_ring.sv",
    "rtl/wue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "wue_tb",
    "files": [
      "tb/wue_tb_pkg.sv",
      "tb/wue_ref_model.sv",
      "tb/wue_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=sameline",
      "+test=ownership",
      "+test=ecc",
      "+test=credits",
      "+test=backpressure",
      "+test=reset",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/wue_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
