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

# Wire estimates
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/wire_rc.tcl

# Placement
# The port registers are fixed beside their pins before the main global placement, so that the placer
# builds the port buffers and the logic behind them around the registers. Moved after global placement,
# they would leave that logic where it was and stretch its wires to the edge. scan_stitch.tcl releases
# them before it cuts the chains, so the resize and detailed placement legalize them.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/boundary_registers.tcl
# Only output registers are fixed by default. The one layout with the 512 write-data input registers fixed
# too placed the hit writer's generation registers about 300 um from the south pins, and three input groups
# ended 18 to 70 ps worse than in release 1.1 (run record "Port registers beside their pins").
# BOUNDARY_INPUTS = 1 fixes those input registers as well.
export BOUNDARY_INPUTS ?= 0
# The registers that a late input reaches through logic are fixed beside its pin as well. The hit writer's
# generation registers behind hit_wave are not: fixed beside the south pins, they took the 64-entry select
# behind them away from its table, and the repair after routing ended at -35.3 ps (run 27).
export LATE_INPUTS ?= l1_req_ready
# The hit writer's generation registers take a 64-way select of its generation table, which hit_wave
# drives from the south edge. Global placement puts the select beside the table and the registers beside
# the logic that reads them, about 120 um away, and the wire back cost those registers about 50 ps at the
# slow corner. They are moved beside the select after the first global placement, with the cells that feed
# them alone, and the resize and detailed placement legalize them there.
export CONE_REGISTERS ?= u_hit_writer.queue_generation*
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place_post.tcl
export PLACE_DENSITY = 0.60

# Clock tree and the repair behind it
# The SRAM clock pins stay on core_clk while the tree is built. Taken off and hung on the register tree
# afterwards, they ended 50 to 170 um from the nearest ungated leaf or bank clock gate, with 170 to 670 ps
# of slew, while the tree builder itself clocked them within 5 ps of the registers' mean. The tree now clocks
# the arena and staging SRAMs ahead of the registers (cts_pre.tcl).
# The flow's own repair after the tree is skipped, because the constraints must be read again first.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export SRAM_CLOCK_PINS = u_arena.g_bank*.u_bank.u_sram.u_ram/clk u_spill_fill.g_stage*.u_sram.u_ram/clk
# Gate copies beside their registers (clock_gates.tcl), and a trunk to two taps with a tree built below each
# (clock_tree.tcl). Both are off, because at global route they left setup 17 to 31 ps worse than the
# stock tree (run record "Clock tree structure"). The copies are ICGx4, which drives a group of 24
# registers within 30 um at the slow corner with no buffer behind it.
export CLOCK_GATE_COPIES ?= 0
export CLOCK_TRUNK ?= 0
export CLOCK_PORT = core_clk
export CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_SL
export CLOCK_SRAM_CELL = BUFx16f_ASAP7_75t_SL
export COPIED_CLOCK_GATES = g_read_port[*].u_port.u_clock_gate.u_icg g_write_port[*].u_port.u_clock_gate.u_icg \
  u_arena.g_bank[*].u_bank.u_clock_gate.u_icg
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export CLOCK_GATE_SINKS = 24
export CLOCK_GATE_SPAN = 30
# Tree buffers stand at most 70 um apart. At 45 um the tree was 17 to 27 cells deep, with about 500 ps of
# insertion at the slow corner, and the 5% derates on that latency cost the port and clock-gate paths more
# than the longer nets cost the tree. At 80 um a routed net reached 59.8 ps at the slow corner, set by its
# wire rather than its driver, so route_eco.tcl could not bring it down by growing the driver.
export CTS_BUF_DISTANCE = 70
# Routed, the tree's BUFx2 and BUFx3 reached 58 to 67 ps at the slow corner on 45 to 60 um nets, which the
# placement estimate put at 36 to 43 ps, so the tree is built from BUFx4f upwards.
CLOCK_BUFFERS = BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24
export CTS_BUF_LIST = $(foreach vt,L SL,$(foreach buffer,$(CLOCK_BUFFERS),$(buffer)_ASAP7_75t_$(vt)))
# The router's own options for the tree come from CTS_TOOL_ARGS
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -buf_list "$(CTS_BUF_LIST)" $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# SLVT is open to the repair on global routes. Barred there from the tree on, it stood at 12.8% of the cells
# against the specification's 25%, and the routed layout missed setup by 110 ps (run 17); limit_slvt.tcl
# behind the repair takes the cells with the most slack back to LVT above 24%.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/limit_slvt.tcl

# Repair of the routed layout on extracted wires, ahead of the fill cells
# Setup repair there aims 12 ps past zero. On release 1.1's layout, over sign-off's 300 worst setup
# endpoints, the repair's timing read at most 10.7 ps more slack than sign-off (u_hit_writer.queue_data[77],
# where the router's extraction gives less delay than sign-off's) and 7.8 ps less on average (run 25).
# The changed nets are routed again after it.
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/route_eco.tcl
export ROUTE_SETUP_MARGIN ?= 12

# Final report
# Static drop is judged at sign-off from the parent's M7 feed points, which the flow's own analysis lacks.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# A stage is rebuilt when one of its own scripts changes, and the clock tree when a setting does
FLOW_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(FLOW_RESULTS)/2_1_floorplan.odb: $(OUTLINE_FILE) $(POST_FLOORPLAN_TCL) $(SDC_FILE) $(LAYER_PARASITICS_FILE) \
  $(REPAIR_SETTINGS_TCL)
$(FLOW_RESULTS)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) $(PROJECT_DIR)/flow/cone_registers.tcl \
  $(PROJECT_DIR)/flow/scan_stitch.tcl
$(FLOW_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(PROJECT_DIR)/flow/clock_gates.tcl $(PROJECT_DIR)/flow/clock_tree.tcl \
  $(POST_CTS_TCL) $(PROJECT_DIR)/flow/limit_slvt.tcl $(PROJECT_DIR)/flow/port_buffers.tcl $(DESIGN_CONFIG)
$(FLOW_RESULTS)/5_1_grt.odb: $(POST_GLOBAL_ROUTE_TCL)
$(FLOW_RESULTS)/5_3_fillcell.odb: $(PRE_FILLCELL_TCL) $(PROJECT_DIR)/flow/routed_timing.tcl $(PROJECT_DIR)/flow/port_buffers.tcl $(PROJECT_DIR)/flow/limit_slvt.tcl
