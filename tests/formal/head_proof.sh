#!/bin/bash
# Proof that a mutant of 4.0's nonzero FIFO head is equal to the FIFO at its outputs
# Usage: head_proof.sh --mutant NAME [--rtl DIR] [--list FILE] [--depth N] [--steps K] [--bmc K] [--work DIR]
# --bmc K only searches for a trace from reset of K solver steps (two a clock cycle).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/build/lowpower/src/rtl
list=$root/tests/unit/head_mutants.tsv
mutant=
depth=128
steps=4
mode=prove
work=

while [ $# -gt 0 ]; do
  case $1 in
    --mutant) mutant=$2; shift 2 ;;
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --list) list=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    --depth) depth=$2; shift 2 ;;
    --steps) steps=$2; shift 2 ;;
    --bmc) steps=$2; mode=bmc; shift 2 ;;
    --work) mkdir -p "$2"; work=$(cd "$2" && pwd); shift 2 ;;
    *) echo "head_proof: unknown argument $1"; exit 1 ;;
  esac
done

[ -n "$mutant" ] || { echo "head_proof: FAIL: --mutant is required"; exit 1; }
work=${work:-$root/build/formal/head_$mutant}
case $depth in
  8|16|32|64|128) ;;
  *) echo "head_proof: FAIL: --depth takes 8, 16, 32, 64 or 128"; exit 1 ;;
esac
case $steps in
  ''|*[!0-9]*) echo "head_proof: FAIL: --steps takes a whole number"; exit 1 ;;
esac
for file in diaspore_pkg.sv clock_gate.sv fifo_ram.sv nz_fifo.sv; do
  test -s "$rtl/$file" || { echo "head_proof: FAIL: $rtl/$file is missing"; exit 1; }
done
test -s "$list" || { echo "head_proof: FAIL: $list is missing"; exit 1; }

# the mutant's row: name, file, verdict, text, replacement
row=$(awk -F '\t' -v name="$mutant" '!/^#/ && $1 == name' "$list")
[ -n "$row" ] || { echo "head_proof: FAIL: $list has no mutant $mutant"; exit 1; }
source=$(printf '%s\n' "$row" | cut -f 2)
case $source in
  nz_fifo.sv|fifo_ram.sv) ;;
  *) echo "head_proof: FAIL: $mutant changes $source, and the proof covers nz_fifo.sv and fifo_ram.sv"; exit 1 ;;
esac

rm -rf "$work" && mkdir -p "$work/src"
src=$work/src
cp "$rtl/diaspore_pkg.sv" "$rtl/clock_gate.sv" "$rtl/fifo_ram.sv" "$rtl/nz_fifo.sv" "$src/"

# The reader takes no implication, so the RTL's own checks are left out of
# the copies. head_pair.sv states the FIFO's checks again as assertions,
# and the one on take as the assumption on the issue stage.
checks=$(grep -c '^ *assert property' "$src/nz_fifo.sv" || true)
[ "$checks" = 5 ] || { echo "head_proof: FAIL: nz_fifo.sv has $checks checks, expected the 5 that head_pair.sv states again"; exit 1; }
sed -i '/^ *assert property/d' "$src/nz_fifo.sv"

# text edits that must each match exactly once
replace_once() {
  python3 - "$@" <<'PYTHON'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"head_proof: FAIL: {old!r} occurs {text.count(old)} times in {path}")
open(path, "w").write(text.replace(old, new))
PYTHON
}

# A smaller configuration shrinks the macros and keeps the head.
address_bits=$(python3 -c "import math; print(int(math.log2($depth)))")
if [ "$depth" != 128 ]; then
  replace_once "$src/diaspore_pkg.sv" "parameter int FIFO_DEPTH = 128;" "parameter int FIFO_DEPTH = $depth;"
  replace_once "$src/diaspore_pkg.sv" "parameter int FIFO_ADDR_BITS = 7;" "parameter int FIFO_ADDR_BITS = $address_bits;"
fi

# the changed copy
cp "$src/nz_fifo.sv" "$src/nz_fifo_mutant.sv"
replace_once "$src/nz_fifo_mutant.sv" $'module nz_fifo\n' $'module nz_fifo_mutant\n'
if [ "$source" = fifo_ram.sv ]; then
  cp "$src/fifo_ram.sv" "$src/fifo_ram_mutant.sv"
  replace_once "$src/fifo_ram_mutant.sv" $'module fifo_ram\n' $'module fifo_ram_mutant\n'
  replace_once "$src/nz_fifo_mutant.sv" "fifo_ram u_ram (" "fifo_ram_mutant u_ram ("
  changed=$src/fifo_ram_mutant.sv
else
  changed=$src/nz_fifo_mutant.sv
fi
old=$(printf '%s\n' "$row" | cut -f 4)
new=$(printf '%s\n' "$row" | cut -f 5)
replace_once "$changed" "$old" "$new"

sources="$src/diaspore_pkg.sv $root/tests/unit/ICGx1_ASAP7_75t_R.sv $src/clock_gate.sv $root/tests/formal/fifo_macro.sv $src/fifo_ram.sv $src/nz_fifo.sv"
[ "$source" = fifo_ram.sv ] && sources="$sources $src/fifo_ram_mutant.sv"
sources="$sources $src/nz_fifo_mutant.sv $root/tests/formal/head_pair.sv"

# An unknown read word becomes a free value on every step, before any
# optimization can pick a value for it.
cat > "$work/head_proof.sby" <<SBY
[options]
mode $mode
depth $steps
multiclock on

[engines]
smtbmc z3

[script]
read_verilog -formal $root/tests/formal/clock_rules.v
read_slang $sources --top head_pair
hierarchy -check -top head_pair
proc
setundef -anyseq
prep -top head_pair
SBY

log=$work/head_proof.log
if [ "$mode" = prove ]; then
  echo "head_proof: $mutant ($source) against 4.0's nz_fifo, FIFO depth $depth, induction over $steps steps, $rtl"
else
  echo "head_proof: $mutant ($source) against 4.0's nz_fifo, FIFO depth $depth, traces from reset of $steps steps, $rtl"
fi
status=0
timeout 3000 sby -f -d "$work/run" "$work/head_proof.sby" > "$log" 2>&1 || status=$?

result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$log" | tail -1)
if [ "$status" = 0 ] && [ "$result" = PASS ]; then
  if [ "$mode" = prove ] && grep -q 'successful proof by k-induction' "$log"; then
    grep -E 'summary: Elapsed' "$log" | sed 's/^.*summary: /head_proof: /' || true
    echo "head_proof: PASS: $mutant is equal to 4.0 at the FIFO's outputs, and the relation and the head invariants are inductive"
    exit 0
  fi
  if [ "$mode" = bmc ]; then
    echo "head_proof: PASS: no trace from reset of $steps steps breaks an assertion (a bounded check, not a proof)"
    exit 0
  fi
fi

# failed assertions, by line of head_pair.sv
failed() {
  sed -n 's/.*Assert failed in head_pair: .*head_pair\.sv:\([0-9]*\)\..*/\1/p' "$log" | sort -n -u | while read -r line; do
    echo "head_proof: line $line: $(sed -n "${line}p" "$root/tests/formal/head_pair.sv" | sed 's/^ *//')"
  done
}

if [ "$status" = 124 ]; then
  echo "head_proof: FAIL: the proof timed out (undecided)"
elif grep -q 'counterexample trace \[basecase\]\|counterexample trace: ' "$log"; then
  echo "head_proof: FAIL: a trace from reset breaks an assertion"
  failed
elif grep -q 'counterexample trace \[induction\]' "$log"; then
  echo "head_proof: FAIL: the relation is not inductive"
  failed
else
  echo "head_proof: FAIL: the proof did not finish (exit $status, ${result:-no result})"
  grep -E 'ERROR' "$log" | head -3 | sed 's/^/head_proof: /' || true
fi
exit 1
