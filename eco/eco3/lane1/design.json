{
  "top": "diaspore_spmm",
  "files": [
    "build/eco3_lane1/src/rtl/diaspore_pkg.sv",
    "build/eco3_lane1/src/rtl/clock_gate.sv",
    "build/eco3_lane1/src/rtl/event_toggle.sv",
    "build/eco3_lane1/src/rtl/nonfinite_event.sv",
    "build/eco3_lane1/src/rtl/fifo_ram.sv",
    "build/eco3_lane1/src/rtl/x_ram.sv",
    "build/eco3_lane1/src/rtl/fp_add.sv",
    "build/eco3_lane1/src/rtl/fp_mul.sv",
    "build/eco3_lane1/src/rtl/seg_scan.sv",
    "build/eco3_lane1/src/rtl/accum.sv",
    "build/eco3_lane1/src/rtl/result.sv",
    "build/eco3_lane1/src/rtl/datapath.sv",
    "build/eco3_lane1/src/rtl/nz_fifo.sv",
    "build/eco3_lane1/src/rtl/issue.sv",
    "build/eco3_lane1/src/rtl/xtile.sv",
    "build/eco3_lane1/src/rtl/stall.sv",
    "build/eco3_lane1/src/rtl/core_counters.sv",
    "build/eco3_lane1/src/rtl/cfg_regs.sv",
    "build/eco3_lane1/src/rtl/diaspore_spmm.sv"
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
      "build/eco3_lane1/src/tb/diaspore_spmm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane1/workload",
      "tests/cases/lane1/longrows",
      "tests/cases/lane1/flags",
      "tests/cases/lane1/passes",
      "tests/cases/lane1/random",
      "tests/cases/lane1/short",
      "tests/cases/lane1/merges",
      "tests/cases/lane1/idle",
      "tests/cases/lane1/nonfinite",
      "tests/cases/lane1/rounding",
      "tests/cases/lane1/interrupts"
    ],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload +case_root=tests/cases/lane1",
      "+test=stalls +case=workload +case_root=tests/cases/lane1",
      "+test=stalls +case=random +case_root=tests/cases/lane1",
      "+test=longrows +case=longrows +case_root=tests/cases/lane1",
      "+test=flags +case=flags +case_root=tests/cases/lane1",
      "+test=passes +case=passes +case_root=tests/cases/lane1",
      "+test=random +case=random +seed=1 +case_root=tests/cases/lane1",
      "+test=random +case=random +seed=2 +case_root=tests/cases/lane1",
      "+test=reset_core +case=passes +case_root=tests/cases/lane1",
      "+test=reset_cfg +case=random +case_root=tests/cases/lane1",
      "+test=reset_both +case=passes +verilator+rand+reset+2 +case_root=tests/cases/lane1",
      "+test=axi +case=short +case_root=tests/cases/lane1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spmm.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lane1/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "DIASPORE_LANES": "1"
  }
}
