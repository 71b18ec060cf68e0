# Bad input for check_floorplan: a placed valencia_pfa with four faults put in
#   openroad -exit -no_init tests/cases/floorplan_faults.tcl, with PLATFORM_DIR, DEF_FILE and BAD_DEF_FILE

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
set die [$block getDieArea]

# A cell in the keep-out
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - 20000}] 10260
    break
  }
}

# Bank 1 upright like bank 0 below it
foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[1\\?\]} [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "R180" ? "MY" : "R0"}]
    $inst setLocation $x $y
  }
}

# A payload pin on the east edge
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name {pl_wr_data[0]} -layer M4 -location [list [expr {[$die xMax] / $dbu}] 200.0] \
  -pin_size {0.12 0.024} -force_to_die_boundary

# One scan flop taken off its chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_def $::env(BAD_DEF_FILE)
