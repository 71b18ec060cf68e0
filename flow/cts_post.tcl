# Port budgets from the built tree, then timing repair

# The SRAM latencies of cts_pre.tcl are part of the tree now
unset_clock_latency [get_pins -hierarchical $::env(SRAM_CLOCK_PINS)]

# The constraints count port delays from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Port buffers back before the repair, which then keeps them
source $::env(PROJECT_DIR)/flow/port_buffers.tcl
buffer_bare_ports "tree"
keep_port_nets

# Setup and hold repair, hold at the fast corner
repair_timing_helper
source $::env(PROJECT_DIR)/flow/limit_slvt.tcl
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
