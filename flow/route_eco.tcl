# Repair of the routed layout on extracted wires, before the fill cells go in

# Tree nets whose slowest load pin is over the aim: driving cell and that slew
proc slow_clock_nets {aim} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } elseif {[$iterm getIoType] eq "INPUT"} {
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$driver ne "" && $worst > $aim} {
      lappend found [list $driver $worst]
    }
  }
  return $found
}

proc worst_slacks {stage} {
  set clock_nets [slow_clock_nets 55.0]
  puts [format "route_eco: %s: worst setup slack %.1f ps, worst hold slack %.1f ps, %d clock nets over 55 ps" \
    $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [llength $clock_nets]]
}

# Routed wires and the constraints with the tree built
source $::env(PROJECT_DIR)/flow/routed_timing.tcl
time_routed $::env(RESULTS_DIR)/5_2_route.spef
worst_slacks "routed"

# Where each cell stands and what each net joins, to find the nets that need new wires afterwards
# The Vt flavours of a cell share one layout, so a Vt swap alone moves nothing and needs no new wires.
proc placed_as {inst} {
  list {*}[$inst getLocation] [$inst getOrient] [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] ""]
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set joined {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend joined [list [$inst getName] [[$iterm getMTerm] getName] {*}[placed_as $inst]]
    }
    dict set pins [$net getName] [lsort $joined]
  }
  return $pins
}

proc record_layout {} {
  set block [ord::get_db_block]
  set ::before {}
  set ::masters {}
  foreach inst [$block getInsts] {
    dict set ::before [$inst getName] [placed_as $inst]
    dict set ::masters [$inst getName] [[$inst getMaster] getName]
  }
  set ::pins_before [net_pins $block]
}

# Changed and new cells legalized with the rest locked, and new wires for every net whose pins changed,
# moved or are new
proc route_changes {} {
  set block [ord::get_db_block]
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before $name]
        && [dict get $::before $name] eq [placed_as $inst]} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect

  set resized 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::masters $name] || [dict get $::masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    if {[dict get $::before $name] eq [placed_as $inst]} {
      incr swapped
    } else {
      incr resized
    }
  }
  puts "route_eco: $resized cells resized, $swapped on another Vt only,\
    [expr {[llength [$block getInsts]] - [dict size $::before]}] cells added"

  set nets {}
  dict for {name joined} [net_pins $block] {
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne $joined} {
      dict set nets $name [$block findNet $name]
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route_eco: [dict size $nets] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
}

record_layout
global_route -start_incremental

# Clock slew
# The tree builder sizes its drivers on estimated wires, and a few routed tree nets still come out over the
# 60 ps limit at the slow corner. Their drivers grow one size at a time, on the same wires, until every
# load pin is under 55 ps. The margin covers the change of the wires when the grown cells are routed again.
# Clock gates grow too: a larger buffer behind a gate loads the gate's output, and in run 19's layout that
# took the gate of bank 10 from 59.5 to 76.6 ps. A driver at the largest size hands its slow loads to a
# new buffer halfway to them, which costs those loads about one buffer's delay.
proc split_clock_net {inst flavour aim} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x0 y0
  set pins {}
  set xs 0.0
  set ys 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set pin [get_pins [$load getName]]
      if {[get_property $pin slew_max] > $aim} {
        lappend pins $pin
        lassign [[$load getInst] getLocation] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
    }
  }
  set count [llength $pins]
  set at [list [expr {($x0 + $xs / $count) / 2.0 / $units}] [expr {($y0 + $ys / $count) / 2.0 / $units}]]
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_$flavour] 0] -load_pins $pins -location $at \
    -buffer_name clock_split -net_name clock_split
  set split_net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
  [$block findNet $split_net] setSigType CLOCK
  puts "route_eco: [$inst getName] drives $count slow loads through $split_net, at $at um"
}

set clock_sizes {
  BUF {BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
for {set round 1} {$round <= 4} {incr round} {
  set grown 0
  foreach item [slow_clock_nets 55.0] {
    lassign $item inst slew
    set master [[$inst getMaster] getName]
    set larger ""
    set flavour ""
    if {[regexp {^(BUF|ICG)(\w*)_(ASAP7_75t_\w+)$} $master -> kind size flavour]} {
      set sizes [dict get $clock_sizes $kind]
      set at [lsearch -exact $sizes $kind$size]
      if {$at < [llength $sizes] - 1 && ($at >= 0 || $kind eq "BUF")} {
        set larger [lindex $sizes [expr {$at + 1}]]_$flavour
      }
    }
    if {$larger eq "" && $flavour ne ""} {
      puts "route_eco: [$inst getName] ($master) drives [format %.1f $slew] ps and cannot grow"
      split_clock_net $inst $flavour 55.0
      incr grown
      continue
    }
    if {$larger eq ""} {
      puts "route_eco: [$inst getName] ($master) drives [format %.1f $slew] ps and cannot grow"
      continue
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$larger] 0]
    puts "route_eco: [$inst getName] ($master) drives [format %.1f $slew] ps, now $larger"
    incr grown
  }
  puts "route_eco: round $round, $grown clock drivers made larger or split"
  if {!$grown} {
    break
  }
}

# Setup at the slow corner
# Cells are sized and swapped to faster Vt in place, but no buffer is added or removed, so the routed
# wires mostly stay. SLVT is open to this repair, apart from the cells that the flow never uses, and barred
# from the hold repair behind it. limit_slvt.tcl then holds the share to 24%.
set fast_cells {}
foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
  set barred 0
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [get_name $cell]]} {
      set barred 1
    }
  }
  if {!$barred} {
    lappend fast_cells $cell
  }
}
unset_dont_use $fast_cells
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -verbose
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
worst_slacks "setup repaired"
source $::env(PROJECT_DIR)/flow/limit_slvt.tcl

# Late clock for registers that their inputs hold back
# Where the sizing above leaves a register's data pin short of the aim while the paths from its outputs
# have ample slack, the register is clocked later: its clock pins move behind a buffer on the same leaf
# net, placed among them. A register takes a buffer while its outputs keep 100 ps of setup and its data
# pins 30 ps of hold, at most three in series. Sign-off holds registers on port paths within 5% of the
# period (43.45 ps) of their mean clock arrival, so such a register takes a buffer only while its clock
# arrives at most 10 ps after that mean at the slow corner. One buffer adds about 20 ps, which leaves
# some 13 ps of the rule for the difference between this extraction and sign-off's.
proc port_registers {} {
  set names {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[regexp {^(.*)/D$} [get_full_name $pin] -> name]} {
      dict set names $name 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[regexp {^(.*)/(CLK|Q|QN)$} [get_full_name $pin] -> name] && [llength [get_pins -quiet $name/CLK]]} {
      dict set names $name 1
    }
  }
  if {![dict size $names]} {
    error "route_eco: no register found on a port path"
  }
  return $names
}

proc mean_clock_arrival {names} {
  set sum 0.0
  dict for {name flag} $names {
    set sum [expr {$sum + [get_property [get_pins $name/CLK] arrival_max_rise]}]
  }
  expr {$sum / [dict size $names]}
}

proc late_clock_registers {aim} {
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $aim] {
    set end [get_full_name [$path endpoint]]
    if {![regexp {^(.*)/D$} $end -> name]} {
      continue
    }
    set clock_pin [get_pins -quiet $name/CLK]
    if {[llength $clock_pin] != 1} {
      continue
    }
    if {[dict exists $::port_registers $name]} {
      set arrival [get_property $clock_pin arrival_max_rise]
      if {$arrival > $::port_mean + 10.0} {
        puts [format "route_eco: %s misses by %.1f ps, but it is a port register clocked %.1f ps after their mean" \
          $name [expr {$aim - [sta::time_sta_ui [$path slack]]}] [expr {$arrival - $::port_mean}]]
        continue
      }
    }
    set output_slack 1e9
    foreach pin [get_pins -quiet $name/*] {
      if {[get_property $pin direction] eq "output"} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $output_slack} {
          set output_slack $slack
        }
      }
    }
    set hold [get_property [get_pins $name/D] slack_min]
    if {$output_slack < 100.0 || ![string is double -strict $hold] || $hold < 30.0} {
      puts [format "route_eco: %s misses by %.1f ps, but its outputs keep %.1f ps and its data pin %s ps of hold" \
        $name [expr {$aim - [sta::time_sta_ui [$path slack]]}] $output_slack $hold]
      continue
    }
    dict lappend found [get_full_name [get_nets -of_objects $clock_pin]] $name
  }
  return $found
}

set ::port_registers [port_registers]
set ::port_mean [mean_clock_arrival $::port_registers]
puts [format "route_eco: %d port registers, mean clock arrival %.1f ps" [dict size $::port_registers] $::port_mean]
set late_buffer [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
for {set round 1} {$round <= 3} {incr round} {
  set groups [late_clock_registers $::env(ROUTE_SETUP_MARGIN)]
  if {![dict size $groups]} {
    break
  }
  dict for {net names} $groups {
    set pins {}
    set xs 0.0
    set ys 0.0
    foreach name $names {
      lappend pins [get_pins $name/CLK]
      lassign [[[ord::get_db_block] findInst $name] getLocation] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set at [list [expr {$xs / [llength $names] / $units}] [expr {$ys / [llength $names] / $units}]]
    set buffer [insert_buffer -buffer_cell $late_buffer -load_pins $pins -location $at \
      -buffer_name late_clock -net_name late_clock]
    set late_net [get_full_name [get_nets -of_objects [get_pins [lindex $names 0]/CLK]]]
    [[ord::get_db_block] findNet $late_net] setSigType CLOCK
    puts "route_eco: round $round, [llength $names] registers on $net clocked later through $late_net: $names"
  }
  worst_slacks "late clock round $round"
}

# Hold at the fast corner
# The flow drops HOLD_SLACK_MARGIN after the tree, so the margin is set here. Sign-off read the worst scan
# hold path 3 ps worse than this extraction, and the new buffers' wires add a little once routed.
repair_timing -hold -hold_margin 10 -verbose

# Port buffers, in case the hold repair reached a port net
source $::env(PROJECT_DIR)/flow/port_buffers.tcl
buffer_bare_ports "routed"

route_changes
time_routed $::env(RESULTS_DIR)/5_2_route_eco.spef
worst_slacks "repaired"

# Data slew
# The hold repair can leave a weak hold buffer on a long net, and the new wires can add to it: in run 31
# a BUFx2 before scan_out[17] became a HB1xp67, and sign-off read the routed net at 324.5 ps, over the
# kit's 320 ps limit, where this extraction gave 308.0 ps. Drivers of data nets over 290 ps on the new
# wires are made stronger, and those nets are routed again. A hold buffer has the same weak drive in every
# size, so it becomes a BUFx2 where its paths keep 10 ps of hold, and a buffer grows one size.
proc slow_data_drivers {aim} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        if {[string is double -strict $slew] && $slew > $aim} {
          lappend found [list [$iterm getInst] [[$iterm getMTerm] getName] $slew]
        }
      }
    }
  }
  return $found
}

set slow_drivers [slow_data_drivers 290.0]
puts "route_eco: [llength $slow_drivers] data drivers over 290 ps"
if {[llength $slow_drivers]} {
  record_layout
  global_route -start_incremental
  set data_buffers {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  set grown 0
  foreach item $slow_drivers {
    lassign $item inst output slew
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set larger ""
    if {[regexp {^HB\d+xp67_(ASAP7_75t_\w+)$} $master -> flavour]} {
      set larger BUFx2_$flavour
    } elseif {[regexp {^(BUF\w+)_(ASAP7_75t_\w+)$} $master -> size flavour]} {
      set at [lsearch -exact $data_buffers $size]
      if {$at >= 0 && $at < [llength $data_buffers] - 1} {
        set larger [lindex $data_buffers [expr {$at + 1}]]_$flavour
      }
    }
    if {$larger eq ""} {
      puts "route_eco: $name ($master) drives [format %.1f $slew] ps and cannot grow"
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$larger] 0]
    set hold [get_property [get_pins $name/$output] slack_min]
    if {![string is double -strict $hold] || $hold < 10.0} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      puts "route_eco: $name ($master) drives [format %.1f $slew] ps, and as $larger would leave $hold ps of hold"
      continue
    }
    puts "route_eco: $name ($master) drives [format %.1f $slew] ps, now $larger with [format %.1f $hold] ps of hold"
    incr grown
  }
  route_changes
  time_routed $::env(RESULTS_DIR)/5_2_route_eco.spef
  worst_slacks "slew repaired"
  puts "route_eco: [llength [slow_data_drivers 290.0]] data drivers over 290 ps"
}

# Vt on the final wires
# New wires on the changed nets shift the delays of the nets beside them too, by up to 10 ps at the slow
# corner. A last setup repair on the final wires swaps cells to faster Vt, and limit_slvt.tcl then holds the
# share again. The repair's Vt moves also take cells of another size, some of them barred from the flow
# (INVx1 to INVxp67, BUFx2 to HB2xp67), so every cell that changed more than its Vt goes back, and the
# wires stay as they are.
record_layout
unset_dont_use $fast_cells
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -sequence vt_swap -skip_last_gasp -verbose
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
source $::env(PROJECT_DIR)/flow/limit_slvt.tcl
set swapped 0
set restored 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $::before $name]} {
    error "route_eco: the last setup repair added $name"
  }
  if {[dict get $::before $name] ne [placed_as $inst]} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $::masters $name]] 0]
    incr restored
  } elseif {[dict get $::masters $name] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
puts "route_eco: $swapped cells on another Vt, $restored cells of another size restored"
worst_slacks "Vt swapped"
