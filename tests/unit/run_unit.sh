#!/bin/bash
# Builds and runs the unit testbenches of fp_mul, fp_add and datapath in Verilator.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/dp/unit
mkdir -p "$out"
cd "$root"

python3 tests/unit/fp_vectors.py --count 220000 --seed 1 "$out/fp_vectors.hex"
verilator --binary --timing -j 4 -Wno-fatal --top-module tb_fp_units -Mdir "$out/fp_obj" \
  rtl/fp_mul.sv rtl/fp_add.sv tests/unit/tb_fp_units.sv > "$out/fp_build.log"
"$out/fp_obj/Vtb_fp_units" +vectors="$out/fp_vectors.hex"

datapath_sources="rtl/diaspore_pkg.sv tests/unit/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv rtl/fp_add.sv
  rtl/fp_mul.sv rtl/seg_scan.sv rtl/accum.sv rtl/result.sv rtl/datapath.sv tests/unit/tb_datapath.sv"
for lanes in 1 2; do
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -DDIASPORE_LANES=$lanes --top-module tb_datapath \
    -Mdir "$out/dp${lanes}_obj" $datapath_sources > "$out/dp${lanes}_build.log"
  for seed in 1 2 3; do
    python3 tests/unit/datapath_vectors.py --lanes $lanes --seed $seed --chunks 800 \
      "$out/chunks_${lanes}_${seed}.hex" "$out/expect_${lanes}_${seed}.hex"
    # other stall terms and res_ready low, in percent of cycles
    for mix in 0:0 30:0 0:40 20:30 10:70; do
      "$out/dp${lanes}_obj/Vtb_datapath" +chunks="$out/chunks_${lanes}_${seed}.hex" \
        +expect="$out/expect_${lanes}_${seed}.hex" +stall=${mix%:*} +ready_low=${mix#*:} +seed=$seed
    done
  done
done
