# Valencia-PFA scan shift mode (times in ps, loads in fF)

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports core_clk]

# Clock slew
# Every pin of the tree is held to the kit's 60 ps clock slew, at the slow corner too.
set_max_transition 60 -clock_path [all_clocks]

# Uncertainty and derates
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Shift mode holds scan_en high, which also opens every clock gate through its SE pin.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" *]
set_load 4.0 [get_ports -filter "direction == output" *]

# Port budgets, half the shift period from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
proc shift_budget {outside patterns} {
  set half [expr {0.5 * 10000}]
  set inputs [get_ports -quiet -filter "direction == input && name != core_clk" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $half $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $half $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# West, payload ports
shift_budget $scan_outside pl_*

# North, spill and fill link
shift_budget $scan_outside l1_*

# South, requests, hit records and core reset
shift_budget $scan_outside {req_* hit_* core_rst_n}

# East, AXI4-Lite, its clock enable and reset
shift_budget $scan_outside {s_axi_* axi_clk_en axi_rst_n}

# Scan ports
shift_budget $scan_outside {scan_en scan_in* scan_out*}
