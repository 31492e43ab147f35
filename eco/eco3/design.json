{
  "top": "diaspore_spmm",
  "files": [
    "build/eco3/src/rtl/diaspore_pkg.sv",
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/event_toggle.sv",
    "build/eco3/src/rtl/nonfinite_event.sv",
    "build/eco3/src/rtl/fifo_ram.sv",
    "build/eco3/src/rtl/x_ram.sv",
    "build/eco3/src/rtl/fp_add.sv",
    "build/eco3/src/rtl/fp_mul.sv",
    "build/eco3/src/rtl/seg_scan.sv",
    "build/eco3/src/rtl/accum.sv",
    "build/eco3/src/rtl/result.sv",
    "build/eco3/src/rtl/datapath.sv",
    "build/eco3/src/rtl/nz_fifo.sv",
    "build/eco3/src/rtl/issue.sv",
    "build/eco3/src/rtl/xtile.sv",
    "build/eco3/src/rtl/stall.sv",
    "build/eco3/src/rtl/core_counters.sv",
    "build/eco3/src/rtl/cfg_regs.sv",
    "build/eco3/src/rtl/diaspore_spmm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "diaspore_spmm_tb",
    "files": [
      "build/eco3/src/tb/diaspore_spmm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/longrows",
      "tests/cases/flags",
      "tests/cases/passes",
      "tests/cases/random",
      "tests/cases/short",
      "tests/cases/merges",
      "tests/cases/idle",
      "tests/cases/nonfinite",
      "tests/cases/rounding",
      "tests/cases/interrupts"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stalls +case=workload",
      "+test=stalls +case=random",
      "+test=longrows +case=longrows",
      "+test=flags +case=flags",
      "+test=passes +case=passes",
      "+test=random +case=random +seed=1",
      "+test=random +case=random +seed=2",
      "+test=reset_core +case=passes",
      "+test=reset_cfg +case=random",
      "+test=reset_both +case=passes +verilator+rand+reset+2",
      "+test=axi +case=short"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spmm.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lowpower/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
