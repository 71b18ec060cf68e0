# Macro placement of valencia_pfa

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Macros of one master, by the index that ends their instance name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp {.*\[(\d+)\\?\]} [$inst getName] -> index]} {
      error "macros: no index in [$inst getName]"
    }
    lappend found [list $index $inst]
  }
  lmap item [lsort -integer -index 0 $found] { lindex $item 1 }
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Every macro has its pins on the left edge, on M4. An orientation that mirrors in x puts the first pin
# row at the top, so the origin is offset by half a track to keep the pins on M4 tracks (48 nm pitch).
proc place {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch 0.048
  set shift [expr {$orient in {MX R180} ? 0.024 : 0.0}]
  set y [expr {floor(($y - $shift) / $pitch) * $pitch + $shift}]
  set x [expr {round($x * 1000) / 1000.0}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Arena, in column pairs that face a shared channel, around a horizontal spine
set banks [macros_of fakeram_256x64]
lassign [size_of [lindex $banks 0]] bank_width bank_height
set channel 10.0
set spine 40.0
# The banks' M4 supply pins are wide metal, which needs 72 nm to the next bank's shapes. Snapping to the M4
# tracks can take up to one 48 nm pitch off the gap, so 120 nm are asked for.
set gap 0.120
set pairs [expr {([llength $banks] + 7) / 8}]
set pair_width [expr {2 * $bank_width + $channel}]
set arena_width [expr {$pairs * $pair_width}]
set arena_height [expr {4 * ($bank_height + $gap) + $spine}]

# The West band takes 67 of every 79 um left beside the arena, and the South band 60 of every 122 um
# left above and below it, in the proportions of the least bands.
set arena_x [expr {$core_x0 + 67.0 / 79.0 * ($core_x1 - $core_x0 - $arena_width)}]
set arena_y [expr {$core_y0 + 60.0 / 122.0 * ($core_y1 - $core_y0 - $arena_height)}]

# Bank b sits in pair b / 8, in the left column for b % 8 below 4, at level b % 4 from the south.
# Levels 0 and 1 lie below the spine and 2 and 3 above it. Odd levels are mirrored in x, so that
# facing supply rails of stacked banks belong to one net. The left column is mirrored in y, so that
# its pins face the channel.
foreach bank $banks {
  regexp {.*\[(\d+)\\?\]} [$bank getName] -> index
  set pair [expr {$index / 8}]
  set column [expr {($index / 4) % 2}]
  set level [expr {$index % 4}]
  set x [expr {$arena_x + $pair * $pair_width + $column * ($bank_width + $channel)}]
  set y [expr {$arena_y + $level * ($bank_height + $gap) + ($level >= 2 ? $spine : 0)}]
  set flipped [expr {$level % 2}]
  if {$column == 0} {
    set orient [expr {$flipped ? "R180" : "MY"}]
  } else {
    set orient [expr {$flipped ? "MX" : "R0"}]
  }
  place $bank $x $y $orient
}
puts [format "macros: arena of %d banks at (%.2f, %.2f), %.2f x %.2f um" \
  [llength $banks] $arena_x $arena_y $arena_width $arena_height]

# Facing pairs in a row, centred on x_centre: macro 2k faces macro 2k + 1 across a channel
proc place_row {macros x_centre y channel row_gap} {
  lassign [size_of [lindex $macros 0]] width height
  set pair_width [expr {2 * $width + $channel}]
  set pairs [expr {[llength $macros] / 2}]
  set row_width [expr {$pairs * $pair_width + ($pairs - 1) * $row_gap}]
  set x [expr {$x_centre - $row_width / 2}]
  foreach {left right} $macros {
    place $left $x $y MY
    place $right [expr {$x + $width + $channel}] $y R0
    set x [expr {$x + $pair_width + $row_gap}]
  }
  return $row_width
}

# Staging row along the north edge, over the arena, with the L1 pins above it
# Staging macro s holds half s % 2 of the blocks of pair s / 2, and each 512-bit read picks one pair. Macros 0
# and 2 (bits 0 to 255) therefore share the west channel and 1 and 3 (bits 256 to 511) the east one, so that
# the pair select sits in each channel and no data crosses between them, under the L1 pins of the same bits.
# Each channel takes 1,042 signal pins, whose wires leave it along the channel on M3, M5 and M7. At 70% of
# those tracks that needs 24 um; at 10 um global routing overflowed there.
set staging [macros_of fakeram7_64x256]
set staging [lmap index {0 2 1 3} { lindex $staging $index }]
lassign [size_of [lindex $staging 0]] staging_width staging_height
set staging_y [expr {$core_y1 - 6.0 - $staging_height}]
set width [place_row $staging [expr {$arena_x + $arena_width / 2}] $staging_y 24.0 0.0]
puts [format "macros: staging row at y %.2f, %.2f um wide" $staging_y $width]

# Link table in the south band, under the west half of the arena and clear of the keep-out
set links [macros_of fakeram7_128x64]
set link_y [expr {$core_y0 + 6.0}]
set width [place_row $links [expr {$arena_x + $arena_width / 4}] $link_y 10.0 10.0]
puts [format "macros: link table row at y %.2f, %.2f um wide" $link_y $width]

set count [expr {[llength $banks] + [llength $staging] + [llength $links]}]
set all 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr all
  }
}
if {$count != $all} {
  error "macros: placed $count of $all macros"
}
