{
  "top": "diaspore_spmm",
  "files": [
    "build/lowpower/src/rtl/diaspore_pkg.sv",
    "build/lowpower/src/rtl/clock_gate.sv",
    "build/lowpower/src/rtl/event_toggle.sv",
    "build/lowpower/src/rtl/nonfinite_event.sv",
    "build/lowpower/src/rtl/fifo_ram.sv",
    "build/lowpower/src/rtl/x_ram.sv",
    "build/lowpower/src/rtl/fp_add.sv",
    "build/lowpower/src/rtl/fp_mul.sv",
    "build/lowpower/src/rtl/seg_scan.sv",
    "build/lowpower/src/rtl/accum.sv",
    "build/lowpower/src/rtl/result.sv",
    "build/lowpower/src/rtl/datapath.sv",
    "build/lowpower/src/rtl/nz_fifo.sv",
    "build/lowpower/src/rtl/issue.sv",
    "build/lowpower/src/rtl/xtile.sv",
    "build/lowpower/src/rtl/stall.sv",
    "build/lowpower/src/rtl/core_counters.sv",
    "build/lowpower/src/rtl/cfg_regs.sv",
    "build/lowpower/src/rtl/diaspore_spmm.sv"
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
      "build/power/src/tb/diaspore_spmm_tb.sv"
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
