# Slack at the correlation endpoints in the repair's own session (flow/routed_timing.tcl), on a routed layout

set platform $::env(PLATFORM_DIR)
source $::env(PROJECT_DIR)/scripts/endpoint_slacks.tcl

# Libraries of both corners, as the flow reads them
# The kit has two FF views of the SIMPLE RVT cells, and the flow reads the older one, which sorts first.
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner name} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${name}_nldm_*.lib*]] 0]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
  }
  foreach sram {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
  }
}

# The stage's own load: layout, the constraints the flow saved with it, estimate wires
read_db $::env(ODB_FILE)
read_sdc $::env(STAGE_SDC_FILE)
source $::env(PROJECT_DIR)/flow/wire_rc.tcl

# The repair's timing
source $::env(PROJECT_DIR)/flow/routed_timing.tcl
time_routed $::env(REPORT_DIR)/repair.spef
puts [format "timing_correlation: repair session, worst setup slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]
write_endpoint_slacks $::env(ENDPOINTS_FILE) $::env(SLACKS_FILE) slow
