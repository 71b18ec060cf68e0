#!/bin/bash
# Builds the testbench with the DUT at BANKS 8, 20 and 40 and runs the runs
# that depend on the bank count. Fails when a build or a run fails.
set -u
cd "$(dirname "$0")/.."

banks_list=${BANKS_LIST:-"8 20 40"}
runs=("+test=banks +seed=21" "+test=spill +seed=22" "+test=mixed +seed=23")
out=${BANKS_BENCH_DIR:-build/tb/banks}
period=0.869
threads=${BENCH_THREADS:-4}
rtl="rtl/pfa_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/pfa_pkg.sv$' | sort) $(ls models/*.v | sort)"

# The sign-off bench overrides no parameter, so the instance is changed in a
# copy of the bench under build/ only.
build() {
  banks=$1
  dir=$out/$banks
  mkdir -p $dir
  sed "s/^  valencia_pfa dut (/  valencia_pfa #(.BANKS($banks)) dut (/" tb/valencia_pfa_tb.sv > $dir/valencia_pfa_tb.sv
  if ! grep -q "valencia_pfa #(.BANKS($banks)) dut (" $dir/valencia_pfa_tb.sv; then
    echo "banks_bench: the DUT instance was not found in tb/valencia_pfa_tb.sv"
    return 1
  fi
  verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --x-assign unique --x-initial unique \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Itb --top-module valencia_pfa_tb -j $threads -Mdir $dir/obj \
    $rtl tb/kit_cells.v tb/pfa_ref_model.sv $dir/valencia_pfa_tb.sv > $dir/build.log 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    echo "banks_bench: build at BANKS=$banks failed"
    grep %Error $dir/build.log | head -5
  fi
  return $status
}

# One build at a time, so that the thread count stays at BENCH_THREADS
status=0
for banks in $banks_list; do
  build $banks || status=1
done
[ $status -eq 0 ] || exit 1

for banks in $banks_list; do
  echo "BANKS=$banks"
  args=()
  for run in "${runs[@]}"; do
    args+=("$run +banks=$banks ${BANKS_EXTRA:-}")
  done
  tb/run_bench.sh $out/$banks/obj/Vvalencia_pfa_tb $out/$banks/runs $period "${args[@]}" || status=1
done
exit $status
