# Scan flop swap
# Every DFFHQN becomes the SDFH of the same size and threshold (a DFFLQN its SDFL). The two differ in pins, so each flop is
# rebuilt under its own name: D, CLK and QN keep their nets, SE goes to scan_en, and SI stays open
# until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the port scan_en has no net"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} {
    lappend flops [list $inst SDF${edge}x${size}_ASAP7_75t_$vt]
  }
}

foreach flop $flops {
  lassign $flop old master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan_swap: no $master_name"
  }
  set name [$old getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$old findITerm $pin] getNet]
  }
  odb::dbInst_destroy $old
  set new [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  [$new findITerm SE] connect $scan_enable
}
puts "scan_swap: [llength $flops] flops swapped for scan flops"

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "scan_swap: $left flops without a scan twin are left"
}

# The router's repair settings, kept in the database from here on
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}
