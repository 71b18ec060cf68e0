# Tools of the flow: synthesis with gatesyn, placement and routing with laypnr
# Included by the top-level Makefile; nothing outside tools/ names these programs.

SYNTH_TOOL ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr

# Synthesis
$(NETLIST): $(RTL_FILES) tools/synth.tcl constraints/func.sdc $(KIT_STAMP)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl $(KIT_DIR) $(SYNTH_DIR) $(BANKS) $(THREADS) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h "FLOW-040\|FLOW-042" $(SYNTH_DIR)/synth.log

# Layout runs OpenROAD-flow-scripts with the router in place of openroad
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE)
