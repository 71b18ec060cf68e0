# SRAM clocks ahead of the registers

# The arena banks' read data reaches the port response and staging paths late, while the banks' own inputs
# keep over 150 ps of setup slack and their outputs over 200 ps of hold slack at the fast corner. The banks
# are therefore clocked 120 ps ahead of the registers. The staging macros take the bank data with no register
# between, so they are clocked as early, which their outputs (14 ps and more of setup slack) allow. The
# tree builds these latencies into the tree, and cts_post.tcl takes them out of the constraints.
set sram_clocks [get_pins -hierarchical $::env(SRAM_CLOCK_PINS)]
if {[llength $sram_clocks] != 36} {
  error "cts_pre: expected 36 SRAM clock pins, found [llength $sram_clocks]"
}
set_clock_latency -120 $sram_clocks

# Tree structure
if {$::env(CLOCK_GATE_COPIES)} {
  source $::env(PROJECT_DIR)/flow/clock_gates.tcl
}
if {$::env(CLOCK_TRUNK)} {
  source $::env(PROJECT_DIR)/flow/clock_tree.tcl
}
