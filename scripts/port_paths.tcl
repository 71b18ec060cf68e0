# Worst setup path from a group of input ports at the slow corner, on a final layout with sign-off's extracted
# parasitics, printed in full with the clocks expanded. Slack here is the router's timer's: through the AXI
# clock gate it removes no clock reconvergence pessimism, so it reads below sign-off's there (run 25).

set platform $::env(PLATFORM_DIR)
foreach variable {ODB_FILE SPEF_FILE SDC_FILE} {
  if {![file exists $::env($variable)]} {
    puts "port_paths: FAIL no $variable $::env($variable)"
    exit 1
  }
}

source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach sram {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set ports [get_ports -quiet $::env(PORTS)]
if {![llength $ports]} {
  puts "port_paths: FAIL no port matches $::env(PORTS)"
  exit 1
}
set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
if {![llength $paths]} {
  puts "port_paths: FAIL no timed path from $::env(PORTS)"
  exit 1
}
report_checks -from $ports -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 1

# The data path alone, from the port to the register's data pin, and where its end stands
set path [lindex $paths 0]
set points [get_property $path points]
set first [lindex $points 0]
set last [lindex $points end]
set data_ps [expr {[get_property $last arrival] - [get_property $first arrival]}]
set end_pin [get_property $path endpoint]
set instance [[sta::sta_to_db_inst [get_cells -of_objects $end_pin]] getLocation]
set block [ord::get_db_block]
puts [format "port_paths: %s to %s, data path %.1f ps, slack %.1f ps, register at (%.1f, %.1f) um" \
  [get_full_name [get_property $path startpoint]] [get_full_name $end_pin] $data_ps \
  [get_property $path slack] \
  [expr {[lindex $instance 0] / double([$block getDbUnitsPerMicron])}] \
  [expr {[lindex $instance 1] / double([$block getDbUnitsPerMicron])}]]
