# Netlist of a saved layout, and a copy without the scan outputs for the equivalence check
read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)

# The RTL ties scan_out low, and the chains drive it only after stitching. The flow keeps repairs off the
# port nets, and odb refuses to take a port off such a net until that mark is cleared.
foreach term [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    if {[$term getNet] ne "NULL"} {
      [$term getNet] setDoNotTouch 0
    }
    odb::dbBTerm_destroy $term
  }
}
write_verilog $::env(EQUIV_NETLIST_FILE)
