# Timing of the routed layout in the repair's session, read in sign-off's order

proc extract_both_corners {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The port budgets count from the register nearest the mean clock arrival, which the constraints pick when
# they are read. The timer sees no routed wires before a SPEF is read, so the wires come first, then the
# constraints, then the wires again for the loads that the constraints set. Read the other way round, the
# pick was made on a tree without wires, which moved the input paths by 1 to 5 ps (run 25).
proc time_routed {spef} {
  extract_both_corners $spef
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(FLOW_SDC_FILE)]
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
