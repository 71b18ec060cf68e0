# Valencia-PFA

SHELL := bash
.ONESHELL:
.SHELLFLAGS := -eo pipefail -c

BANKS ?= 32
THREADS ?= 8
PYTHON_EXE ?= python3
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
REPORTS := $(FLOW_WORK)/reports/asap7/valencia_pfa/base
OUTLINE_FILE := $(BUILD)/flow/outline.mk
PLACED_DEF := $(BUILD)/flow/placed.def
FINAL_DIR := $(BUILD)/flow/final

# The last stage that the flow has saved
LAST_ODB = $(lastword $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_route.odb $(RESULTS)/6_final.odb))

# This list replaces the platform's, so it repeats it. DFFHQx4 and DFFLQx4 have no scan twin.
# The full adder has an arc from one output to the other (CON to SN), which the hand-off models leave out.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* ICG* FAx1_*

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
  PROJECT_DIR=$(CURDIR) BUILD_DIR=$(BUILD) NETLIST=$(NETLIST) OUTLINE_FILE=$(OUTLINE_FILE) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" $(PNR_FLOW_VARS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: outline floorplan place cts grt route final last-netlist congestion-picture place-repair placed-def picture \
  final-picture report-placed
outline: $(OUTLINE_FILE)

$(OUTLINE_FILE): $(NETLIST) flow/outline.tcl $(KIT_STAMP)
	PLATFORM_DIR=$(KIT_DIR) NETLIST=$(NETLIST) OUTLINE_FILE=$@ $(PNR_EXE) -exit -no_init flow/outline.tcl \
	  > $(@D)/outline.log 2>&1 || (tail -20 $(@D)/outline.log; exit 1)
	head -2 $@

# The flow takes the netlist and constraints as its synthesis results; a changed copy restarts it
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	if cmp -s $< $@; then touch $@; else cp $< $@; rm -f $(RESULTS)/1_synth.odb; fi

$(RESULTS)/1_2_yosys.sdc: constraints/func.sdc
	mkdir -p $(RESULTS)
	if cmp -s $< $@; then touch $@; else cp $< $@; rm -f $(RESULTS)/1_synth.odb; fi

floorplan: $(OUTLINE_FILE) $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan

place: $(OUTLINE_FILE) $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(FLOW) place

cts grt route: $(OUTLINE_FILE) $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(FLOW) $@

# Fill, final report and the merged GDS of the flow, then the views that sign-off reads
final: $(OUTLINE_FILE) $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(FLOW) finish
	$(MAKE) --no-print-directory final-views

# The routed layout repaired again by flow/route_eco.tcl from the saved 5_2_route.odb, then fill, the final
# report, the GDS and the views. Placement, the clock tree and the first routing are not run again.
.PHONY: route-eco final-views
route-eco:
	test -f $(RESULTS)/5_2_route.odb || (echo "route-eco: no routed layout, run make route first"; exit 1)
	$(FLOW) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	$(MAKE) --no-print-directory final-views

final-views:
	mkdir -p $(FINAL_DIR)
	ODB_FILE=$(RESULTS)/6_final.odb DEF_FILE=$(FINAL_DIR)/valencia_pfa.def $(PNR_EXE) -exit -no_init flow/write_def.tcl \
	  > $(FINAL_DIR)/def.log 2>&1 || (tail $(FINAL_DIR)/def.log; exit 1)
	$(PYTHON_EXE) flow/finish_gds.py $(RESULTS)/6_final.gds $(FINAL_DIR)/valencia_pfa.gds $(KIT_SOURCE)/KLayout/asap7.lyp
	ODB_FILE=$(RESULTS)/6_final.odb SOURCES_FILE=$(FINAL_DIR)/power_sources.toml $(PNR_EXE) -exit -no_init \
	  flow/power_sources.tcl > $(FINAL_DIR)/power_sources.log 2>&1 || (tail $(FINAL_DIR)/power_sources.log; exit 1)
	grep "power_sources:" $(FINAL_DIR)/power_sources.log

# Sign-off's power sources, which the configuration includes, follow the final layout's M7 straps
SOURCES_FILE := signoff/valencia_pfa.sources.toml

.PHONY: power-sources
power-sources:
	test -f $(FINAL_DIR)/power_sources.toml || (echo "power-sources: run make final first"; exit 1)
	cmp -s $(FINAL_DIR)/power_sources.toml $(SOURCES_FILE) || cp $(FINAL_DIR)/power_sources.toml $(SOURCES_FILE)
	grep -c '"M7"' $(SOURCES_FILE)

# ------------------------------------------------------------------------------
# Hand-off views for the parent
# ------------------------------------------------------------------------------

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typical fast
FINAL_ODB := $(RESULTS)/6_final.odb
HANDOFF_PNR = $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS)

.PHONY: handoff handoff-check handoff-check-selftest handoff-compare handoff-clock handoff-scan handoff-figures

# Each corner has a session of its own, and the model's SDC has no driving cells
handoff:
	for file in $(FINAL_ODB) $(FINAL_DIR)/valencia_pfa.def $(FINAL_DIR)/valencia_pfa.gds; do
	  test -f $$file || { echo "handoff: no $$file, run make final first"; exit 1; }
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK) $(HANDOFF_DIR)/kit
	sed '/^\s*set_driving_cell /d' constraints/func.sdc > $(HANDOFF_WORK)/model.sdc
	for corner in $(HANDOFF_CORNERS); do
	  PLATFORM_DIR=$(KIT_DIR) ODB_FILE=$(FINAL_ODB) SDC_FILE=$(HANDOFF_WORK)/model.sdc CORNER=$$corner \
	    HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_PNR) flow/handoff.tcl > $(HANDOFF_WORK)/$$corner.log 2>&1 \
	    || { tail $(HANDOFF_WORK)/$$corner.log; exit 1; }
	  grep "handoff:" $(HANDOFF_WORK)/$$corner.log
	done

	for corner in $(HANDOFF_CORNERS); do
	  python3 flow/mark_estimates.py $(HANDOFF_DIR)/valencia_pfa_$$corner.lib $(HANDOFF_WORK)/sram_ports_$$corner.txt
	done

	# Constraints by mode, with the reference pins of this layout
	for mode in func shift; do
	  PLATFORM_DIR=$(KIT_DIR) ODB_FILE=$(FINAL_ODB) SPEF_FILE=$(HANDOFF_DIR)/valencia_pfa_slow.spef \
	    SDC_FILE=constraints/$$mode.sdc MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_PNR) flow/handoff_sdc.tcl \
	    > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 || { tail $(HANDOFF_WORK)/sdc_$$mode.log; exit 1; }
	  grep "handoff:" $(HANDOFF_WORK)/sdc_$$mode.log
	done

	# Abstract, pin order and layout
	python3 flow/abstract_lef.py $(HANDOFF_WORK)/valencia_pfa_raw.lef $(SOURCES_FILE) $(HANDOFF_DIR)/valencia_pfa.lef \
	  | tee $(HANDOFF_WORK)/abstract.log
	python3 scripts/pin_order.py $(FINAL_DIR)/valencia_pfa.def $(HANDOFF_DIR)/valencia_pfa_pins.txt \
	  | tee $(HANDOFF_WORK)/pin_order.log
	cp $(FINAL_DIR)/valencia_pfa.gds $(HANDOFF_DIR)/

	# Seven-metal set-up, tried once as the parent runs it
	cp flow/seven_metal_setup.sh flow/make_kit.py scripts/check_kit.py $(HANDOFF_DIR)/kit/
	$(HANDOFF_DIR)/kit/seven_metal_setup.sh $(KIT_SOURCE) $(HANDOFF_WORK)/kit_trial | tail -1
	rm -rf $(HANDOFF_WORK)/kit_trial
	ls $(HANDOFF_DIR)

# Port names and counts agree among the views, nothing lies above M7, and the keep-out is free
handoff-check:
	$(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF_DIR) $(KIT_SOURCE)/KLayout/asap7.lyp

# The views with one pin taken out of the abstract, a DEF with two west pins swapped, and a model made
# 5 ps optimistic at one port must each fail their check
handoff-check-selftest:
	rm -rf $(HANDOFF_WORK)/bad
	mkdir -p $(HANDOFF_WORK)/bad/views
	for view in $(HANDOFF_DIR)/valencia_pfa*; do ln -s $$view $(HANDOFF_WORK)/bad/views/; done
	rm $(HANDOFF_WORK)/bad/views/valencia_pfa.lef
	python3 tests/cases/lef_drop_pin.py $(HANDOFF_DIR)/valencia_pfa.lef $(HANDOFF_WORK)/bad/views/valencia_pfa.lef 'scan_out[7]'
	if $(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF_WORK)/bad/views $(KIT_SOURCE)/KLayout/asap7.lyp \
	    > $(HANDOFF_WORK)/bad/views.log; then
	  echo "handoff-check-selftest: the views with a missing pin passed"; exit 1
	fi
	grep "FAIL scan_out\[7\] is missing from the LEF" $(HANDOFF_WORK)/bad/views.log

	python3 tests/cases/def_swap_pins.py $(FINAL_DIR)/valencia_pfa.def $(HANDOFF_WORK)/bad/pins.def \
	  'pl_rd_req_valid[0]' 'pl_rd_req_ready[0]'
	if python3 scripts/pin_order.py $(HANDOFF_WORK)/bad/pins.def $(HANDOFF_WORK)/bad/pins.txt > $(HANDOFF_WORK)/bad/pins.log; then
	  echo "handoff-check-selftest: the swapped pins passed"; exit 1
	fi
	grep "FAIL west edge, pin 0: pl_rd_req_ready\[0\]" $(HANDOFF_WORK)/bad/pins.log

	test -f $(HANDOFF_DIR)/compare/slack_model_slow.txt || { echo "handoff-check-selftest: run make handoff-compare first"; exit 1; }
	awk '$$1 == "pl_wr_valid[0]" { $$3 = $$3 + 5 } { print }' $(HANDOFF_DIR)/compare/slack_model_slow.txt \
	  > $(HANDOFF_WORK)/bad/slack_model_slow.txt
	if python3 scripts/compare_model.py compare $(HANDOFF_DIR)/compare/slack_flat_slow.txt \
	    $(HANDOFF_WORK)/bad/slack_model_slow.txt slow > $(HANDOFF_WORK)/bad/compare.log; then
	  echo "handoff-check-selftest: the optimistic model passed"; exit 1
	fi
	grep "FAIL slow: pl_wr_valid\[0\] setup rise: the model is 5.0 ps optimistic" $(HANDOFF_WORK)/bad/compare.log
	echo "handoff-check-selftest: each bad view fails its check"

# Each port's slack from the timing model against the flat block's, at the port budgets
handoff-compare:
	mkdir -p $(HANDOFF_DIR)/compare
	python3 scripts/compare_model.py wrapper $(HANDOFF_DIR)/valencia_pfa.v $(HANDOFF_DIR)/compare/wrapper.v
	status=0
	for corner in $(HANDOFF_CORNERS); do
	  for view in flat model; do
	    VIEW=$$view CORNER=$$corner PLATFORM_DIR=$(KIT_DIR) ODB_FILE=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF_DIR) \
	      $(HANDOFF_PNR) scripts/compare_model.tcl > $(HANDOFF_DIR)/compare/$${view}_$$corner.log 2>&1 \
	      || { tail -3 $(HANDOFF_DIR)/compare/$${view}_$$corner.log; exit 1; }
	  done
	  python3 scripts/compare_model.py compare $(HANDOFF_DIR)/compare/slack_flat_$$corner.txt \
	    $(HANDOFF_DIR)/compare/slack_model_$$corner.txt $$corner | tee $(HANDOFF_DIR)/compare/$$corner.txt || status=1
	done
	exit $$status

# Insertion delay and skew of the final tree in functional mode, by the project's clock tree check
handoff-clock:
	mkdir -p $(HANDOFF_DIR)/clock
	status=0
	for corner in $(HANDOFF_CORNERS); do
	  PLATFORM_DIR=$(KIT_DIR) ODB_FILE=$(FINAL_ODB) SDC_FILE=constraints/func.sdc MODE=func CORNER=$$corner \
	    REPORT_DIR=$(HANDOFF_DIR)/clock $(HANDOFF_PNR) scripts/check_clock_tree.tcl \
	    > $(HANDOFF_DIR)/clock/clock_tree_$$corner.log 2>&1 || status=1
	  grep "check_clock_tree:" $(HANDOFF_DIR)/clock/clock_tree_$$corner.log
	done
	rm -f $(HANDOFF_DIR)/clock/*.spef
	exit $$status

# Scan chains of the hand-off netlist
handoff-scan:
	python3 scripts/scan_chains.py $(HANDOFF_DIR)/valencia_pfa.v $(HANDOFF_WORK)/chains | tail -1
	grep "^chain " $(HANDOFF_WORK)/chains/chains.txt

# Every figure of the integration notes
handoff-figures:
	status=0
	for target in handoff-check handoff-clock handoff-scan handoff-compare; do
	  $(MAKE) --no-print-directory $$target || { echo "handoff-figures: $$target FAILED"; status=1; }
	done
	grep -h "abstract_lef:\|pin_order:" $(HANDOFF_WORK)/abstract.log $(HANDOFF_WORK)/pin_order.log
	exit $$status

# Current at each feed point of each rail, from the drop check of a sign-off run (the whole run by default)
FEED_IR ?= $(SIGNOFF_OUT)/whole/ir
FEED_DIR := $(BUILD)/feed

.PHONY: feed-currents feed-currents-selftest
feed-currents:
	for net in VDD VSS; do
	  python3 scripts/feed_currents.py $(SOURCES_FILE) $(FEED_IR) $$net
	done

# A feed point moved off its strap, and a current report with a cut line, must each fail
feed-currents-selftest:
	rm -rf $(FEED_DIR)
	mkdir -p $(FEED_DIR)/ir
	sed '0,/"M7", 19.080, 19.080/s//"M7", 21.080, 19.080/' $(SOURCES_FILE) > $(FEED_DIR)/moved.toml
	! cmp -s $(FEED_DIR)/moved.toml $(SOURCES_FILE)
	if python3 scripts/feed_currents.py $(FEED_DIR)/moved.toml $(FEED_IR) VDD > $(FEED_DIR)/moved.log 2>&1; then
	  echo "feed-currents-selftest: a point off its strap passed"; exit 1
	fi
	grep "FAIL no M7 node" $(FEED_DIR)/moved.log
	head -1000 $(FEED_IR)/VDD.current.csv > $(FEED_DIR)/ir/VDD.current.csv
	echo "M7,19.0800" >> $(FEED_DIR)/ir/VDD.current.csv
	if python3 scripts/feed_currents.py $(SOURCES_FILE) $(FEED_DIR)/ir VDD > $(FEED_DIR)/cut.log 2>&1; then
	  echo "feed-currents-selftest: a cut report passed"; exit 1
	fi
	grep "FAIL .* is not parsed" $(FEED_DIR)/cut.log
	echo "feed-currents-selftest: a moved point and a cut report fail as they should"

# Netlist of the last stage reached, and the copy for the equivalence check
last-netlist:
	test -n "$(LAST_ODB)" || (echo "last-netlist: nothing is placed yet"; exit 1)
	mkdir -p $(FINAL_DIR) $(EQUIV_DIR)/in
	ODB_FILE=$(LAST_ODB) NETLIST_FILE=$(FINAL_DIR)/valencia_pfa.v EQUIV_NETLIST_FILE=$(EQUIV_DIR)/in/layout.v \
	  $(PNR_EXE) -exit -no_init flow/write_netlist.tcl > $(FINAL_DIR)/netlist.log 2>&1 || (tail $(FINAL_DIR)/netlist.log; exit 1)
	echo "last-netlist: from $(notdir $(LAST_ODB))"

# Global routing congestion, one pixel a gcell: overflow on horizontal layers red, vertical blue
congestion-picture: $(PLACED_DEF)
	$(PYTHON_EXE) flow/congestion_picture.py $(REPORTS)/congestion.rpt $(BUILD)/flow/congestion.png \
	  --def $(PLACED_DEF) --lef-dir $(KIT_DIR)/lef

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
	  IMAGE_WIDTH=2600 openroad -exit -no_init flow/picture.tcl > $(BUILD)/flow/picture.log 2>&1 \
	  || (tail $(BUILD)/flow/picture.log; exit 1)
	echo $(BUILD)/flow/placed.png

# The routed block with its cells, macros and the M6 and M7 grid, small enough for the README
final-picture:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT_DIR) DEF_FILE=$(FINAL_DIR)/valencia_pfa.def SHOW_LAYERS="M6 M7" GRID_ONLY=1 \
	  IMAGE_FILE=$(BUILD)/flow/final.png IMAGE_WIDTH=800 openroad -exit -no_init flow/picture.tcl \
	  > $(BUILD)/flow/final_picture.log 2>&1 || (tail $(BUILD)/flow/final_picture.log; exit 1)
	echo $(BUILD)/flow/final.png

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

CHECK_DIR := $(BUILD)/flow/checks
PENDING := signoff/pending
CLOCK_ODB = $(lastword $(wildcard $(RESULTS)/4_cts.odb $(RESULTS)/5_route.odb $(RESULTS)/6_final.odb))

.PHONY: checks check-floorplan check-floorplan-selftest check-slvt check-slvt-selftest check-clock-tree \
  check-clock-tree-selftest check-gds-layers check-gds-layers-selftest check-grid-tracks check-grid-tracks-selftest \
  check-flow check-flow-selftest
checks: check-kit check-kit-selftest check-floorplan check-floorplan-selftest check-slvt check-slvt-selftest \
  check-clock-tree check-clock-tree-selftest check-grid-tracks check-grid-tracks-selftest check-flow check-flow-selftest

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

# SLVT share of the last netlist
check-slvt: last-netlist
	python3 scripts/check_slvt.py $(FINAL_DIR)/valencia_pfa.v

# The same netlist with every LVT cell made SLVT must fail
check-slvt-selftest: last-netlist
	mkdir -p $(CHECK_DIR)
	sed -f tests/cases/slvt_all_low.sed $(FINAL_DIR)/valencia_pfa.v > $(CHECK_DIR)/slvt_bad.v
	if python3 scripts/check_slvt.py $(CHECK_DIR)/slvt_bad.v > $(CHECK_DIR)/slvt_bad.log; then
	  echo "check-slvt-selftest: the bad netlist passed"; exit 1
	fi
	grep "FAIL SLVT takes" $(CHECK_DIR)/slvt_bad.log
	echo "check-slvt-selftest: the bad netlist fails as it should"

# Clock slew, skew and insertion delay of the last layout with a tree, in each mode at each corner
check-clock-tree:
	test -n "$(CLOCK_ODB)" || (echo "check-clock-tree: no clock tree is built yet"; exit 1)
	mkdir -p $(CHECK_DIR)
	status=0
	for mode in func shift; do
	  for corner in slow typical fast; do
	    PLATFORM_DIR=$(KIT_DIR) ODB_FILE=$(CLOCK_ODB) SDC_FILE=constraints/$$mode.sdc MODE=$$mode CORNER=$$corner REPORT_DIR=$(CHECK_DIR) \
	      $(PNR_EXE) -exit -no_init scripts/check_clock_tree.tcl > $(CHECK_DIR)/clock_tree_$${mode}_$${corner}.log 2>&1 || status=1
	    grep "check_clock_tree:" $(CHECK_DIR)/clock_tree_$${mode}_$${corner}.log
	  done
	done
	exit $$status

# A tree with a weak leaf buffer, an inverting leaf and a register taken off the tree must fail on each. The
# faults go into the tree before routing, whose wires would no longer fit the changed cells.
check-clock-tree-selftest:
	test -f $(RESULTS)/4_cts.odb || (echo "check-clock-tree-selftest: no clock tree is built yet"; exit 1)
	mkdir -p $(CHECK_DIR)
	ODB_FILE=$(RESULTS)/4_cts.odb BAD_ODB_FILE=$(CHECK_DIR)/clock_tree_bad.odb $(PNR_EXE) -exit -no_init \
	  tests/cases/clock_tree_faults.tcl > $(CHECK_DIR)/clock_tree_faults.log 2>&1
	if PLATFORM_DIR=$(KIT_DIR) ODB_FILE=$(CHECK_DIR)/clock_tree_bad.odb SDC_FILE=constraints/func.sdc MODE=func REPORT_DIR=$(CHECK_DIR) \
	    CORNER=slow $(PNR_EXE) -exit -no_init scripts/check_clock_tree.tcl > $(CHECK_DIR)/clock_tree_bad.log 2>&1; then
	  echo "check-clock-tree-selftest: the bad tree passed"; exit 1
	fi
	for fault in "over the 60 ps slew limit" "odd number of inverters" "register clock pins hang on the tree"; do
	  grep "FAIL.*$$fault" $(CHECK_DIR)/clock_tree_bad.log
	done
	echo "check-clock-tree-selftest: the bad tree fails on each fault"

# Layers of the final GDS, against the installed kit's layer names
check-gds-layers:
	$(PYTHON_EXE) scripts/check_gds_layers.py $(FINAL_DIR)/valencia_pfa.gds $(KIT_SOURCE)/KLayout/asap7.lyp

# A copy with a wire on M8, a via on V7 and a pin label on M9 must fail on each
check-gds-layers-selftest:
	mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) tests/cases/gds_above_m7.py $(FINAL_DIR)/valencia_pfa.gds $(CHECK_DIR)/gds_bad.gds
	if $(PYTHON_EXE) scripts/check_gds_layers.py $(CHECK_DIR)/gds_bad.gds $(KIT_SOURCE)/KLayout/asap7.lyp \
	    > $(CHECK_DIR)/gds_bad.log; then
	  echo "check-gds-layers-selftest: the bad GDS passed"; exit 1
	fi
	for layer in M8 V7 M9; do
	  grep "FAIL .* shapes on $$layer " $(CHECK_DIR)/gds_bad.log
	done
	echo "check-gds-layers-selftest: the bad GDS fails on each layer"

# Share of the M6 and M7 tracks that the power grid of the final layout takes
TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef

check-grid-tracks:
	python3 scripts/check_grid_tracks.py $(FINAL_DIR)/valencia_pfa.def $(TECH_LEF)

# A copy with M7 straps three times as wide must fail
check-grid-tracks-selftest:
	mkdir -p $(CHECK_DIR)
	sed -f tests/cases/grid_wide_m7.sed $(FINAL_DIR)/valencia_pfa.def > $(CHECK_DIR)/grid_bad.def
	if python3 scripts/check_grid_tracks.py $(CHECK_DIR)/grid_bad.def $(TECH_LEF) > $(CHECK_DIR)/grid_bad.log; then
	  echo "check-grid-tracks-selftest: the bad grid passed"; exit 1
	fi
	grep "FAIL the power grid takes .* of the M7 tracks" $(CHECK_DIR)/grid_bad.log
	rm -f $(CHECK_DIR)/grid_bad.def
	echo "check-grid-tracks-selftest: the bad grid fails as it should"

# Port groups by edge: worst input and output slack from sign-off's slack run at the slow corner, with the
# register-to-pin distance and repeaters of a layout
.PHONY: boundary-report boundary-report-selftest
BOUNDARY_ODB ?= $(RESULTS)/6_final.odb
BOUNDARY_TIMING ?= $(SIGNOFF_OUT)/slack/timing/func/SS/sta.tsv
BOUNDARY_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)) \
  $(foreach sram,fakeram_256x64 fakeram7_128x64 fakeram7_64x256,$(KIT_DIR)/lib/NLDM/$(sram).lib)
BOUNDARY_DIR := $(BUILD)/flow/boundary

boundary-report:
	mkdir -p $(BOUNDARY_DIR)
	LIB_FILES="$(BOUNDARY_LIBS)" ODB_FILE=$(BOUNDARY_ODB) REPORT_FILE=$(BOUNDARY_DIR)/layout.tsv \
	  $(PNR_EXE) -exit -no_init scripts/boundary_layout.tcl > $(BOUNDARY_DIR)/layout.log 2>&1 \
	  || (tail $(BOUNDARY_DIR)/layout.log; exit 1)
	$(PYTHON_EXE) scripts/boundary_report.py $(BOUNDARY_DIR)/layout.tsv $(BOUNDARY_TIMING)

# Timing without its output ends must fail
boundary-report-selftest: boundary-report
	grep -v "output setup" $(BOUNDARY_TIMING) > $(BOUNDARY_DIR)/timing_bad.tsv
	if $(PYTHON_EXE) scripts/boundary_report.py $(BOUNDARY_DIR)/layout.tsv $(BOUNDARY_DIR)/timing_bad.tsv \
	  > $(BOUNDARY_DIR)/bad.log 2>&1; then
	  echo "boundary-report-selftest: timing without outputs passed"; exit 1
	fi
	grep "FAIL no output setup slack" $(BOUNDARY_DIR)/bad.log
	echo "boundary-report-selftest: timing without outputs fails as it should"

# Worst setup path from a group of input ports, in full, at the slow corner with sign-off's parasitics
# (PORTS, for example 's_axi_araddr*'; PORT_PATHS_ODB and PORT_PATHS_SPEF for another layout)
.PHONY: port-paths
PORTS ?= s_axi_araddr*
PORT_PATHS_ODB ?= $(RESULTS)/6_final.odb
PORT_PATHS_SPEF ?= $(SIGNOFF_OUT)/whole/parasitics/SS.spef
port-paths:
	mkdir -p $(BOUNDARY_DIR)
	PLATFORM_DIR=$(KIT_DIR) ODB_FILE=$(PORT_PATHS_ODB) SPEF_FILE=$(PORT_PATHS_SPEF) SDC_FILE=constraints/func.sdc \
	  PORTS='$(PORTS)' $(PNR_EXE) -exit -no_init -threads 2 scripts/port_paths.tcl > $(BOUNDARY_DIR)/port_paths.log 2>&1 \
	  || { tail $(BOUNDARY_DIR)/port_paths.log; exit 1; }
	grep "port_paths:" $(BOUNDARY_DIR)/port_paths.log

# Constraints, macros, supplies, routing and slack of the last stage, in each mode at the slow and fast corners
check-flow:
	test -n "$(LAST_ODB)" || (echo "check-flow: nothing is placed yet"; exit 1)
	mkdir -p $(CHECK_DIR)
	status=0
	for mode in func shift; do
	  for corner in slow fast; do
	    PLATFORM_DIR=$(KIT_DIR) ODB_FILE=$(LAST_ODB) SDC_FILE=constraints/$$mode.sdc MODE=$$mode CORNER=$$corner \
	      PENDING_FILE=$(PENDING) REPORT_DIR=$(CHECK_DIR) DRC_REPORT=$(REPORTS)/5_route_drc.rpt \
	      $(PNR_EXE) -exit -no_init scripts/check_flow.tcl > $(CHECK_DIR)/flow_$${mode}_$${corner}.log 2>&1 || status=1
	    grep "check_flow:" $(CHECK_DIR)/flow_$${mode}_$${corner}.log
	  done
	done
	exit $$status

# A copy of the last stage with a macro on another, a supply pin off its net, a port that meets logic beside
# its buffer and, once routed, a net without wires, read with constraints that name missing ports, must fail
# on each
check-flow-selftest:
	test -n "$(LAST_ODB)" || (echo "check-flow-selftest: nothing is placed yet"; exit 1)
	mkdir -p $(CHECK_DIR)
	ODB_FILE=$(LAST_ODB) BAD_ODB_FILE=$(CHECK_DIR)/flow_bad.odb $(PNR_EXE) -exit -no_init \
	  tests/cases/flow_faults.tcl > $(CHECK_DIR)/flow_faults.log 2>&1
	sed -f tests/cases/flow_unmatched_ports.sed constraints/func.sdc > $(CHECK_DIR)/flow_bad.sdc
	if PLATFORM_DIR=$(KIT_DIR) ODB_FILE=$(CHECK_DIR)/flow_bad.odb SDC_FILE=$(CHECK_DIR)/flow_bad.sdc MODE=func \
	    CORNER=slow PENDING_FILE=/dev/null REPORT_DIR=$(CHECK_DIR) DRC_REPORT=$(REPORTS)/5_route_drc.rpt \
	    $(PNR_EXE) -exit -no_init scripts/check_flow.tcl > $(CHECK_DIR)/flow_bad.log 2>&1; then
	  echo "check-flow-selftest: the bad stage passed"; exit 1
	fi
	faults=("matches nothing" "check_setup is not clean" "overlaps" "is not on a POWER net" "have no buffer of their own")
	if grep -q "routed net" $(CHECK_DIR)/flow_faults.log; then faults+=("is not routed"); fi
	for fault in "$${faults[@]}"; do
	  grep -m 2 "FAIL.*$$fault" $(CHECK_DIR)/flow_bad.log
	done
	echo "check-flow-selftest: the bad stage fails on each fault"

# Setup slack of the final layout, endpoint by endpoint, in the repair's session, the flow check and sign-off
# (func, slow corner). Sign-off's facts come from its run on the same layout.
CORRELATION_DIR := $(BUILD)/flow/correlation
CORRELATION_SIGNOFF ?= $(SIGNOFF_OUT)/whole/timing/func/SS/sta.tsv
CORRELATION_THREADS ?= 2

.PHONY: timing-correlation timing-correlation-selftest
timing-correlation:
	test -f $(FINAL_ODB) || (echo "timing-correlation: no final layout"; exit 1)
	mkdir -p $(CORRELATION_DIR)
	rm -f $(CORRELATION_DIR)/repair.tsv $(CORRELATION_DIR)/check.tsv
	python3 scripts/timing_correlation.py $(CORRELATION_SIGNOFF) --endpoints $(CORRELATION_DIR)/endpoints.txt
	PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(KIT_DIR) ODB_FILE=$(FINAL_ODB) STAGE_SDC_FILE=$(RESULTS)/5_1_grt.sdc \
	  FLOW_SDC_FILE=$(CURDIR)/constraints/func.sdc FLOW_SCAN_EN_FREE=1 REPORT_DIR=$(CORRELATION_DIR) \
	  ENDPOINTS_FILE=$(CORRELATION_DIR)/endpoints.txt SLACKS_FILE=$(CORRELATION_DIR)/repair.tsv \
	  $(PNR_EXE) -exit -no_init -threads $(CORRELATION_THREADS) scripts/timing_correlation.tcl \
	  > $(CORRELATION_DIR)/repair.log 2>&1 || (tail -5 $(CORRELATION_DIR)/repair.log; exit 1)
	grep "timing_correlation:" $(CORRELATION_DIR)/repair.log
	PLATFORM_DIR=$(KIT_DIR) ODB_FILE=$(FINAL_ODB) SDC_FILE=constraints/func.sdc MODE=func CORNER=slow \
	  PENDING_FILE=$(PENDING) REPORT_DIR=$(CORRELATION_DIR) DRC_REPORT=$(REPORTS)/5_route_drc.rpt \
	  ENDPOINTS_FILE=$(CORRELATION_DIR)/endpoints.txt SLACKS_FILE=$(CORRELATION_DIR)/check.tsv \
	  $(PNR_EXE) -exit -no_init -threads $(CORRELATION_THREADS) scripts/check_flow.tcl \
	  > $(CORRELATION_DIR)/check.log 2>&1 || echo "timing-correlation: the flow check fails, its slacks are still used"
	grep "check_flow:" $(CORRELATION_DIR)/check.log
	python3 scripts/timing_correlation.py $(CORRELATION_SIGNOFF) --repair $(CORRELATION_DIR)/repair.tsv \
	  --check $(CORRELATION_DIR)/check.tsv | tee $(CORRELATION_DIR)/table.txt

# Sign-off facts with a broken slack line, and slacks that miss an endpoint, must each fail
timing-correlation-selftest:
	mkdir -p $(CORRELATION_DIR)/selftest
	printf 'slack\tmax\tsetup\t0\tfast\tu_a/D\tu_b/CLK\n' > $(CORRELATION_DIR)/selftest/sta.tsv
	if python3 scripts/timing_correlation.py $(CORRELATION_DIR)/selftest/sta.tsv \
	    --endpoints $(CORRELATION_DIR)/selftest/endpoints.txt; then
	  echo "timing-correlation-selftest: an unreadable slack passed"; exit 1
	fi
	python3 scripts/timing_correlation.py $(CORRELATION_SIGNOFF) --endpoints $(CORRELATION_DIR)/selftest/endpoints.txt
	sed 's/$$/\t0.00\tcore_clk/' $(CORRELATION_DIR)/selftest/endpoints.txt > $(CORRELATION_DIR)/selftest/all.tsv
	sed '$$d' $(CORRELATION_DIR)/selftest/all.tsv > $(CORRELATION_DIR)/selftest/short.tsv
	if python3 scripts/timing_correlation.py $(CORRELATION_SIGNOFF) --repair $(CORRELATION_DIR)/selftest/all.tsv \
	    --check $(CORRELATION_DIR)/selftest/short.tsv > /dev/null; then
	  echo "timing-correlation-selftest: a missing endpoint passed"; exit 1
	fi
	python3 scripts/timing_correlation.py $(CORRELATION_SIGNOFF) --repair $(CORRELATION_DIR)/selftest/all.tsv \
	  --check $(CORRELATION_DIR)/selftest/all.tsv > /dev/null
	echo "timing-correlation-selftest: each bad input fails, the good one passes"

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

SCAN_NETLIST ?= $(FINAL_DIR)/valencia_pfa.v
SCAN_DIR := $(BUILD)/scan
CELL_MODELS := $(KIT_SOURCE)/verilog/stdcell

.PHONY: scan-shift scan-shift-selftest

# The kit models only its RVT cells. The LVT and SLVT cells have the same functions, so each gets a renamed copy.
$(SCAN_DIR)/cells.f: $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v)
	rm -rf $(SCAN_DIR)/cells $@ $@.new
	mkdir -p $(SCAN_DIR)/cells
	for vt in R L SL; do
	  for model in $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v; do
	    copy=$(SCAN_DIR)/cells/$$(basename $$model .v)_$$vt.v
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy
	    echo $$copy >> $@.new
	  done
	done
	mv $@.new $@

# Simulation of netlist $(1) with the chain table in folder $(2), logged to $(3)
define scan_shift_run
	{ cat $(SCAN_DIR)/cells.f; echo "+incdir+$(2)"; realpath models/*.v $(1) tb/scan_shift_tb.sv; } > $(3:.log=.f)
	status=0
	/usr/bin/time -f "%e s, %M kB" -o $(3:.log=.time) $(GATE_SIM) -f $(3:.log=.f) --top scan_shift_tb > $(3) 2>&1 || status=$$?
endef

scan-shift: $(SCAN_DIR)/cells.f
	test -f $(SCAN_NETLIST) || { echo "scan-shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	rm -rf $(SCAN_DIR)/chains
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_DIR)/chains
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_DIR)/chains,$(SCAN_DIR)/shift.log)
	grep -v "PASS chain" $(SCAN_DIR)/shift.log | grep "scan_shift:" || true
	echo "scan-shift: simulation in $$(cat $(SCAN_DIR)/shift.time)"
	test $$status -eq 0
	grep -q "^scan_shift: all [0-9]* chains pass" $(SCAN_DIR)/shift.log

# A copy with two chains' links swapped and a third chain cut must fail the trace, and in simulation against
# the good chains it must fail on those three chains alone
scan-shift-selftest: $(SCAN_DIR)/cells.f
	test -f $(SCAN_NETLIST) || { echo "scan-shift-selftest: no netlist $(SCAN_NETLIST)"; exit 1; }
	rm -rf $(SCAN_DIR)/bad $(SCAN_DIR)/chains
	mkdir -p $(SCAN_DIR)/bad
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_DIR)/chains
	python3 tests/cases/scan_broken_chains.py $(SCAN_NETLIST) $(SCAN_DIR)/chains/chains.txt \
	  $(SCAN_DIR)/bad/valencia_pfa.v | tee $(SCAN_DIR)/bad/faults.txt
	broken=$$(sed -n 's/^broken chains: //p' $(SCAN_DIR)/bad/faults.txt)
	test -n "$$broken"
	if python3 scripts/scan_chains.py $(SCAN_DIR)/bad/valencia_pfa.v $(SCAN_DIR)/bad/chains > $(SCAN_DIR)/bad/trace.log; then
	  echo "scan-shift-selftest: the bad netlist traces"; exit 1
	fi
	for chain in $$broken; do
	  grep "FAIL chain $$chain " $(SCAN_DIR)/bad/trace.log
	done
	$(call scan_shift_run,$(SCAN_DIR)/bad/valencia_pfa.v,$(SCAN_DIR)/chains,$(SCAN_DIR)/bad/shift.log)
	if [ $$status -eq 0 ]; then
	  echo "scan-shift-selftest: the bad netlist shifts without error"; exit 1
	fi
	for chain in $$broken; do
	  grep "FAIL chain $$chain " $(SCAN_DIR)/bad/shift.log
	done
	if [ $$(grep -c "FAIL chain" $(SCAN_DIR)/bad/shift.log) -ne $$(wc -w <<< "$$broken") ]; then
	  echo "scan-shift-selftest: chains other than $$broken fail"; exit 1
	fi
	echo "scan-shift-selftest: the bad netlist fails on chains $$broken alone"

# ------------------------------------------------------------------------------
# CI: the flow at full size, as far as it goes, with its checks and the equivalence check
# ------------------------------------------------------------------------------

# The last stage that CI runs
CI_LAST_STAGE ?= route

.PHONY: ci-flow
ci-flow:
	start=$$(date +%s)
	status=0
	$(MAKE) --no-print-directory synth
	early_pid=
	if [ -n "$(CI_EARLY_LOG)" ]; then
	  if $(MAKE) --no-print-directory $(PLACED_DEF); then
	    cp $(PLACED_DEF) $(CI_EARLY_COPY)
	    ( $(MAKE) --no-print-directory ci-early-run EARLY_DEF=$(CI_EARLY_COPY) > $(CI_EARLY_LOG) 2>&1
	      echo $$? > $(CI_EARLY_LOG).status ) &
	    early_pid=$$!
	    trap 'test -z "$$early_pid" || wait $$early_pid' EXIT
	  else
	    echo "ci-flow: no placed DEF, so the early sign-off run cannot start" | tee $(CI_EARLY_LOG)
	  fi
	fi
	$(MAKE) --no-print-directory $(CI_LAST_STAGE)
	$(MAKE) --no-print-directory check-flow || status=1
	for check in check-floorplan check-slvt $(if $(filter place,$(CI_LAST_STAGE)),,check-clock-tree); do
	  key=$${check//-/_}
	  if ! $(MAKE) --no-print-directory $$check; then
	    if grep -qE "^$$key(\s|$$)" $(PENDING) 2>/dev/null; then
	      echo "ci-flow: $$check fails, and $(PENDING) lists $$key"
	    else
	      echo "ci-flow: $$check fails"; status=1
	    fi
	  fi
	done
	$(MAKE) --no-print-directory equiv-synth equiv || status=1
	echo "ci-flow: synthesis to $(CI_LAST_STAGE) and checks in $$(( ($$(date +%s) - start) / 60 )) minutes"
	exit $$status

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK) $(OUTLINE_FILE) $(PLACED_DEF) $(CI_EARLY_COPY)

# ------------------------------------------------------------------------------
# Bench, models and continuous integration
# ------------------------------------------------------------------------------

include tb/bench.mk
include model/model.mk

# Payload ports against their release 1.1 RTL, each register and output compared from one shared state
PORT_EQUIV_BASE ?= 9e5e3b8
PORT_EQUIV_DIR := $(BUILD)/port_equiv
PORT_UNITS := pfa_port_rd pfa_port_wr

.PHONY: port-equiv port-equiv-selftest
port-equiv:
	status=0
	for unit in $(PORT_UNITS); do
	  BANKS=$(BANKS) scripts/port_equiv.sh $$unit $(PORT_EQUIV_BASE) $(PORT_EQUIV_DIR)/$$unit || status=1
	done
	exit $$status

# A read port whose credit ignores the take, and a write port whose count drops the accept while a grant
# is held, must both go unproven at the changed register
port-equiv-selftest:
	mkdir -p $(PORT_EQUIV_DIR)/faults
	status=0
	for fault in pfa_port_rd:port_rd_credit_ignores_take:credit pfa_port_wr:port_wr_count_drops_accept:count_next; do
	  IFS=: read unit case wire <<< "$$fault"
	  sed -f tests/cases/$$case.sed rtl/$$unit.sv > $(PORT_EQUIV_DIR)/faults/$$unit.sv
	  if cmp -s rtl/$$unit.sv $(PORT_EQUIV_DIR)/faults/$$unit.sv; then
	    echo "port-equiv-selftest: $$case changed nothing"; status=1; continue
	  fi
	  if BANKS=$(BANKS) scripts/port_equiv.sh $$unit $(PORT_EQUIV_BASE) $(PORT_EQUIV_DIR)/$$case \
	      $(PORT_EQUIV_DIR)/faults/$$unit.sv > $(PORT_EQUIV_DIR)/$$case.out; then
	    echo "port-equiv-selftest: $$case passed the comparison"; status=1
	  elif grep -q "NOT PROVEN EQUAL, unproven: $$wire $$" $(PORT_EQUIV_DIR)/$$case.out; then
	    echo "port-equiv-selftest: $$case fails at $$wire"
	  else
	    cat $(PORT_EQUIV_DIR)/$$case.out; echo "port-equiv-selftest: $$case failed for another reason"; status=1
	  fi
	done
	exit $$status

SIGNOFF_CONFIG := signoff/valencia_pfa.toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-function ci-early signoff release

# Whole sign-off from a clean checkout: the layout to GDS, sign-off itself, then the own checks of the final
# layout. Every step runs, and the target fails at the end if any of them failed. The committed power sources
# are not refreshed here, so sign-off's rebuilt check sees a stale copy.
SIGNOFF_JOBS ?= 2
SIGNOFF_CHECKS := check-kit check-floorplan check-slvt check-clock-tree check-gds-layers check-grid-tracks scan-shift xcheck \
  bench-four-state xcheck-netlist bench-banks

signoff:
	status=0
	$(MAKE) --no-print-directory final last-netlist || status=1
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/whole || status=1
	for check in $(SIGNOFF_CHECKS); do
	  if ! $(MAKE) --no-print-directory $$check CLOCK_ODB=$(RESULTS)/6_final.odb; then
	    echo "signoff: $$check FAILED"; status=1
	  fi
	done
	exit $$status

# The release bars on the layout that make signoff left, with nothing open
release:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/release

# A release rebuilt from its commit in a clone of its own, for example
#   make release-rebuild RELEASE_COMMIT=9e5e3b8
# The layout repeats exactly at the same thread count (8 for every release), so the final DEF's checksum is
# printed for comparison with the release's record. RELEASE_TARGET=signoff runs sign-off there as well.
RELEASE_COMMIT ?=
RELEASE_TARGET ?= final
RELEASE_FOLDER = $(BUILD)/releases/$(RELEASE_COMMIT)

.PHONY: release-rebuild
release-rebuild:
	test -n "$(RELEASE_COMMIT)" || { echo "release-rebuild: give RELEASE_COMMIT"; exit 1; }
	rm -rf $(RELEASE_FOLDER)
	git clone --quiet --no-checkout $(CURDIR) $(RELEASE_FOLDER)
	git -C $(RELEASE_FOLDER) checkout --quiet --detach $(RELEASE_COMMIT)
	$(MAKE) -C $(RELEASE_FOLDER) --no-print-directory $(RELEASE_TARGET) THREADS=$(THREADS)
	md5sum $(RELEASE_FOLDER)/build/flow/final/valencia_pfa.def

# The function checks that CI runs, with coverage and mutants since the bench passes
CI_FUNCTION_JOBS ?= 4

ci-function: $(KIT_STAMP)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) \
	  --out $(SIGNOFF_OUT)/ci-function

# Sign-off's early checks on the placed DEF. In CI, ci-flow starts them as soon as placement is saved, beside
# the clock tree and routing (CI_EARLY_LOG names their log; its .status file holds their exit status). They read
# a copy of the DEF, since the floorplan check writes the DEF again while they run.
CI_EARLY_JOBS ?= 3
CI_EARLY_LOG ?=
CI_EARLY_COPY := $(BUILD)/flow/placed_ci_early.def
EARLY_DEF ?= $(PLACED_DEF)

.PHONY: ci-early ci-early-run
ci-early: $(PLACED_DEF)
	$(MAKE) --no-print-directory ci-early-run

ci-early-run:
	test -f $(EARLY_DEF) || { echo "ci-early: no placed DEF $(EARLY_DEF)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) -j $(CI_EARLY_JOBS) --out $(SIGNOFF_OUT)/ci-early

# Each step runs even when an earlier one fails, so one run shows every miss. The function checks run beside
# the flow, whose stages leave most cores idle for long stretches, and the early checks beside its clock tree
# and routing. Their output is printed when they end; a missing status counts as a failure.
CI_STEPS := tools-present check-kit check-kit-selftest port-equiv port-equiv-selftest bench-four-state bench-four-state-selftest ci-flow
CI_EARLY_OUT := $(SIGNOFF_OUT)/ci-early.log

ci: $(KIT_STAMP)
	passed=0
	failed=0
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(CI_EARLY_OUT) $(CI_EARLY_OUT).status
	$(MAKE) --no-print-directory ci-function > $(SIGNOFF_OUT)/ci-function.log 2>&1 &
	function_pid=$$!
	for step in $(CI_STEPS); do
	  echo "ci: $$step"
	  early=
	  if [ $$step = ci-flow ]; then early=CI_EARLY_LOG=$(CI_EARLY_OUT); fi
	  if $(MAKE) --no-print-directory $$step $$early; then
	    passed=$$((passed + 1))
	  else
	    failed=$$((failed + 1))
	    echo "ci: $$step FAILED"
	  fi
	done
	echo "ci: ci-early"
	cat $(CI_EARLY_OUT) 2>/dev/null || echo "ci: no log of the early checks"
	if [ "$$(cat $(CI_EARLY_OUT).status 2>/dev/null)" = 0 ]; then
	  passed=$$((passed + 1))
	else
	  failed=$$((failed + 1))
	  echo "ci: ci-early FAILED"
	fi
	echo "ci: ci-function"
	if wait $$function_pid; then
	  passed=$$((passed + 1))
	else
	  failed=$$((failed + 1))
	  echo "ci: ci-function FAILED"
	fi
	cat $(SIGNOFF_OUT)/ci-function.log
	echo "$$passed passed, $$failed failed"
	test $$failed -eq 0
