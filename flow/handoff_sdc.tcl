# Constraints of one mode as the final layout resolves them, for the parent

set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach sram {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# The port budgets count from the register nearest the mean clock arrival, which write_sdc names as the
# reference pin. The proc that finds it stays out of the written file.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_DIR)/valencia_pfa_$::env(MODE).sdc
puts "handoff: $::env(MODE) constraints written"
