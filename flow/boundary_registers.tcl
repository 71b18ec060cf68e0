# Port registers beside their pins, fixed for the main global placement

# The flow sources this file inside a procedure, so the settings that the procedures read are made global
global core die rows_at site_width row_height band_depth north_south_gap west_east_pitch max_side_loads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set port_groups {pl_* l1_* req_* hit_* s_axi_*}
set with_inputs [expr {![info exists ::env(BOUNDARY_INPUTS)] || $::env(BOUNDARY_INPUTS)}]

# Depth of the band along each edge, and the room left between registers
set band_depth [expr {round(12.0 * $dbu)}]
set north_south_gap 1.0
set west_east_pitch 2.0

proc lib_cell_of {inst} {
  lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0
}

proc cell_kind {inst} {
  set cell [lib_cell_of $inst]
  if {$cell eq ""} {
    return other
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  if {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
    return register
  }
  return other
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Launch register of an output
# Walks back through buffers and inverters and counts the other loads on the way. An enable register
# usually reads its own output back through its hold mux, so up to max_side_loads of them are allowed.
set max_side_loads 2

proc launch_register {term} {
  global max_side_loads
  set net [$term getNet]
  set side_loads 0
  while {$net ne "NULL"} {
    incr side_loads [expr {[llength [loads_of $net]] - ([llength [$net getBTerms]] ? 0 : 1)}]
    if {$side_loads > $max_side_loads} {
      return [list "" "output register with more than $max_side_loads other loads"]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" "undriven output"]
    }
    set inst [$driver getInst]
    switch [cell_kind $inst] {
      register {
        return [list $inst ""]
      }
      buffer - inverter {
        set net "NULL"
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      }
      default {
        return [list "" "output driven by logic"]
      }
    }
  }
  return [list "" "undriven output"]
}

# First register of an input, reached through buffers alone
proc capture_register {term} {
  set net [$term getNet]
  while {$net ne "NULL"} {
    set loads [loads_of $net]
    if {[llength $loads] != 1} {
      return [list "" "input that feeds [expr {[llength $loads] > 1 ? "several cells" : "nothing"}]"]
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    switch [cell_kind $inst] {
      register {
        if {[[$load getMTerm] getName] ne "D"} {
          return [list "" "input that reaches a register's [[$load getMTerm] getName]"]
        }
        return [list $inst ""]
      }
      buffer {
        set net [[driver_of_inst $inst] getNet]
      }
      default {
        return [list "" "input that feeds logic"]
      }
    }
  }
  return [list "" "input that feeds nothing"]
}

proc edge_of {term} {
  global die
  set box [$term getBBox]
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  lindex [lsort -stride 2 -index 1 -integer $distances] 0
}

# Registers by edge
set reasons {}
set owner {}
set edges {west {} north {} south {} east {}}
foreach term [$block getBTerms] {
  set name [$term getName]
  set matched 0
  foreach pattern $port_groups {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched || [$term getNet] eq "NULL"} {
    continue
  }
  if {[$term getIoType] eq "OUTPUT"} {
    lassign [launch_register $term] inst reason
  } elseif {!$with_inputs} {
    set inst ""
    set reason "input, inputs left to the placer"
  } else {
    lassign [capture_register $term] inst reason
  }
  if {$inst eq ""} {
    dict lappend reasons $reason $name
    continue
  }
  dict lappend owner [$inst getName] $name
  set box [$term getBBox]
  set edge [edge_of $term]
  if {$edge in {west east}} {
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  dict lappend edges $edge [list $inst $along $name]
}

# Registers behind a late input
# l1_req_ready arrives 470 ps into the cycle at the die's north-west corner and reaches twenty registers of
# the spill/fill engine through its own logic. Left to the placer, they stood 100 to 280 um away, and the
# path was the block's worst in four layouts, at -28 to +7 ps at the slow corner. They are fixed beside the
# pin, so the placer brings their logic to it.
proc is_clock_gate {inst} {
  set cell [lib_cell_of $inst]
  expr {$cell ne "" && [get_property $cell is_clock_gate]}
}

proc input_cone_registers {term} {
  set registers {}
  set seen {}
  set nets [list [$term getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
        continue
      }
      if {[cell_kind $inst] eq "register"} {
        lappend registers $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  return $registers
}

set late_terms {}
foreach pattern [expr {[info exists ::env(LATE_INPUTS)] ? $::env(LATE_INPUTS) : ""}] {
  set names [lsort -dictionary [lmap term [$block getBTerms] {
    if {![string match $pattern [$term getName]]} {
      continue
    }
    $term getName
  }]]
  if {![llength $names]} {
    error "boundary_registers: no port matches $pattern"
  }
  foreach name $names {
    lappend late_terms [$block findBTerm $name]
  }
}
foreach term $late_terms {
  set name [$term getName]
  set registers [input_cone_registers $term]
  if {[llength $registers] > 64} {
    error "boundary_registers: $name reaches [llength $registers] registers, too many to fix beside it"
  }
  set box [$term getBBox]
  set edge [edge_of $term]
  if {$edge in {west east}} {
    set along [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set along [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set added 0
  foreach inst $registers {
    if {[dict exists $owner [$inst getName]]} {
      continue
    }
    dict lappend owner [$inst getName] $name
    dict lappend edges $edge [list $inst $along $name]
    incr added
  }
  puts "boundary_registers: $name reaches [llength $registers] registers, $added of them fixed beside it"
}

# A register behind two ports stays where the placer puts it
set shared {}
dict for {inst_name names} $owner {
  if {[llength $names] > 1} {
    lappend shared $inst_name
    dict lappend reasons "register behind several ports" {*}$names
  }
}

# Free room: row spans by height, less the placement blockages
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach blockage [$block getBlockages] {
    set cut [$blockage getBBox]
    if {[$cut yMin] >= [$box yMax] || [$cut yMax] <= [$box yMin]} {
      continue
    }
    set pieces {}
    foreach span $spans {
      lassign $span x0 x1
      if {[$cut xMin] > $x0} {
        lappend pieces [list $x0 [expr {min($x1, [$cut xMin])}]]
      }
      if {[$cut xMax] < $x1} {
        lappend pieces [list [expr {max($x0, [$cut xMax])}] $x1]
      }
    }
    set spans $pieces
  }
  foreach span $spans {
    dict lappend rows_at [$box yMin] [list {*}$span [$row getOrient]]
  }
}

# First site at or after x in the row at y where a cell of this width fits, as {x orient}, or {} where
# none is left
proc free_site {y x width} {
  global rows_at site_width core
  if {![dict exists $rows_at $y]} {
    return {}
  }
  foreach span [lsort -integer -index 0 [dict get $rows_at $y]] {
    lassign $span x0 x1 orient
    set start [expr {max($x, $x0)}]
    set start [expr {$x0 + ($start - $x0 + $site_width - 1) / $site_width * $site_width}]
    if {$start + $width <= $x1} {
      return [list $start $orient]
    }
  }
  return {}
}

# North and south
# Each row of the band is a lane filled from west to east. A register takes the lane where it lands
# closest to its pin, counting the depth into the core as distance, and leaves a gap behind it for the
# port buffer and the inverter on its output.
proc place_rows {items edge} {
  global core band_depth row_height site_width north_south_gap rows_at
  set lanes {}
  foreach y [lsort -integer [dict keys $rows_at]] {
    if {$edge eq "north"} {
      set depth [expr {[$core yMax] - ($y + $row_height)}]
    } else {
      set depth [expr {$y - [$core yMin]}]
    }
    if {$depth >= 0 && $depth < $band_depth} {
      dict set lanes $y [list $depth [$core xMin]]
    }
  }
  set placed {}
  foreach item [lsort -integer -index 1 $items] {
    lassign $item inst along port
    set width [[$inst getMaster] getWidth]
    set step [expr {$width + round($north_south_gap * $width / $site_width) * $site_width}]
    set best {}
    dict for {y lane} $lanes {
      lassign $lane depth cursor
      set site [free_site $y [expr {max($cursor, $along - $width / 2)}] $width]
      if {![llength $site]} {
        continue
      }
      lassign $site x orient
      set cost [expr {abs($x + $width / 2 - $along) + $depth}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $x $y $orient]
      }
    }
    if {![llength $best]} {
      error "boundary_registers: no room on the $edge edge for [$inst getName]"
    }
    lassign $best cost x y orient
    dict set lanes $y [list [lindex [dict get $lanes $y] 0] [expr {$x + $step}]]
    lappend placed [list $inst $x $y $orient $port]
  }
  return $placed
}

# West and east
# Columns stand parallel to the edge, each filled from south to north with at most one register a row,
# and a column's pitch leaves room for the buffers between them.
proc place_columns {items edge} {
  global core band_depth row_height site_width west_east_pitch
  set width 0
  foreach item $items {
    set width [expr {max($width, [[[lindex $item 0] getMaster] getWidth])}]
  }
  set pitch [expr {round($west_east_pitch * $width / $site_width) * $site_width}]
  set first_depth [expr {5 * $site_width}]
  set lanes {}
  for {set depth $first_depth} {$depth + $width < $band_depth} {incr depth $pitch} {
    if {$edge eq "west"} {
      set x [expr {[$core xMin] + $depth}]
    } else {
      set x [expr {[$core xMax] - $depth - $width}]
      set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    }
    dict set lanes $x [list $depth [$core yMin]]
  }
  set placed {}
  foreach item [lsort -integer -index 1 $items] {
    lassign $item inst along port
    set cell_width [[$inst getMaster] getWidth]
    set best {}
    dict for {x lane} $lanes {
      lassign $lane depth cursor
      set y [expr {max($cursor, $along - $row_height / 2)}]
      set y [expr {[$core yMin] + ($y - [$core yMin] + $row_height / 2) / $row_height * $row_height}]
      set y [expr {max($y, $cursor)}]
      set site {}
      while {$y + $row_height <= [$core yMax]} {
        set site [free_site $y $x $cell_width]
        if {[llength $site] && [lindex $site 0] == $x} {
          break
        }
        set site {}
        incr y $row_height
      }
      if {![llength $site]} {
        continue
      }
      set cost [expr {abs($y + $row_height / 2 - $along) + $depth}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $x $y [lindex $site 1]]
      }
    }
    if {![llength $best]} {
      error "boundary_registers: no room on the $edge edge for [$inst getName]"
    }
    lassign $best cost x y orient
    dict set lanes $x [list [lindex [dict get $lanes $x] 0] [expr {$y + $row_height}]]
    lappend placed [list $inst $x $y $orient $port]
  }
  return $placed
}

# Placement
set count 0
dict for {edge items} $edges {
  set items [lmap item $items {
    if {[[lindex $item 0] getName] in $shared} {
      continue
    }
    set item
  }]
  if {![llength $items]} {
    continue
  }
  if {$edge in {north south}} {
    set placed [place_rows $items $edge]
  } else {
    set placed [place_columns $items $edge]
  }
  set farthest 0
  foreach item $placed {
    lassign $item inst x y orient port
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbBoolProperty_create $inst boundary_register 1
    set box [[$block findBTerm $port] getBBox]
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "boundary_registers: %s: %d registers fixed, farthest %.1f um from its pin" \
    $edge [llength $placed] [expr {double($farthest) / $dbu}]]
  incr count [llength $placed]
}

set left 0
dict for {reason names} $reasons {
  incr left [llength $names]
  set groups {}
  foreach name $names {
    foreach pattern $port_groups {
      if {[string match $pattern $name]} {
        dict incr groups $pattern
      }
    }
  }
  puts [format "boundary_registers: left to the placer: %4d ports, %s (%s)" [llength $names] $reason \
    [join [lmap {group number} $groups {list $group $number}] ", "]]
}
puts "boundary_registers: $count registers fixed beside their pins, $left ports left to the placer"
if {!$count} {
  error "boundary_registers: no register found behind any port"
}
