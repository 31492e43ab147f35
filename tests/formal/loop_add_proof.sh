#!/bin/bash
# Proof that a changed flush bound in the loop adder never reaches the accumulator's outputs
# Usage: loop_add_proof.sh [--rtl DIR] [--bound N] [--lane all|0|1] [--work DIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/build/eco1/src/rtl
bound=0
lane=all
work=$root/build/formal/loop_add

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --bound) bound=$2; shift 2 ;;
    --lane) lane=$2; shift 2 ;;
    --work) mkdir -p "$2"; work=$(cd "$2" && pwd); shift 2 ;;
    *) echo "loop_add_proof: unknown argument $1"; exit 1 ;;
  esac
done

case $bound in
  ''|*[!0-9]*) echo "loop_add_proof: --bound takes a whole number"; exit 1 ;;
esac
case $lane in
  all) changed="1'b1" ;;
  0|1) changed="lane == $lane" ;;
  *) echo "loop_add_proof: --lane takes all, 0 or 1"; exit 1 ;;
esac

for file in diaspore_pkg.sv clock_gate.sv fp_add.sv accum.sv; do
  test -s "$rtl/$file" || { echo "loop_add_proof: FAIL: $rtl/$file is missing"; exit 1; }
done
mkdir -p "$work"

# text edits that must each match exactly once
replace_once() {
  python3 - "$@" <<'PYTHON'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"loop_add_proof: FAIL: {old!r} occurs {text.count(old)} times in {path}")
open(path, "w").write(text.replace(old, new))
PYTHON
}

# changed copies of the adder and the accumulator
cp "$rtl/fp_add.sv" "$work/fp_add_loop.sv"
replace_once "$work/fp_add_loop.sv" "module fp_add (" "module fp_add_loop #(parameter bit CHANGED = 1'b1) ("
replace_once "$work/fp_add_loop.sv" "exp_result < 10'sd1)" "exp_result < (CHANGED ? 10'sd$bound : 10'sd1))"

cp "$rtl/accum.sv" "$work/accum_loop.sv"
replace_once "$work/accum_loop.sv" $'module accum\n' $'module accum_loop\n'
replace_once "$work/accum_loop.sv" "fp_add u_loop_add (" "fp_add_loop #(.CHANGED($changed)) u_loop_add ("

# Every clock runs in the model, so the first check compares the pins of every clock gate, and
# the relation is kept register by register. A register that its gate holds keeps its relation.
cat > "$work/loop_add_proof.ys" <<YOSYS
read_slang $rtl/diaspore_pkg.sv $root/tests/formal/icg_open.sv $rtl/clock_gate.sv $rtl/fp_add.sv $work/fp_add_loop.sv $rtl/accum.sv $work/accum_loop.sv $root/tests/formal/loop_add_pair.sv --top loop_add_pair
hierarchy -check -top loop_add_pair
proc
flatten
memory
opt_clean
select -assert-none t:\$dlatch* t:\$adff* t:\$aldff* t:\$dffsr* t:\$mem* t:\$check t:\$assert t:\$assume
tee -q -o $work/flops_before.txt stat -width

# With every clock running, flip-flops behind different gates look alike to opt_merge. They are
# kept, and their bits are counted again below, because a merged pair would hide real states.
setattr -set keep 1 t:\$dff
opt -full
wreduce
opt_clean
tee -q -o $work/flops_after.txt stat -width

# outputs and clock gates agree in every related state
sat -seq 1 -set state_related 1 -prove step_agrees 1 -timeout 600 -verify

# the relation holds from a start of zeros and survives every step
sat -tempinduct -set-init-zero -prove state_related 1 -maxsteps 1 -timeout 600 -verify
YOSYS

log=$work/loop_add_proof.log
echo "loop_add_proof: flush below $bound in the loop adder of lane $lane, $rtl"
status=0
timeout 1500 yosys -q -l "$log" "$work/loop_add_proof.ys" > /dev/null 2>&1 || status=$?

# flip-flop bits before and after optimization
flop_bits() {
  awk '$2 ~ /^\$[a-z]*dff[a-z]*_[0-9]+$/ { n = split($2, part, "_"); bits += $1 * part[n] } END { print bits + 0 }' "$1"
}
if [ ! -s "$work/flops_before.txt" ] || [ ! -s "$work/flops_after.txt" ]; then
  echo "loop_add_proof: FAIL: the model was not built"
  grep -E '^ERROR' "$log" | head -3 || true
  exit 1
fi
before=$(flop_bits "$work/flops_before.txt")
after=$(flop_bits "$work/flops_after.txt")
if [ "$before" = 0 ] || [ "$before" != "$after" ]; then
  echo "loop_add_proof: FAIL: $before flip-flop bits before optimization and $after after"
  exit 1
fi

step=$(grep -c 'SAT proof finished - no model found: SUCCESS!' "$log" || true)
induction=$(grep -c 'Induction step proven: SUCCESS!' "$log" || true)
if [ "$status" = 0 ] && [ "$step" = 1 ] && [ "$induction" = 1 ]; then
  grep -E '^\[(base case|induction step) 1\] Solving' "$log" | sed 's/^/loop_add_proof: /'
  echo "loop_add_proof: PASS: $before flip-flop bits, accum outputs and clock gate pins agree, and the relation is inductive"
  exit 0
fi

if grep -q 'TIMEOUT' "$log"; then
  echo "loop_add_proof: FAIL: a proof timed out (undecided)"
elif [ "$step" = 0 ] && grep -q 'SAT proof finished - model found' "$log"; then
  echo "loop_add_proof: FAIL: outputs or clock gates differ in a related state"
elif [ "$step" = 1 ] && [ "$induction" = 0 ]; then
  echo "loop_add_proof: FAIL: the relation is not kept by a step"
else
  echo "loop_add_proof: FAIL: the proof did not finish (exit $status)"
fi
grep -E '^ERROR' "$log" | head -3 || true
exit 1
