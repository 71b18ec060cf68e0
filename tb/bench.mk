# Testbench in Verilator, built and run as the sign-off bench check does, and
# the four-state check of the outputs after reset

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
  "+test=banks +seed=10" \
  "+test=directed +seed=12"

BENCH_RTL = rtl/pfa_pkg.sv $(filter-out rtl/pfa_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard models/*.v))
BENCH_SOURCES = tb/kit_cells.v tb/pfa_ref_model.sv tb/valencia_pfa_tb.sv
BENCH_FLAGS = --binary --timing -Wno-fatal --timescale 1ns/1ps --x-assign unique --x-initial unique \
  --output-groups $(BENCH_THREADS) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -Itb --top-module valencia_pfa_tb -j $(BENCH_THREADS)

BENCH_BINARY = $(BENCH_DIR)/obj/Vvalencia_pfa_tb

.PHONY: bench bench-build bench-banks bench-four-state bench-four-state-selftest xcheck xcheck-selftest xcheck-netlist \
  xcheck-netlist-selftest

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES) tb/valencia_pfa_tests.svh tb/valencia_pfa_cases.svh
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep %Error $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BINARY)
	tb/run_bench.sh $(BENCH_BINARY) $(BENCH_DIR)/runs $(BENCH_PERIOD_NS) $(BENCH_RUNS)

bench-banks:
	scripts/banks_bench.sh

# Every bench run in the four-state simulator, which draws its own random sequence from each seed
FOUR_STATE_DIR ?= build/tb/four

define run_four_state
	@test -n "$(SIM_FOUR_STATE)" || { echo "bench-four-state: SIM_FOUR_STATE names no four-state simulator"; exit 1; }
	mkdir -p $(FOUR_STATE_DIR)/$(2)
	printf '%s\n' +incdir+tb $(1) > $(FOUR_STATE_DIR)/$(2)/bench.f
	failed=0
	for run in $(3); do
	  name=$$(echo $$run | sed 's/+test=\([a-z]*\) +seed=\([0-9]*\)/\1_\2/')
	  if $(SIM_FOUR_STATE) -f $(FOUR_STATE_DIR)/$(2)/bench.f --top valencia_pfa_tb $$run +period_ns=$(BENCH_PERIOD_NS) \
	      > $(FOUR_STATE_DIR)/$(2)/$$name.log 2>&1 && grep -qx 'BENCH PASS' $(FOUR_STATE_DIR)/$(2)/$$name.log; then
	    echo "$(2): $$name pass"
	  else
	    echo "$(2): $$name FAIL"; failed=$$((failed + 1))
	  fi
	done
	echo "$(2): $$failed failed"
	test $$failed -eq 0
endef

bench-four-state:
	$(call run_four_state,$(BENCH_RTL) $(BENCH_SOURCES),bench-four-state,$(BENCH_RUNS))

# The register run with a clock gate whose output is always unknown must fail
bench-four-state-selftest:
	mkdir -p $(FOUR_STATE_DIR)
	sed "s/assign GCLK = CLK & enable_latch;/assign GCLK = 1'bx;/" tb/kit_cells.v > $(FOUR_STATE_DIR)/kit_cells_unknown.v
	! cmp -s tb/kit_cells.v $(FOUR_STATE_DIR)/kit_cells_unknown.v
	if $(MAKE) --no-print-directory four-state-bad > $(FOUR_STATE_DIR)/selftest.log 2>&1; then
	  echo "bench-four-state-selftest: the unknown clock gate passed"; exit 1
	fi
	grep "registers_6 FAIL" $(FOUR_STATE_DIR)/selftest.log
	echo "bench-four-state-selftest: the unknown clock gate fails the register run"

.PHONY: four-state-bad
four-state-bad:
	$(call run_four_state,$(BENCH_RTL) $(FOUR_STATE_DIR)/kit_cells_unknown.v tb/pfa_ref_model.sv tb/valencia_pfa_tb.sv,four-state-bad,"+test=registers +seed=6")

# Four-state run: no control output unknown after reset. SIM_FOUR_STATE is the
# four-state simulator's command, taking -f FILES, --top and plusargs.
XCHECK_DIR ?= build/tb/xcheck
XCHECK_SOURCES = tb/kit_cells.v tb/xcheck_tb.sv

define run_xcheck
	@test -n "$(SIM_FOUR_STATE)" || { echo "xcheck: SIM_FOUR_STATE names no four-state simulator"; exit 1; }
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(1) > $(XCHECK_DIR)/$(2).f
	if $(SIM_FOUR_STATE) -f $(XCHECK_DIR)/$(2).f --top xcheck_tb +period_ns=$(BENCH_PERIOD_NS) \
	  > $(XCHECK_DIR)/$(2).log 2>&1; then echo 0 > $(XCHECK_DIR)/$(2).status; else echo $$? > $(XCHECK_DIR)/$(2).status; fi
endef

xcheck:
	$(call run_xcheck,$(BENCH_RTL) $(XCHECK_SOURCES),xcheck)
	@grep -h 'xcheck_tb.sv.*is\|XCHECK' $(XCHECK_DIR)/xcheck.log || true
	@test "$$(cat $(XCHECK_DIR)/xcheck.status)" = 0 && grep -qx 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# A clock-gate model whose output is always unknown leaves the AXI slave
# unknown, which the check must report
xcheck-selftest:
	mkdir -p $(XCHECK_DIR)
	sed "s/assign GCLK = CLK & enable_latch;/assign GCLK = 1'bx;/" tb/kit_cells.v > $(XCHECK_DIR)/kit_cells_unknown.v
	! cmp -s tb/kit_cells.v $(XCHECK_DIR)/kit_cells_unknown.v
	$(call run_xcheck,$(BENCH_RTL) $(XCHECK_DIR)/kit_cells_unknown.v tb/xcheck_tb.sv,selftest)
	@if [ "$$(cat $(XCHECK_DIR)/selftest.status)" = 0 ] || ! grep -q 'awready/wready/arready is' $(XCHECK_DIR)/selftest.log; then \
	  echo "xcheck-selftest: the unknown clock gate went unnoticed"; exit 1; fi
	@echo "xcheck-selftest: the unknown clock gate is reported"

# The same check on a netlist, from unknown flops with the kit's cell models. The cell list and GATE_SIM
# come from the top-level Makefile, so this target runs from there only.
XCHECK_NETLIST ?= $(FINAL_DIR)/valencia_pfa.v
XCHECK_NETLIST_NAME ?= $(notdir $(patsubst %/,%,$(dir $(XCHECK_NETLIST))))

xcheck-netlist: $(SCAN_DIR)/cells.f
	@test -f "$(XCHECK_NETLIST)" || { echo "xcheck-netlist: no netlist $(XCHECK_NETLIST)"; exit 1; }
	mkdir -p $(XCHECK_DIR)
	{ cat $(SCAN_DIR)/cells.f; realpath models/*.v $(XCHECK_NETLIST) tb/xcheck_tb.sv; } > $(XCHECK_DIR)/$(XCHECK_NETLIST_NAME).f
	status=0; $(GATE_SIM) -f $(XCHECK_DIR)/$(XCHECK_NETLIST_NAME).f --top xcheck_tb +period_ns=$(BENCH_PERIOD_NS) \
	  > $(XCHECK_DIR)/$(XCHECK_NETLIST_NAME).log 2>&1 || status=$$?; echo $$status > $(XCHECK_DIR)/$(XCHECK_NETLIST_NAME).status
	@grep -h 'xcheck_tb.sv.*is\|XCHECK' $(XCHECK_DIR)/$(XCHECK_NETLIST_NAME).log || true
	@test "$$(cat $(XCHECK_DIR)/$(XCHECK_NETLIST_NAME).status)" = 0 && grep -qx 'XCHECK PASS' $(XCHECK_DIR)/$(XCHECK_NETLIST_NAME).log

# A copy of the netlist whose clock gates give unknown clocks must be reported
xcheck-netlist-selftest: $(SCAN_DIR)/cells.f
	@test -f "$(XCHECK_NETLIST)" || { echo "xcheck-netlist-selftest: no netlist $(XCHECK_NETLIST)"; exit 1; }
	mkdir -p $(XCHECK_DIR)/bad
	sed 's/^\( *\)ICGx[0-9p]*_ASAP7_75t_[A-Z]* /\1unknown_clock_gate /' $(XCHECK_NETLIST) > $(XCHECK_DIR)/bad/valencia_pfa.v
	! cmp -s $(XCHECK_NETLIST) $(XCHECK_DIR)/bad/valencia_pfa.v
	{ cat $(SCAN_DIR)/cells.f; realpath models/*.v $(XCHECK_DIR)/bad/valencia_pfa.v tests/cases/xcheck_unknown_clock_gate.v \
	  tb/xcheck_tb.sv; } > $(XCHECK_DIR)/bad/netlist.f
	status=0; $(GATE_SIM) -f $(XCHECK_DIR)/bad/netlist.f --top xcheck_tb +period_ns=$(BENCH_PERIOD_NS) \
	  > $(XCHECK_DIR)/bad/netlist.log 2>&1 || status=$$?; echo $$status > $(XCHECK_DIR)/bad/netlist.status
	@if [ "$$(cat $(XCHECK_DIR)/bad/netlist.status)" = 0 ] || ! grep -q 'awready/wready/arready is' $(XCHECK_DIR)/bad/netlist.log; then \
	  echo "xcheck-netlist-selftest: the unknown clock gates went unnoticed"; exit 1; fi
	@echo "xcheck-netlist-selftest: the unknown clock gates are reported"
