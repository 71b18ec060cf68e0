# After the first global placement

source $::env(PROJECT_DIR)/flow/cone_registers.tcl
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
