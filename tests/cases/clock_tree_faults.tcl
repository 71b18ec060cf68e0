# Bad input for check_clock_tree: a weak leaf buffer, an inverting leaf and one register off the tree
#   openroad -exit -no_init tests/cases/clock_tree_faults.tcl, with ODB_FILE and BAD_ODB_FILE

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set db [ord::get_db]

# The leaf buffer with the most registers becomes the smallest buffer
set weakest ""
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set loads [llength [[$iterm getNet] getITerms]]
      if {$loads > $most} {
        set most $loads
        set weakest $inst
      }
    }
  }
}
if {$weakest eq ""} {
  error "clock_tree_faults: no leaf buffer of the tree found"
}
regsub {^BUF\w+?_} [[$weakest getMaster] getName] {BUFx2_} small
$weakest swapMaster [$db findMaster $small]
puts "clock_tree_faults: [$weakest getName] with $most pins is now $small"

# Another leaf buffer becomes an inverter, so that its registers see the falling edge
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf* [$inst getName]] && $inst ne $weakest} {
    regsub {^BUF\w+?_} [[$inst getMaster] getName] {INVx4_} inverter
    $inst swapMaster [$db findMaster $inverter]
    puts "clock_tree_faults: [$inst getName] is now $inverter"
    break
  }
}

# A scan flop with its clock pin on a net of its own
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [odb::dbNet_create $block "unclocked_[$inst getId]"]
    puts "clock_tree_faults: [$inst getName] taken off the tree"
    break
  }
}

write_db $::env(BAD_ODB_FILE)
