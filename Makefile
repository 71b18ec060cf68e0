# Valencia-PFA

SHELL := bash
.ONESHELL:
.SHELLFLAGS := -eo pipefail -c

BANKS ?= 32
THREADS ?= 8
BUILD := $(CURDIR)/build

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
KIT_SOURCE ?= $(FLOW_HOME)/platforms/asap7
KIT_DIR := $(BUILD)/kit/asap7
KIT_STAMP := $(BUILD)/kit/asap7.stamp
SYNTH_DIR := $(BUILD)/flow/synth
NETLIST := $(SYNTH_DIR)/valencia_pfa.v

include tools/tools.mk

# ------------------------------------------------------------------------------
# Seven-metal kit
# ------------------------------------------------------------------------------

.PHONY: kit check-kit check-kit-selftest
kit: $(KIT_STAMP)

$(KIT_STAMP): flow/make_kit.py
	python3 flow/make_kit.py $(KIT_SOURCE) $(KIT_DIR)
	touch $@

check-kit: $(KIT_STAMP)
	python3 scripts/check_kit.py $(KIT_SOURCE) $(KIT_DIR)

# A copy with a moved track must fail the check
check-kit-selftest: $(KIT_STAMP)
	@rm -rf $(BUILD)/flow/kit_bad
	mkdir -p $(BUILD)/flow
	cp -a $(KIT_DIR) $(BUILD)/flow/kit_bad
	sed -i -f tests/cases/kit_moved_track.sed $(BUILD)/flow/kit_bad/openRoad/make_tracks.tcl
	if python3 scripts/check_kit.py $(KIT_SOURCE) $(BUILD)/flow/kit_bad > $(BUILD)/flow/kit_bad.log; then
	  echo "check-kit-selftest: the bad copy passed"; exit 1
	fi
	grep "FAIL openRoad/make_tracks.tcl" $(BUILD)/flow/kit_bad.log
	echo "check-kit-selftest: the bad copy fails as it should"

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth
synth: $(NETLIST)
	@grep -E "^(cells|registers|area)" $(SYNTH_DIR)/results.txt

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

FLOW_WORK := $(BUILD)/flow/orfs
RESULTS := $(FLOW_WORK)/results/asap7/valencia_pfa/base
OUTLINE_FILE := $(BUILD)/flow/outline.mk
PLACED_DEF := $(BUILD)/flow/placed.def

# This list replaces the platform's, so it repeats it. DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG*

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
  PROJECT_DIR=$(CURDIR) BUILD_DIR=$(BUILD) NETLIST=$(NETLIST) OUTLINE_FILE=$(OUTLINE_FILE) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" $(PNR_FLOW_VARS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: outline floorplan place place-repair placed-def picture report-placed
outline: $(OUTLINE_FILE)

$(OUTLINE_FILE): $(NETLIST) flow/outline.tcl $(KIT_STAMP)
	PLATFORM_DIR=$(KIT_DIR) NETLIST=$(NETLIST) OUTLINE_FILE=$@ $(PNR_EXE) -exit -no_init flow/outline.tcl \
	  > $(@D)/outline.log 2>&1 || (tail -20 $(@D)/outline.log; exit 1)
	head -2 $@

# The flow takes the netlist and constraints as its synthesis results; a new copy restarts it
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cp $< $@
	rm -f $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.sdc: constraints/func.sdc
	mkdir -p $(RESULTS)
	cp $< $@
	rm -f $(RESULTS)/1_synth.odb

floorplan: $(OUTLINE_FILE) $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan

place: $(OUTLINE_FILE) $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(FLOW) place

placed-def: $(PLACED_DEF)

# The flow decides itself whether placement is up to date, so the DEF is written each time
$(PLACED_DEF): place flow/write_def.tcl
	ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$@ $(PNR_EXE) -exit -no_init flow/write_def.tcl > $(BUILD)/flow/placed_def.log 2>&1

# Timing repair on the placed design, to see what the RTL can reach before the tree
place-repair: place
	$(FLOW) place_repair_timing
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_place_repair \
	  TIMING_STAGE=3_6_place_repair_timing TIMING_SDC=3_place TIMING_REPORT=$(BUILD)/flow/timing_place_repair.txt

report-placed: place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_placed \
	  TIMING_STAGE=3_place TIMING_SDC=3_place TIMING_REPORT=$(BUILD)/flow/timing_placed.txt

picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT_DIR) DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$(BUILD)/flow/placed.png \
	  openroad -exit -no_init flow/picture.tcl > $(BUILD)/flow/picture.log 2>&1 || (tail $(BUILD)/flow/picture.log; exit 1)
	echo $(BUILD)/flow/placed.png

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

.PHONY: checks check-floorplan check-floorplan-selftest
checks: check-kit check-kit-selftest check-floorplan check-floorplan-selftest

check-floorplan: $(PLACED_DEF)
	@PLATFORM_DIR=$(KIT_DIR) DEF_FILE=$(PLACED_DEF) openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(BUILD)/flow/check_floorplan.log 2>&1 || (grep check_floorplan $(BUILD)/flow/check_floorplan.log; exit 1)
	grep check_floorplan $(BUILD)/flow/check_floorplan.log

# The placed design with four faults put in must fail on each of them
check-floorplan-selftest: $(PLACED_DEF)
	@PLATFORM_DIR=$(KIT_DIR) DEF_FILE=$(PLACED_DEF) BAD_DEF_FILE=$(BUILD)/flow/floorplan_bad.def \
	  openroad -exit -no_init tests/cases/floorplan_faults.tcl > $(BUILD)/flow/floorplan_bad.log 2>&1
	if PLATFORM_DIR=$(KIT_DIR) DEF_FILE=$(BUILD)/flow/floorplan_bad.def openroad -exit -no_init \
	    scripts/check_floorplan.tcl > $(BUILD)/flow/check_floorplan_bad.log 2>&1; then
	  echo "check-floorplan-selftest: the bad layout passed"; exit 1
	fi
	for fault in "lies in the keep-out" "is not on the west edge" "stacked banks" "scan flops are in no chain"; do
	  grep "FAIL.*$$fault" $(BUILD)/flow/check_floorplan_bad.log
	done
	echo "check-floorplan-selftest: the bad layout fails on each fault"

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK) $(OUTLINE_FILE) $(PLACED_DEF)
