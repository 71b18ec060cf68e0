# Bad input for check_flow: a saved stage with a macro on another, a supply pin off its net, an input port
# that reaches logic beside its buffer and, once routed, a net without wires
#   openroad -exit -no_init tests/cases/flow_faults.tcl, with ODB_FILE and BAD_ODB_FILE

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Bank 1 moved onto bank 0
set bank0 [$block findInst {u_arena.g_bank\[0\].u_bank.u_sram.u_ram}]
set bank1 [$block findInst {u_arena.g_bank\[1\].u_bank.u_sram.u_ram}]
lassign [$bank0 getLocation] x y
$bank1 setPlacementStatus PLACED
$bank1 setLocation [expr {$x + 1000}] [expr {$y + 1000}]
$bank1 setPlacementStatus FIRM
puts "flow_faults: [$bank1 getName] moved onto [$bank0 getName]"

# A cell's VDD pin off the supply
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "flow_faults: VDD of [$inst getName] disconnected"
    break
  }
}

# A load of an input port's buffer moved onto the port's own net
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  set load ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          set load $other
          break
        }
      }
    }
  }
  if {$load ne ""} {
    $net setDoNotTouch 0
    $load disconnect
    $load connect $net
    puts "flow_faults: [[$load getInst] getName] moved onto port [$term getName]"
    break
  }
}

# The wires of one routed net
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "flow_faults: routed net [$net getName] left without wires"
    break
  }
}

write_db $::env(BAD_ODB_FILE)
