# Views of the final layout for the parent at one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set out $::env(HANDOFF_DIR)

# One corner's libraries alone
# With several corners loaded, the fast model took the slow corner's clock-to-output.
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

# Functional constraints with the tree built
# The SDC has no driving cells. The model would count the clock port's driver into every arc.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/valencia_pfa_$corner.spef
read_spef $out/valencia_pfa_$corner.spef

# Timing model
write_timing_model -library_name valencia_pfa_$corner $out/valencia_pfa_$corner.lib
puts "handoff: $corner timing model and parasitics written"

# Ports with a path into or out of an SRAM, whose arcs rest on the SRAMs' typical-only views
set srams {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend srams [get_cells [$instance getName]]
  }
}
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set file [open $out/work/sram_ports_$corner.txt w]
set count 0
foreach port [get_ports -filter "direction == input || direction == output" *] {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -to $sram_inputs -path_delay min_max -group_path_count 1]
  } else {
    set paths [find_timing_paths -through $sram_outputs -to $port -path_delay min_max -group_path_count 1]
  }
  if {[llength $paths]} {
    puts $file [get_full_name $port]
    incr count
  }
}
close $file
puts "handoff: $corner model, $count ports with arcs through the SRAMs"

# Abstract and netlists, once, in the slow session
if {$corner eq "slow"} {
  # Abstract before obstructions and supply pins are redrawn
  write_abstract_lef -bloat_occupied_layers $out/work/valencia_pfa_raw.lef

  # Netlists with and without the physical-only cells
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog $out/valencia_pfa_physical.v
  write_verilog -remove_cells $physical $out/valencia_pfa.v
  puts "handoff: netlists written, [llength $physical] physical-only masters left out of valencia_pfa.v"
}
