# Clock gate copies beside their registers, ahead of the tree builder

# A port's registers spread over much of the die, so a single gate sat several levels above them and its
# clock pin was timed about 250 ps before the registers. Every input path into the gate's enable lost that
# much. Each gate below is copied once for every group of its registers, the copy is placed in the middle of
# its group, and the tree builder then clocks the copies a gate delay ahead of the other registers. Note that
# the enable drives every copy, and at 24 registers a copy its longer net cost more than the copies gained.

proc clock_sinks {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $sinks
}

# Halves at the median of the longer side until each group is small and tight
proc split_sinks {sinks most span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $most && $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $most $span] \
    [split_sinks [lrange $sorted $half end] $most $span]
}

proc centre_of {sinks} {
  set count [llength $sinks]
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / $count}]
  list $x $y
}

proc copy_clock_gate {gate master most span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm ENA] getNet]
  set test_net [[$gate findITerm SE] getNet]
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [split_sinks [clock_sinks $gated_net] $most $span]

  $gate swapMaster $master
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
      set net $gated_net
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_$index"]
      set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
      $net setSigType CLOCK
      [$copy findITerm CLK] connect $clock_net
      [$copy findITerm ENA] connect $enable_net
      [$copy findITerm SE] connect $test_net
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [centre_of $group] x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    incr index
  }
  return [llength $groups]
}

# Brackets in the patterns are taken as they are, and only * is a wildcard
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set patterns [lmap pattern $::env(COPIED_CLOCK_GATES) { string map {[ \\[ ] \\]} $pattern }]
set gates 0
set copies 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      incr copies [copy_clock_gate $inst $gate_master $::env(CLOCK_GATE_SINKS) $::env(CLOCK_GATE_SPAN)]
      incr gates
      break
    }
  }
}
if {!$gates} {
  error "clock_gates: no clock gate matches $::env(COPIED_CLOCK_GATES)"
}
puts "clock_gates: $gates clock gates now $copies, [expr {$copies - $gates}] copies added"

# Supplies of the copies
global_connect
