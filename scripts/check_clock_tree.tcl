# Clock tree of valencia_pfa at one corner and mode: slew at every tree pin, skew and insertion delay
#   openroad -exit -no_init scripts/check_clock_tree.tcl, with PLATFORM_DIR, ODB_FILE, SDC_FILE, REPORT_DIR,
#   CORNER (slow, typical or fast) and MODE in the environment

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "check_clock_tree: FAIL $::env(MODE) $::env(CORNER): $text"
}

proc is_block {cell} {
  [[sta::sta_to_db_inst $cell] getMaster] isBlock
}

proc run_checks {} {
  set platform $::env(PLATFORM_DIR)
  set corner [dict get {slow SS typical TT fast FF} $::env(CORNER)]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach sram {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$sram.lib
  }
  read_db $::env(ODB_FILE)

  # Constraints as sign-off reads them, with the tree built
  set sdc $::env(SDC_FILE)
  if {![regexp -line {^\s*set_max_transition\s+([\d.]+)\s+-clock_path} [exec cat $sdc] -> limit]} {
    fault "[file tail $sdc] sets no clock-path max transition"
    return
  }
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]

  # Extracted wires once routed, else the placement's estimate
  source $platform/setRC.tcl
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    # The extraction reaches the timer through a SPEF file, as at sign-off
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $::env(REPORT_DIR)/clock_tree_$::env(MODE)_$::env(CORNER).spef
    write_spef $spef
    read_spef $spef
    set wires extracted
  } else {
    estimate_parasitics -placement
    set wires estimated
  }

  # The tree, walked from the clock port through buffers, inverters and clock gates to the sinks. The tree
  # builder may use inverter pairs as well as buffers, so cells are told apart by their Liberty function, and
  # each pin carries the number of inversions above it. Every sink of this design is rising-edge.
  set tree_pins {}
  set sinks {}
  set gates 0
  set inverted 0
  set pending {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"] {
    lappend pending [list $pin 0]
  }
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item pin parity
    lappend tree_pins $pin
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set library_cell [get_lib_cells -of_objects $cell]
    if {[is_block $cell] || [get_property $pin is_register_clock] && ![string match ICG* $master]} {
      lappend sinks $pin
      if {$parity} {
        incr inverted
        if {$inverted <= 5} {
          fault "[get_full_name $pin] is clocked through an odd number of inverters"
        }
      }
      continue
    }
    if {[string match ICG* $master]} {
      incr gates
    } elseif {[get_property $library_cell is_inverter]} {
      set parity [expr {!$parity}]
    } elseif {![get_property $library_cell is_buffer]} {
      fault "the tree passes a $master ([get_full_name $cell])"
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      lappend tree_pins $output
      set net [get_nets -quiet -of_objects $output]
      if {$net ne ""} {
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
          lappend pending [list $load $parity]
        }
      }
    }
  }
  if {$inverted > 5} {
    fault "$inverted sinks in all are clocked through an odd number of inverters"
  }
  puts [format "check_clock_tree: %s %s: %d tree pins, %d clock gates, %d sinks, wires %s" \
    $::env(MODE) $::env(CORNER) [llength $tree_pins] $gates [llength $sinks] $wires]

  # Every register on the tree
  set flops 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![is_block $cell] && ![string match ICG* [get_property $cell ref_name]]} {
      incr flops
    }
  }
  set reached 0
  foreach pin $sinks {
    if {![is_block [get_cells -of_objects $pin]]} {
      incr reached
    }
  }
  if {$reached != $flops} {
    fault "$reached of $flops register clock pins hang on the tree"
  }

  # Slew at every tree pin
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fault "no slew at [get_full_name $pin]"
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  puts [format "check_clock_tree: %s %s: worst clock slew %.1f ps at %s, limit %s ps" \
    $::env(MODE) $::env(CORNER) $worst $worst_pin $limit]
  if {$over} {
    fault "$over tree pins over the $limit ps slew limit"
  }

  # Insertion delay and skew, late rising arrival at the sinks
  foreach kind {registers macros} {
    set times {}
    foreach pin $sinks {
      if {[is_block [get_cells -of_objects $pin]] != ($kind eq "macros")} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        fault "no clock arrival at [get_full_name $pin]"
        continue
      }
      lappend times $arrival
    }
    if {![llength $times]} {
      fault "no $kind on the tree"
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "check_clock_tree: %s %s: %s insertion delay %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
      $::env(MODE) $::env(CORNER) $kind $low $high $mean [expr {$high - $low}]]
  }
}

if {[catch run_checks message]} {
  fault "the check could not run: $message"
}
if {[llength $faults]} {
  puts "check_clock_tree: $::env(MODE) $::env(CORNER): [llength $faults] faults"
  exit 1
}
puts "check_clock_tree: $::env(MODE) $::env(CORNER): PASS"
