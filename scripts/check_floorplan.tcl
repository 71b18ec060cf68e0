# Floorplan and scan check of a placed valencia_pfa
#   openroad -exit -no_init scripts/check_floorplan.tcl, with PLATFORM_DIR and DEF_FILE in the environment

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "check_floorplan: FAIL $text"
}

proc run_checks {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_lef $platform/lef/$sram.lef
  }
  read_def $::env(DEF_FILE)

  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set um [expr {1.0 / $dbu}]

  # Outline: a rectangle 1.3 times as high as wide
  set core_width [expr {[$core dx] * $um}]
  set core_height [expr {[$core dy] * $um}]
  set aspect [expr {$core_height / $core_width}]
  puts [format "check_floorplan: core %.2f x %.2f um, height %.3f times the width" $core_width $core_height $aspect]
  if {abs($aspect - 1.3) > 0.005} {
    fault [format "core height is %.3f times its width, not 1.3" $aspect]
  }

  # Utilization of cells, taps and macros over the core
  # The outline is sized for 56% at the floorplan. Scan flops, taps and placement's buffers add some
  # points by the time this check runs, so it allows 6 points either way.
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * $um * [$master getHeight] * $um}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  puts [format "check_floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f%%" $cell_area $macro_area $utilization]
  if {$utilization < 50.0 || $utilization > 62.0} {
    fault [format "utilization %.1f%% is outside 56%% +- 6" $utilization]
  }

  # South-east keep-out, 40 x 40 um at the die corner
  set keep_x [expr {[$die xMax] - round(40.0 * $dbu)}]
  set keep_y [expr {[$die yMin] + round(40.0 * $dbu)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $keep_x && [$box yMin] < $keep_y} {
      fault "instance [$inst getName] lies in the keep-out"
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $keep_x && [$box yMin] < $keep_y} {
      fault "row [$row getName] enters the keep-out"
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $keep_x && [$box yMin] <= [$die yMin] \
        && [$box xMax] >= [$die xMax] && [$box yMax] >= $keep_y} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "no hard placement blockage covers the keep-out"
  }
  foreach layer {M1 M2 M3 M4} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $keep_x && [$box yMin] <= [$die yMin] \
          && [$box xMax] >= [$die xMax] && [$box yMax] >= $keep_y} {
        set covered 1
      }
    }
    if {!$covered} {
      fault "no $layer routing blockage covers the keep-out"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer in {M1 M2 M3 M4} && [$wire xMax] > $keep_x && [$wire yMin] < $keep_y} {
          fault "supply wire of [$net getName] on $layer enters the keep-out"
        }
      }
    }
  }

  # Pins by edge, and none within 40 um of the south-east corner
  set counts {west 0 north 0 south 0 east 0}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    switch -glob -- $name {
      pl_* { set edge west }
      l1_* { set edge north }
      req_* - hit_* - core_rst_n { set edge south }
      default { set edge east }
    }
    set pins [$term getBPins]
    if {![llength $pins]} {
      fault "port $name has no pin"
      continue
    }
    foreach pin $pins {
      if {[$pin getPlacementStatus] in {NONE UNPLACED}} {
        fault "port $name is not placed"
        continue
      }
      foreach box [$pin getBoxes] {
        set on [dict create \
          west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
          south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
        if {![dict get $on $edge]} {
          fault "port $name is not on the $edge edge"
        }
        if {([dict get $on south] && [$box xMax] > $keep_x) || ([dict get $on east] && [$box yMin] < $keep_y)} {
          fault "port $name lies within 40 um of the south-east corner"
        }
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level < 1 || $level > 7} {
          fault "port $name is on [[$box getTechLayer] getName]"
        }
      }
    }
    dict incr counts $edge
  }
  puts "check_floorplan: ports by edge $counts"

  # Metal stack: routing layers M1 to M7 only, and no supply wire above M7
  set routing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing [$layer getName]
    }
  }
  if {$routing ne {M1 M2 M3 M4 M5 M6 M7}} {
    fault "routing layers are $routing"
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > 7} {
          fault "supply wire of [$net getName] on [[$wire getTechLayer] getName]"
        }
      }
    }
  }

  # SRAM orientation. Every macro has its pins on one edge: each must face the pins of the macro across
  # its channel, and banks stacked in a column alternate between upright and mirrored in x.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  # Channels are 10 um wide in the arena and the link table, 24 um between staging macros.
  set widest_channel [expr {round(26.0 * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set pins_right [expr {$orient in {MY R180}}]
    set facing 0
    foreach other $macros {
      set other_box [$other getBBox]
      set other_right [expr {[$other getOrient] in {MY R180}}]
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      if {$pins_right && !$other_right && [$other_box xMin] >= [$box xMax]
          && [$other_box xMin] - [$box xMax] <= $widest_channel} {
        set facing 1
      }
      if {!$pins_right && $other_right && [$other_box xMax] <= [$box xMin]
          && [$box xMin] - [$other_box xMax] <= $widest_channel} {
        set facing 1
      }
    }
    if {!$facing} {
      fault "macro [$inst getName] ($orient) does not face a channel with pins on its other side"
    }
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
      continue
    }
    foreach other $macros {
      if {$other eq $inst || [[$other getMaster] getName] ne "fakeram_256x64"} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMin] == [$box xMin] && [$other_box yMin] > [$box yMax] - 1
          && [$other_box yMin] - [$box yMax] < round(1.0 * $dbu)} {
        set upright [expr {$orient in {R0 MY}}]
        set other_upright [expr {[$other getOrient] in {R0 MY}}]
        if {$upright == $other_upright} {
          fault "stacked banks [$inst getName] and [$other getName] are both $orient"
        }
      }
    }
  }
  puts "check_floorplan: [llength $macros] macros checked for orientation"

  # Scan chains, traced from each scan input through buffers and inverters to its scan output
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] 0
    }
  }
  set lengths {}
  for {set chain 0} {$chain < 32} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      fault "scan port $chain is missing"
      continue
    }
    set net [$input getNet]
    set length 0
    set ended 0
    while {$net ne "NULL"} {
      set next [scan_loads $net [$output getName]]
      if {[llength $next] == 0} {
        fault "chain $chain stops after $length flops at net [$net getName]"
        break
      }
      if {[llength $next] > 1} {
        fault "chain $chain forks at net [$net getName]"
        break
      }
      set item [lindex $next 0]
      if {$item eq "OUT"} {
        set ended 1
        break
      }
      set name [$item getName]
      if {![dict exists $flops $name]} {
        fault "chain $chain passes a cell that is no scan flop: $name"
        break
      }
      if {[dict get $flops $name]} {
        fault "chain $chain passes $name twice"
        break
      }
      dict set flops $name 1
      incr length
      set net [[$item findITerm QN] getNet]
    }
    if {$ended} {
      lappend lengths $length
    }
  }
  set unchained [llength [dict filter $flops value 0]]
  if {$unchained} {
    fault "$unchained scan flops are in no chain"
  }
  if {[llength $lengths] == 32} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    puts "check_floorplan: 32 chains of $shortest to $longest flops, [dict size $flops] flops in all"
    if {$longest - $shortest > 1 + $longest / 50} {
      fault "chains are uneven: $shortest to $longest flops"
    }
  } else {
    fault "[llength $lengths] of 32 chains reach their scan output"
  }
}

# The next scan flop or the scan output behind a net, past buffers and inverters
proc scan_loads {net output} {
  set found {}
  foreach term [$net getBTerms] {
    if {[$term getName] eq $output} {
      lappend found OUT
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet] $output]
        }
      }
    }
  }
  return $found
}

if {[catch run_checks message]} {
  fault "the check could not run: $message"
}
if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: PASS"
