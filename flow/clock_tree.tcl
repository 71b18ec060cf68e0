# Clock trunk, taps and the nets that the tree builder works on

# The clock pin is on the east edge, level with the spine. A buffer beside the pin drives a line west to the
# middle of the core with one repeater, two buffers there split it north and south, and each half gets a tap
# in its middle. The tree builder then works below the taps and the side branches only, one net at a time.

proc place_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc drive {inst net} {
  [$inst findITerm Y] connect $net
}

proc feed {inst net} {
  [$inst findITerm A] connect $net
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]

set clock_port [$block findBTerm $::env(CLOCK_PORT)]
set root_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [expr {min(double([$pin_box xMin]) / $dbu, $core_x1 - 4.0)}]
set pin_y [expr {double([$pin_box yMin]) / $dbu}]

set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]

# Loads of the clock port, before the trunk takes it over
set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend loads $iterm
  }
}

# Pin to the middle, with a repeater halfway
set root [place_clock_buffer clock_trunk_root $trunk_master $pin_x $pin_y]
feed $root $root_net
set middle_x [expr {($pin_x + $centre_x) / 2}]
set middle_y [expr {($pin_y + $centre_y) / 2}]
set repeater [place_clock_buffer clock_trunk_repeater $trunk_master $middle_x $middle_y]
set net [clock_net clock_trunk_line]
drive $root $net
feed $repeater $net
set centre_net [clock_net clock_trunk_centre]
drive $repeater $centre_net

# Halves
# The halves hold about the same number of registers, so the builder, which balances each tap on its own,
# gives them about the same latency. Taps at the centre itself left the north tree 57 ps deeper.
set quarter_y [expr {($core_y1 - $core_y0) / 4}]
set taps {}
foreach {half dy} {south -1 north 1} {
  set split [place_clock_buffer clock_trunk_$half $trunk_master $centre_x [expr {$centre_y + $dy * 2.0}]]
  feed $split $centre_net
  set half_net [clock_net clock_trunk_$half]
  drive $split $half_net
  set tap [place_clock_buffer clock_tap_$half $trunk_master $centre_x [expr {$centre_y + $dy * $quarter_y}]]
  feed $tap $half_net
  set tap_net [clock_net clock_tap_$half]
  drive $tap $tap_net
  lappend taps [list $tap_net $dy]
}

# SRAM branch
# The SRAMs are clocked ahead of the registers (cts_pre.tcl). On a tap, that advance made every register
# tree below the tap 120 ps deeper than its SRAMs' branch. The SRAM clock pins therefore take a branch of
# their own straight from the clock pin, which the tree builder builds as one more net. It pads that branch
# to about 220 ps whatever latency the pins are given, so the branch starts as early as it can.
set sram_master [[ord::get_db] findMaster $::env(CLOCK_SRAM_CELL)]
set sram_buffer [place_clock_buffer clock_sram_root $sram_master $pin_x [expr {$pin_y + 2.0}]]
feed $sram_buffer $root_net
set sram_net [clock_net clock_sram]
drive $sram_buffer $sram_net
set sram_pins {}
foreach pin [get_pins -hierarchical $::env(SRAM_CLOCK_PINS)] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set sram_pins [$iterm getId] $iterm
}

# Other macros
# On a tap, the tree builder clocked the link-table macros 100 ps ahead of the registers and made the rest
# of that tap's tree 80 ps deeper than the other taps. Macros that are not advanced therefore share a net
# from the trunk centre, which the builder also builds on its own.
set macro_buffer [place_clock_buffer clock_macro_root $sram_master $centre_x [expr {$centre_y + 4.0}]]
feed $macro_buffer $centre_net
set macro_net [clock_net clock_macro]
drive $macro_buffer $macro_net

# Every other load joins the tap of its half
foreach iterm [dict values $sram_pins] {
  $iterm disconnect
  $iterm connect $sram_net
}
foreach iterm $loads {
  if {[dict exists $sram_pins [$iterm getId]]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    $iterm connect $macro_net
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set dy [expr {double($y) / $dbu < $centre_y ? -1 : 1}]
  foreach tap $taps {
    if {[lindex $tap 1] == $dy} {
      $iterm disconnect
      $iterm connect [lindex $tap 0]
      break
    }
  }
}
set trunk_cells [lmap name {trunk_root trunk_repeater trunk_south trunk_north tap_south tap_north sram_root
  macro_root} {
  get_cells clock_$name }]
set_dont_touch $trunk_cells
foreach tap $taps {
  set net [lindex $tap 0]
  puts "clock_tree: [$net getName] drives [llength [$net getITerms]] pins"
}

# Leaf trees
# The tree builder now works below each tap, and below every gate that drives more than a group of its own.
# Such a gate (the AXI clock gate, whose output is a generated clock and cannot be copied) hangs on the
# centre of the trunk, because the builder does not balance the trees of a gate against the taps. Its own
# tree of about 200 ps then ends near the registers of the taps. Nets behind the gate copies are left as
# they are.
set leaf_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] <= $::env(CLOCK_GATE_SINKS) + 1} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $centre_net
  lappend leaf_nets [$net getName]
  puts "clock_tree: [$inst getName] hangs on the trunk centre"
}
set leaf_nets [concat [lmap tap $taps { [lindex $tap 0] getName }] clock_sram clock_macro $leaf_nets]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$leaf_nets}"
puts "clock_tree: the tree builder works on [llength $leaf_nets] nets"

# Supplies of the new cells
global_connect
