#!/bin/sh
# Builds and runs the control bench: run_ctrl.sh LANES SEED [fill|nz to corrupt one input]
set -e
LANES=${1:-1}
SEED=${2:-1}
CORRUPT=${3:-none}
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/ctrl/bench_$LANES}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$CELLS"
mkdir -p "$BUILD"
if [ ! -x "$BUILD/Vctrl_tb" ] || [ -n "$REBUILD" ]; then
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DDIASPORE_LANES=$LANES \
    --top-module ctrl_tb --Mdir "$BUILD" -o Vctrl_tb \
    "$ROOT/rtl/diaspore_pkg.sv" "$ROOT/rtl/clock_gate.sv" "$ROOT/rtl/fifo_ram.sv" "$ROOT/rtl/x_ram.sv" \
    "$ROOT/rtl/nz_fifo.sv" "$ROOT/rtl/issue.sv" "$ROOT/rtl/xtile.sv" "$ROOT/rtl/stall.sv" \
    "$ROOT/rtl/cfg_regs.sv" "$ROOT/rtl/core_counters.sv" "$ROOT/rtl/event_toggle.sv" "$ROOT/rtl/diaspore_spmm.sv" \
    "$ROOT"/sim/*.v "$ROOT/tests/unit/datapath_probe.sv" "$ROOT/tests/unit/ctrl_tb.sv" "$CELLS" > "$BUILD/build.log" 2>&1
fi
"$BUILD/Vctrl_tb" +seed=$SEED +corrupt=$CORRUPT
