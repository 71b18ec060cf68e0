# Layout flow settings of valencia_pfa for OpenROAD-flow-scripts
# PROJECT_DIR, BUILD_DIR, NETLIST, OUTLINE_FILE and the router come from the top-level Makefile.

export DESIGN_NAME = valencia_pfa
export DESIGN_NICKNAME = valencia_pfa
export PLATFORM = asap7
export PLATFORM_DIR = $(BUILD_DIR)/kit/asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SCAN_EN_FREE = 1

# Libraries
# Slow and fast corners with every threshold. LVT comes first, so taps, fill and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_MASTERS = fakeram_256x64 fakeram7_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
include $(OUTLINE_FILE)
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
# The bank registers belong in the 10 um channels, so the macros get no halo beyond the rows' own 2 um
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PLACE_DENSITY = 0.60

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# A stage is rebuilt when one of its own scripts changes
FLOW_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(FLOW_RESULTS)/2_1_floorplan.odb: $(OUTLINE_FILE) $(POST_FLOORPLAN_TCL) $(SDC_FILE) $(DESIGN_CONFIG)
$(FLOW_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
