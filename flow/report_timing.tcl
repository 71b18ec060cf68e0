# Timing of a saved stage at the slow corner, with its worst paths
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_SDC).sdc
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 300 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "report_timing: [exec head -4 $report]"

# Failing endpoints by the units that start and end them
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  regsub {\$.*$} $name {} name
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return top
  }
  regsub {\[\d+\]} [lindex $parts 0] {[*]} unit
  return $unit
}
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  set key "[unit_of $start] -> [unit_of $end]"
  set slack [$path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack $start $end]
  }
  lassign [dict get $groups $key] count worst worst_start worst_end
  if {$slack < $worst} {
    set worst $slack
    set worst_start $start
    set worst_end $end
  }
  dict set groups $key [list [incr count] $worst $worst_start $worst_end]
}
set rows {}
dict for {key value} $groups {
  lappend rows [list $key {*}$value]
}
set out [open $report a]
puts $out "\nFailing endpoints by unit (slow corner, placement estimate)"
puts $out [format "%-48s %8s %10s  %s" "start unit -> end unit" endpoints "worst ps" "worst path"]
foreach row [lsort -real -index 2 $rows] {
  lassign $row key count worst start end
  puts $out [format "%-48s %8d %10.1f  %s -> %s" $key $count [sta::time_sta_ui $worst] $start $end]
}
close $out

# Cells by threshold, as SLVT may take at most a quarter of them
set thresholds {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr thresholds $vt
  }
}
set out [open $report a]
puts $out "\nCells by threshold: [dict get $thresholds L] LVT, [dict get $thresholds R] RVT,\
  [dict get $thresholds SL] SLVT ([format %.1f [expr {100.0 * [dict get $thresholds SL] / $cells}]]% of $cells)"
close $out
