# Worst slack at each port of the flat block or of its timing model, at the port budgets

set view $::env(VIEW)
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
set latency_file $out/compare/latency_$corner.tcl

# Flat block with its extracted wires, or the model in a wrapper that only wires it to the ports
if {$view eq "flat"} {
  set platform $::env(PLATFORM_DIR)
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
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
  read_spef $out/valencia_pfa_$corner.spef
} else {
  read_liberty $out/valencia_pfa_$corner.lib
  read_verilog $out/compare/wrapper.v
  link_design valencia_pfa_wrapper
}

# Clocks
# The model has no inner clock gate, so both views time the AXI ports on a clock at the core_clk port with
# axi_clk's period and duty cycle, from axi_clk's mean register latency. That clock and core_clk never meet
# at a port, which the false paths make explicit.
create_clock -name core_clk -period 869 [get_ports core_clk]
if {$view eq "flat"} {
  set_case_analysis 0 [get_ports scan_en]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x256}]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells

  # Mean register latency of each clock as the functional constraints measure it, for both views
  set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_*" *u_axi_clock_gate*]
  create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins -of_objects $axi_gate -filter "direction == output"]
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
  set core_latency [mean_clock_arrival core_clk]
  set axi_latency [mean_clock_arrival axi_clk]
  set file [open $latency_file w]
  puts $file "set core_latency $core_latency"
  puts $file "set axi_latency $axi_latency"
  close $file
  delete_generated_clock [get_clocks axi_clk]
} else {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  source $latency_file
}
create_clock -name axi_clk -period 1738 -waveform {0 434.5} -add [get_ports core_clk]
set_false_path -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_false_path -from [get_clocks axi_clk] -to [get_clocks core_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
puts [format "compare_model: %s %s: mean latency core_clk %.1f ps, axi_clk %.1f ps" $view $corner $core_latency $axi_latency]

# Loads and port budgets as in the functional constraints, without driving cells
set_load 2.0 [get_ports -filter "direction == output" pl_*]
set_load 10.0 [get_ports -filter "direction == output" l1_*]
set_load 4.0 [get_ports -filter "direction == output" {req_* hit_* s_axi_* scan_out*}]

set budgets {
  core_clk 350 {pl_*}
  core_clk 470 {l1_*}
  core_clk 390 {req_* hit_* core_rst_n}
  axi_clk 869 {s_axi_* axi_rst_n}
  core_clk 434.5 {axi_clk_en scan_in* scan_out*}
}
foreach {clock budget patterns} $budgets {
  set latency [expr {$clock eq "core_clk" ? $core_latency : $axi_latency}]
  set inputs [get_ports -filter "direction == input" $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay -clock $clock -max [expr {$latency + $budget}] $inputs
    set_input_delay -clock $clock -min $latency $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max [expr {$budget - $latency}] $outputs
    set_output_delay -clock $clock -min [expr {-$latency}] $outputs
  }
}

# Worst setup and hold slack at each port, for each edge at the port
# The parent times each edge against its own arc, so the two edges are compared apart: the worse edge alone
# hid an arc 8 ps optimistic behind the other edge's exact one.
proc worst_slack {port direction delay edge} {
  set side [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
  set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

set table [open $out/compare/slack_${view}_$corner.txt w]
puts $table "# port direction setup_rise_ps setup_fall_ps hold_rise_ps hold_fall_ps"
set timed 0
set ports [get_ports -filter "direction == input || direction == output" *]
foreach name [lsort [lmap port $ports { get_full_name $port }]] {
  if {$name in {core_clk scan_en}} {
    continue
  }
  set port [get_ports $name]
  set direction [get_property $port direction]
  set row [list $name $direction]
  foreach delay {max min} {
    foreach edge {rise fall} {
      lappend row [worst_slack $port $direction $delay $edge]
    }
  }
  puts $table [join $row " "]
  incr timed
}
close $table
puts "compare_model: $view $corner: $timed ports timed"
