#!/bin/bash
# Runs the testbench binary once per run and judges each run as sign-off does.
# Usage: tb/run_bench.sh BINARY LOG_DIR PERIOD_NS RUN...   (each RUN is one plusargs string)
set -u
binary=$1
log_dir=$2
period=$3
shift 3

if [ ! -x "$binary" ]; then
  echo "run_bench: no testbench binary at $binary"
  exit 1
fi
if [ $# -eq 0 ]; then
  echo "run_bench: no runs given"
  exit 1
fi
mkdir -p "$log_dir"

failed=0
passed=0
start=$(date +%s.%N)
for run in "$@"; do
  name=$(echo $run | sed 's/^+//; s/ +/,/g')
  log="$log_dir/$name.log"
  seed=$(echo "$run" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  # Random register contents at time zero, as the gate-level runs have
  timeout 120 "$binary" $run +verilator+rand+reset+2 +verilator+seed+${seed:-1} \
    +verilator+error+limit+50 +period_ns=$period > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  checks=$(grep -c 'CHECK FAILED' "$log")
  printf '%-28s %-4s  exit %-3s  failed checks %-5s %s\n' "$name" "$result" "$status" "$checks" "$figures"
done
elapsed=$(echo "$(date +%s.%N) - $start" | bc)
printf '%d passed, %d failed (%.1f s)\n' "$passed" "$failed" "$elapsed"
[ $failed -eq 0 ]
