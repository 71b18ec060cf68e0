# SLVT share
# SLVT may make up at most a quarter of the cells, and repair reaches for it wherever it gains a little. The
# SLVT cells with the most setup slack therefore go back to LVT, which has the same footprint and pins, until
# 24% remain. A cell goes back only while its slack exceeds the margin, which shrinks in steps as the
# swapped cells slow their paths. Past 25% the cells with the most slack go back whatever their slack.

proc worst_output_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc back_to_lvt {cell} {
  set lvt [regsub {_SL$} [get_property $cell ref_name] {_L}]
  replace_cell $cell [lindex [get_lib_cells */$lvt] 0]
}

set cells 0
set slvt {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[[[sta::sta_to_db_inst $cell] getMaster] getType] ne "CORE" || [regexp {^(FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    lappend slvt $cell
  }
}
puts [format "limit_slvt: %d of %d cells are SLVT (%.1f%%)" [llength $slvt] $cells [expr {100.0 * [llength $slvt] / $cells}]]

foreach margin {150 100 60 40 -1e9} {
  set excess [expr {[llength $slvt] - int(($margin > 0 ? 0.24 : 0.25) * $cells)}]
  if {$excess <= 0} {
    continue
  }
  set ranked {}
  set kept {}
  foreach cell $slvt {
    set slack [worst_output_slack $cell]
    if {$slack > $margin} {
      lappend ranked [list $cell $slack]
    } else {
      lappend kept $cell
    }
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  foreach item [lrange $ranked 0 [expr {$excess - 1}]] {
    back_to_lvt [lindex $item 0]
  }
  set slvt [concat $kept [lmap item [lrange $ranked $excess end] { lindex $item 0 }]]
  set moved [expr {min($excess, [llength $ranked])}]
  if {$margin > 0} {
    puts "limit_slvt: $moved cells with over $margin ps of setup slack back to LVT"
  } else {
    puts "limit_slvt: $moved cells with too little slack back to LVT to keep the limit"
  }
}
puts [format "limit_slvt: %d SLVT cells left (%.1f%%)" [llength $slvt] [expr {100.0 * [llength $slvt] / $cells}]]
