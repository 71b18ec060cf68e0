# Flow check of a saved stage of valencia_pfa in one mode and corner
#   openroad -exit -no_init scripts/check_flow.tcl, with PLATFORM_DIR, ODB_FILE, SDC_FILE, MODE, CORNER,
#   PENDING_FILE, REPORT_DIR and, after detailed routing, DRC_REPORT in the environment
#
# A fault in the constraints, a macro, a supply, a port buffer or a net always fails. Negative slack and the
# router's violations fail unless the pending list names them as valencia_pfa:slack or valencia_pfa:routing rows.

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "check_flow: FAIL $::env(MODE) $::env(CORNER): $text"
}

# Pending rows whose key names this design and the check, and whose item matches, if they give one
proc pending {check item} {
  if {![file exists $::env(PENDING_FILE)]} {
    return 0
  }
  set file [open $::env(PENDING_FILE)]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    set key [lindex [split [string trim $line]] 0]
    if {$key eq "" || [string match #* $key]} {
      continue
    }
    set parts [split $key :]
    if {![string match [lindex $parts 0] valencia_pfa] || [lindex $parts 1] ne $check} {
      continue
    }
    if {[llength $parts] < 3 || [string match [join [lrange $parts 2 end] :] $item]} {
      return 1
    }
  }
  return 0
}

# Object queries that match nothing
# The constraints are read through these wrappers, so that a pattern which finds no object is a fault. Queries
# of the objects of another object are left alone.
proc watch_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::unwatched_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::unwatched_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args && "-of_objects" ni $args} {
        fault "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
}
proc unwatch_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::unwatched_$command ::$command
  }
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
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Constraints, read as sign-off reads them
  set ::clock_tree_built 1
  watch_queries
  if {[catch {source $::env(SDC_FILE)} message]} {
    fault "[file tail $::env(SDC_FILE)] stops: $message"
  }
  unwatch_queries
  set_propagated_clock [all_clocks]

  # Routed or only placed
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }

  # Unconstrained endpoints and other gaps
  set report $::env(REPORT_DIR)/check_setup_$::env(MODE)_$::env(CORNER).txt
  check_setup -verbose > $report
  if {[file size $report]} {
    fault "check_setup is not clean:\n[exec head -20 $report]"
  }

  # Macros: placed and fixed, inside the core, on the manufacturing grid and clear of each other
  set grid [[ord::get_db] getTech]
  set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fault "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fault "macro $name leaves the core"
    }
    if {$x % $grid || $y % $grid} {
      fault "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] \
          && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        fault "macro $name overlaps [$other getName]"
      }
    }
  }
  set placement_report $::env(REPORT_DIR)/check_placement_$::env(MODE)_$::env(CORNER).txt
  if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
    fault "the placement is not legal: $message"
  }

  # Supplies: every supply pin on its net, and each grid in one piece
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
        if {$unconnected <= 5} {
          fault "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$unconnected > 5} {
    fault "$unconnected supply pins in all are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fault "$net grid: $message"
    }
  }

  # Port buffers: an input port drives one buffer and nothing else, and an output port hangs alone on the
  # output of a buffer. Clock ports and tied outputs need none.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set bare {}
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$term getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    set cell [get_lib_cells -quiet */[$master getName]]
    if {[llength $iterms] == 1 && [llength $cell] && [get_property [lindex $cell 0] is_buffer]} {
      continue
    }
    if {[$term getIoType] ne "INPUT"} {
      set driver ""
      foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
          set driver [[[$iterm getInst] getMaster] getName]
        }
      }
      if {[string match TIE* $driver]} {
        continue
      }
    }
    lappend bare [$term getName]
  }
  if {[llength $bare]} {
    fault "[llength $bare] ports have no buffer of their own: [lrange $bare 0 4]"
  }

  # Unrouted nets, once the design is routed
  if {$routed} {
    set unrouted 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 5} {
          fault "net [$net getName] is not routed"
        }
      }
    }
    if {$unrouted > 5} {
      fault "$unrouted nets in all are not routed"
    }

    # Router violations, by rule and layer
    if {![info exists ::env(DRC_REPORT)] || ![file exists $::env(DRC_REPORT)]} {
      fault "the router's violation report is missing"
    } else {
      set file [open $::env(DRC_REPORT)]
      set text [read $file]
      close $file
      set rules {}
      foreach {match type layer} [regexp -all -inline {violation type: ([^\n]*)\n(?:[^\n]*\n)*?\s*bbox = [^\n]* on Layer (\S+)} $text] {
        dict incr rules "rules/[string map {" " _} [string trim $type]]/$layer"
      }
      dict for {item count} $rules {
        if {[pending routing $item]} {
          puts "check_flow: $::env(MODE) $::env(CORNER): $count router violations $item, listed as pending"
        } else {
          fault "$count router violations $item"
        }
      }
      puts "check_flow: [tcl::mathop::+ 0 {*}[dict values $rules]] router violations"
    }
  }

  # Timing, once the layout's own faults are known
  if {[catch {run_timing $routed} message]} {
    fault "the timing could not run: $message"
  }
}

proc run_timing {routed} {
  set platform $::env(PLATFORM_DIR)

  # Wires
  source $platform/setRC.tcl
  if {$routed} {
    # The extraction reaches the timer through a SPEF file, as at sign-off
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $::env(REPORT_DIR)/$::env(MODE)_$::env(CORNER).spef
    write_spef $spef
    set load_wires [list read_spef $spef]
  } else {
    set load_wires [list estimate_parasitics -placement]
  }
  {*}$load_wires

  # Constraints again on the wires, then the wires again, in sign-off's order. The port budgets count from
  # the register nearest the mean clock arrival, which is picked when the constraints are read.
  uplevel #0 [list source $::env(SDC_FILE)]
  set_propagated_clock [all_clocks]
  {*}$load_wires

  # Worst setup and hold slack
  foreach {side check} {max setup min hold} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set end [get_full_name [$path endpoint]]
      }
    }
    if {$worst eq ""} {
      fault "no $check path"
      continue
    }
    set item $check/$::env(MODE)/$::env(CORNER)
    puts [format "check_flow: %s %s: worst %s slack %.1f ps at %s" $::env(MODE) $::env(CORNER) $check $worst $end]
    if {$worst < 0} {
      if {[pending slack $item]} {
        puts "check_flow: $::env(MODE) $::env(CORNER): negative $check slack, listed as pending"
      } else {
        fault [format "%s slack %.1f ps at %s" $check $worst $end]
      }
    }
  }

  # Setup slack at listed endpoints, for the timing correlation
  if {[info exists ::env(ENDPOINTS_FILE)]} {
    source scripts/endpoint_slacks.tcl
    write_endpoint_slacks $::env(ENDPOINTS_FILE) $::env(SLACKS_FILE) ""
  }
}

if {[catch run_checks message]} {
  fault "the check could not run: $message"
}
if {[llength $faults]} {
  puts "check_flow: $::env(MODE) $::env(CORNER): [llength $faults] faults"
  exit 1
}
puts "check_flow: $::env(MODE) $::env(CORNER): PASS"
