# Views of the final layout for the parent, at one corner
#   with PLATFORM_DIR, ODB_FILE, SDC_FILE, CORNER (slow, typical or fast) and HANDOFF_DIR in the environment

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set out $::env(HANDOFF_DIR)

# One corner's libraries alone. With several loaded, a model takes the slow corner's clock-to-output.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
foreach sram {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_db $::env(ODB_FILE)

# Functional constraints with the tree built. The SDC has no driving cells, which the model would count
# into every arc from an input.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/valencia_pfa_$corner.spef
read_spef $out/valencia_pfa_$corner.spef

write_timing_model -library_name valencia_pfa_$corner $out/valencia_pfa_$corner.lib

# Corner-free views, written once with the slow corner
if {$corner eq "slow"} {
  write_sdc $out/valencia_pfa.sdc
  write_abstract_lef $out/valencia_pfa.lef

  # Fill, taps and other cells without a timing view stay out of the netlist
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/valencia_pfa.v
}
puts "handoff: $corner views written"
