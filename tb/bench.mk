# Testbench in Verilator, built and run as the sign-off bench check does
#   make -f tb/bench.mk bench         every run of the bench
#   make -f tb/bench.mk bench-banks   the bench at BANKS 8, 20 and 40

BENCH_DIR ?= build/tb/bench
BENCH_PERIOD_NS ?= 0.869
BENCH_THREADS ?= 4
VERILATOR ?= verilator

BENCH_RUNS = \
  "+test=workload +seed=1" \
  "+test=mixed +seed=2" \
  "+test=mixed +seed=3" \
  "+test=spill +seed=4" \
  "+test=spill +seed=11" \
  "+test=hits +seed=5" \
  "+test=registers +seed=6" \
  "+test=errors +seed=7" \
  "+test=resets +seed=8" \
  "+test=ordering +seed=9" \
  "+test=banks +seed=10"

BENCH_RTL = rtl/pfa_pkg.sv $(filter-out rtl/pfa_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard models/*.v))
BENCH_SOURCES = tb/kit_cells.v tb/pfa_ref_model.sv tb/valencia_pfa_tb.sv
BENCH_FLAGS = --binary --timing -Wno-fatal --timescale 1ns/1ps --x-assign unique --x-initial unique \
  -Itb --top-module valencia_pfa_tb -j $(BENCH_THREADS)

BENCH_BINARY = $(BENCH_DIR)/obj/Vvalencia_pfa_tb

.PHONY: bench bench-build bench-banks

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES) tb/valencia_pfa_tests.svh
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep %Error $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BINARY)
	tb/run_bench.sh $(BENCH_BINARY) $(BENCH_DIR)/runs $(BENCH_PERIOD_NS) $(BENCH_RUNS)

bench-banks:
	scripts/banks_bench.sh
