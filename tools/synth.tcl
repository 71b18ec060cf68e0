# Synthesis of valencia_pfa with gatesyn at the slow corner
#   gatesyn tools/synth.tcl PLATFORM_DIR OUT_DIR BANKS THREADS RTL_FILES..

lassign $argv platform out_dir banks threads
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count $threads

# Standard cells in three thresholds at SS, SRAM views last
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach sram {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_liberty $lib_dir/$sram.lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$sram.lef
}

# Cells kept out
# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the layout swaps for SDFH. The platform bars the
# thin and fractional sizes to ease routing, and scan flops come in only with the swap. FAx1 has an arc from
# its carry output to its sum output, which the block's timing models leave out (HAxp5, the only other such
# cell, is barred as a fractional size).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* FAx1_*}

# Registers as written
# Sign-off pairs registers with the RTL by name, so none is dropped, joined or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top valencia_pfa -parameter BANKS=$banks $rtl_files
read_sdc -read_dir /opt/signoff [file dirname [info script]]/../constraints/func.sdc

synthesize -stages $out_dir/stages
write_netlist $out_dir/valencia_pfa.v

# Reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/checks.txt
