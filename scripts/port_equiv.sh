#!/bin/bash
# Usage: scripts/port_equiv.sh UNIT BASE_COMMIT OUT_DIR [AFTER_FILE]
set -u

unit=$1
base=$2
out=$3
after=${4:-rtl/$unit.sv}
banks=${BANKS:-32}
budget=${PORT_EQUIV_BUDGET_S:-600}

fail() {
  echo "port-equiv: $unit FAILED: $*"
  exit 1
}

command -v yosys > /dev/null || fail "yosys is not installed"
[ -f "$after" ] || fail "no file $after"
for file in rtl/pfa_pkg.sv rtl/pfa_clock_gate.sv scripts/port_equiv_icg.v; do
  [ -f "$file" ] || fail "no file $file"
done

# Units before the change, from git
rm -rf "$out"
mkdir -p "$out/before"
for name in pfa_pkg pfa_clock_gate "$unit"; do
  git show "$base:rtl/$name.sv" > "$out/before/$name.sv" 2> "$out/git.log" || fail "no rtl/$name.sv at $base"
done

# Registers are paired by name, so every register's next value and every output is compared from one
# shared state. The clock gate's stand-in has no latch, because the proof steps every register each cycle
# and the gated clock must then be a function of its enable.
read_unit() {
  echo "read_slang -D SYNTHESIS -G BANKS=$banks --top $unit $1/pfa_pkg.sv $1/pfa_clock_gate.sv $2 scripts/port_equiv_icg.v"
  echo "hierarchy -top $unit"
  echo "proc"
  echo "opt_clean"
  echo "rename $unit $3"
  echo "select -assert-none $3/t:\$dlatch* $3/t:\$mem*"
  echo "design -stash $3"
}

{
  read_unit "$out/before" "$out/before/$unit.sv" gold
  read_unit rtl "$after" gate
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "tee -q -o $out/outputs.txt select -list gate/o:*"
  echo "tee -q -o $out/registers.txt select -list gate/t:\$*dff* %co1:+[Q] gate/w:* %i"
  echo "tee -q -o $out/registers_before.txt select -list gold/t:\$*dff* %co1:+[Q] gold/w:* %i"
  echo "equiv_make gold gate equiv"
  echo "hierarchy -top equiv"
  echo "tee -q -o $out/compared.txt select -list equiv/t:\$equiv %co1:+[Y] equiv/w:* %i"
  echo "equiv_simple"
  echo "equiv_induct"
  echo "equiv_status"
  echo "equiv_status -assert"
} > "$out/compare.ys"

TMPDIR=/tmp timeout "$budget" yosys -q -l "$out/compare.log" "$out/compare.ys" > "$out/compare.out" 2>&1
status=$?

if [ $status -eq 124 ]; then
  fail "no answer within $budget s"
fi
if grep -q 'unproven \$equiv' "$out/compare.log" && ! grep -q ' 0 are unproven' "$out/compare.log"; then
  unproven=$(grep -o 'Unproven \$equiv .*' "$out/compare.log" | sed 's/.*: \\\([^ ]*\)_gold .*/\1/' | sort -u | tr '\n' ' ')
  echo "port-equiv: $unit NOT PROVEN EQUAL, unproven: $unproven"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q 'Equivalence successfully proven!' "$out/compare.log"; then
  tail -5 "$out/compare.out"
  fail "yosys exit $status without a proof (log $out/compare.log)"
fi

# Every output and register of the new unit must have been compared
sed 's|^equiv/||' "$out/compared.txt" | sort -u > "$out/compared.names"
missing=$(sed 's|^gate/||; s|^gold/||' "$out/outputs.txt" "$out/registers.txt" "$out/registers_before.txt" | sort -u | comm -23 - "$out/compared.names" | tr '\n' ' ')
[ -z "$missing" ] || fail "not compared: $missing"
outputs=$(grep -c . "$out/outputs.txt")
registers=$(grep -c . "$out/registers.txt")
[ "$outputs" -gt 0 ] && [ "$registers" -gt 0 ] || fail "no outputs or registers found"
cells=$(sed -n 's/.*Of those cells \([0-9]*\) are proven and 0 are unproven.*/\1/p' "$out/compare.log" | tail -1)
echo "port-equiv: $unit equal to $base at BANKS = $banks, $outputs outputs and $registers registers, $cells of $cells compared bits proven"
