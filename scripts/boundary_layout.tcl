# Register-to-pin distance and repeaters of every port, one line a port

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc kind {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} {
    error "boundary_layout: no timing view for [[$inst getMaster] getName]"
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return repeater
  }
  if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
    return register
  }
  return logic
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc other_pins {inst output} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $output && [$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Outputs go back through repeaters to their driver. Inputs go forward while each net feeds one cell.
set output [open $::env(REPORT_FILE) w]
puts $output "port\tdirection\tend\trepeaters\tdistance_um\tregister"
set count 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set repeaters 0
  set inst ""
  set end none
  if {[$term getIoType] eq "OUTPUT"} {
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set end [kind $inst]
      if {$end ne "repeater"} {
        break
      }
      incr repeaters
      set net [[lindex [other_pins $inst $net] 0] getNet]
    }
  } else {
    while {$net ne "NULL"} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        set end fanout
        break
      }
      set inst [[lindex $loads 0] getInst]
      set end [kind $inst]
      if {$end ne "repeater"} {
        break
      }
      incr repeaters
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
  }
  set distance ""
  set name ""
  if {$end eq "register"} {
    lassign [center [$term getBBox]] pin_x pin_y
    lassign [center [$inst getBBox]] cell_x cell_y
    set distance [format %.2f [expr {double(abs($pin_x - $cell_x) + abs($pin_y - $cell_y)) / $dbu}]]
    set name [$inst getName]
  }
  puts $output [join [list [$term getName] [string tolower [$term getIoType]] $end $repeaters $distance $name] "\t"]
  incr count
}
close $output
puts "boundary_layout: $count ports written to $::env(REPORT_FILE)"
