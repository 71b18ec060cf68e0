# Tools of the flow: synthesis with gatesyn, placement and routing with laypnr
# Included by the top-level Makefile; nothing outside tools/ names these programs.

SYNTH_TOOL ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr

# Four-state simulator of the bench's reset check (make xcheck)
SIM_FOUR_STATE ?= poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps --seed 1

# Synthesis
$(NETLIST): $(RTL_FILES) tools/synth.tcl constraints/func.sdc $(KIT_STAMP)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl $(KIT_DIR) $(SYNTH_DIR) $(BANKS) $(THREADS) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h "FLOW-040\|FLOW-042" $(SYNTH_DIR)/synth.log

# Layout runs OpenROAD-flow-scripts with the router in place of openroad. laypnr treats a latency set on a
# clock pin as ideal unless the tree is asked to build it (the SRAM clocks, flow/cts_pre.tcl).
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE) CTS_TOOL_ARGS=-latency_as_skew

# Repair settings that laypnr keeps in the database, set once after the floorplan (flow/scan_swap.tcl)
export REPAIR_SETTINGS_TCL = $(CURDIR)/tools/repair_settings.tcl

# Equivalence with eqcheck (README.rst, Equivalence)
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real build folder
# with its inputs one level below.
EQUIV_TOOL ?= eqcheck
EQUIV_DIR = $(realpath $(BUILD))/flow/equiv
EQUIV_BUDGET_S ?= 3600
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(realpath $(KIT_DIR))/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
  $(foreach sram,fakeram_256x64 fakeram7_128x64 fakeram7_64x256,$(realpath $(KIT_DIR))/lib/NLDM/$(sram).lib)

$(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref_full.v &: $(RTL_FILES) $(KIT_STAMP)
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top valencia_pfa -G BANKS=$(BANKS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --findings $(@D)/ref_full.findings -o $(@D)/ref_full.v $(RTL_FILES) > $(@D)/ref_full.log 2>&1
	$(SYNTH_TOOL) ref --top valencia_pfa -G BANKS=$(BANKS) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $(@D)/ref.v $(RTL_FILES) > $(@D)/ref.log 2>&1

# Job file and run: $(1) is the candidate in $(EQUIV_DIR)/in, $(2) the reference
define equiv_job
input_paths:
  - ['in/$(2).v', 'in/$(2).v.boxes']
  - ['in/$(1).v', 'in/$(2).v.boxes']
verilog_design1_top: 'valencia_pfa'
verilog_design2_top: 'valencia_pfa'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['$(realpath $(BUILD))/flow/synth/stages']
budget_wall_s: $(EQUIV_BUDGET_S)
threads: $(THREADS)
report_json: $(1).json
log_file: $(1).log
endef
comma := ,
space := $(subst x,,x x)

define run_equiv
$(file >$(EQUIV_DIR)/$(1).yaml,$(call equiv_job,$(1),$(2)))
cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config $(1).yaml > $(1).out 2>&1
endef

.PHONY: equiv equiv-synth equiv-selftest
equiv: last-netlist $(EQUIV_DIR)/in/ref.v
	$(call run_equiv,layout,ref) || (tail -3 $(EQUIV_DIR)/layout.out; exit 1)
	grep -o "Verdict: [A-Z]* (exit 0)" $(EQUIV_DIR)/layout.out

equiv-synth: $(NETLIST) $(EQUIV_DIR)/in/ref_full.v
	cp $(NETLIST) $(EQUIV_DIR)/in/synth.v
	$(call run_equiv,synth,ref_full) || (tail -3 $(EQUIV_DIR)/synth.out; exit 1)
	grep -o "Verdict: [A-Z]* (exit 0)" $(EQUIV_DIR)/synth.out

# A copy of the layout's netlist with one gate changed must be found unequal (exit 1)
equiv-selftest: last-netlist $(EQUIV_DIR)/in/ref.v
	sed -f tests/cases/equiv_changed_gate.sed $(EQUIV_DIR)/in/layout.v > $(EQUIV_DIR)/in/changed.v
	if cmp -s $(EQUIV_DIR)/in/layout.v $(EQUIV_DIR)/in/changed.v; then
	  echo "equiv-selftest: no inverter found to change"; exit 1
	fi
	status=0
	$(call run_equiv,changed,ref) || status=$$?
	if [ $$status -ne 1 ]; then
	  tail -3 $(EQUIV_DIR)/changed.out; echo "equiv-selftest: exit $$status, where 1 was due"; exit 1
	fi
	grep -o "Verdict: [A-Z -]* (exit 1)" $(EQUIV_DIR)/changed.out
	echo "equiv-selftest: the changed netlist is found unequal"

# Gate-level simulation with Poppy, in four states from unknown flops, without the cells' delays. It takes
# -f FILES and --top.
GATE_SIM_THREADS ?= 4
GATE_SIM = poppy sim -nospecify --threads $(GATE_SIM_THREADS) --seed 1

# The four tools come with the machine and cannot be installed from a registry
.PHONY: tools-present
tools-present:
	for program in $(SYNTH_TOOL) $(PNR_EXE) $(EQUIV_TOOL) poppy; do
	  command -v $$program > /dev/null || { echo "tools-present: $$program is not installed"; exit 1; }
	done
	$(SYNTH_TOOL) --version | head -1
	$(PNR_EXE) -version | head -1
	$(EQUIV_TOOL) --version | head -1
	poppy --version | head -1
