# Scan chains by location, after the first global placement

set block [ord::get_db_block]
set chains 32

# The boundary registers were fixed for global placement alone (boundary_registers.tcl). They are released
# first, so that the resize and detailed placement can legalize them.
set released 0
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst boundary_register] ne "NULL"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "scan_stitch: $released boundary registers released"

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $chains} {
  error "scan_stitch: only [llength $flops] scan flops"
}

# Net on an output pin, made where the pin has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A net that nothing reads goes, with the ties, buffers and inverters that drove only it
proc remove_unread {net} {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] || [llength $iterms] != 1} {
    return
  }
  set driver [[lindex $iterms 0] getInst]
  if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unread $input
  }
}

# Scan ports, paired with the strips from south to north
proc ports_by_height {base} {
  set ports {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$term getName] -> stem index] && $stem eq $base} {
      lappend ports [list $index [[$term getBBox] yMin]]
    }
  }
  lmap port [lsort -integer -index 1 $ports] { lindex $port 0 }
}
set port_order [ports_by_height scan_in]
if {[llength $port_order] != $chains} {
  error "scan_stitch: [llength $port_order] scan inputs for $chains chains"
}

# The flops are cut into 32 horizontal strips of equal count. Each chain starts at the east end of its
# strip, runs west through the lower half and back east through the upper half, so that both ends lie near
# the scan ports. SDFH has only QN, so the chains invert at every flop.
set by_height [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set count [llength $by_height]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $by_height $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -index 1 [lrange $strip $half end]]]

  set port [lindex $port_order $chain]
  set scan_input [$block findBTerm "scan_in\[$port\]"]
  set scan_output [$block findBTerm "scan_out\[$port\]"]

  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$port"]
    $scan_input connect $net
  }
  foreach item $order {
    set inst [lindex $item 0]
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  # The port leaves its constant, and the tie cell and port buffer that served only the port, for the
  # last flop
  set old [$scan_output getNet]
  if {$old ne "NULL"} {
    $scan_output disconnect
    remove_unread $old
  }
  $scan_output connect $net
  lappend lengths [llength $order]
}
puts "scan_stitch: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
