# Feed points of the parent's M7 power array, written as sign-off's power sources
#   with ODB_FILE and SOURCES_FILE in the environment

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Each rail is fed on a 30 um array. The VSS array starts 3 um from the core's corner, so that its first
# row and column lie in the south and west bands, and the VDD array sits 15 um further in both directions.
# A point goes to the nearest M7 strap of its own net, and stays at its height on that strap.
set pitch 30.0
set offsets {VDD 18.0 VSS 3.0}

set out [open $::env(SOURCES_FILE) w]
puts $out "# Generated from the final layout by flow/power_sources.tcl (make power-sources). Do not edit."
puts $out "# Feed points of the parent's M7 power array, $pitch um apart for each rail"
puts $out "\[power\]"
foreach {name offset} $offsets {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7" && [$wire getDY] > [$wire getDX]} {
        lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
      }
    }
  }
  if {![llength $straps]} {
    error "power_sources: $name has no M7 strap"
  }

  set points {}
  for {set y [expr {[$core yMin] + round($offset * $dbu)}]} {$y < [$core yMax]} {incr y [expr {round($pitch * $dbu)}]} {
    for {set x [expr {[$core xMin] + round($offset * $dbu)}]} {$x < [$core xMax]} {incr x [expr {round($pitch * $dbu)}]} {
      set best ""
      foreach strap $straps {
        lassign $strap strap_x low high
        if {$y < $low || $y > $high} {
          continue
        }
        if {$best eq "" || abs($strap_x - $x) < abs([lindex $best 0] - $x)} {
          set best $strap
        }
      }
      if {$best ne ""} {
        lappend points [format {["M7", %.3f, %.3f]} [expr {double([lindex $best 0]) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }
  puts $out "sources.$name = \[\n  [join $points ",\n  "],\n\]"
  puts "power_sources: $name fed at [llength $points] points"
}
close $out
