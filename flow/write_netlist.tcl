# Netlist of a saved layout, and a copy without the scan outputs for the equivalence check
read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)

# The RTL ties scan_out low, and the chains drive it only after stitching
foreach term [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
write_verilog $::env(EQUIV_NETLIST_FILE)
