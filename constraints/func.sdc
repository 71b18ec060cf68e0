# Valencia-PFA functional mode (times in ps, loads in fF)

# core_clk
create_clock -name core_clk -period 869 [get_ports core_clk]

# axi_clk
# The AXI4-Lite clock is made inside the block by the ICG behind axi_clk_en. It passes every other core_clk
# pulse, so it is defined on the gate's output as a divide-by-two generated clock.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_*" *u_axi_clock_gate*]
if {[llength $axi_gate] != 1} {
  error "func.sdc: expected one clock gate under u_axi_clock_gate, found [llength $axi_gate]"
}
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins -of_objects $axi_gate -filter "direction == output"]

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

# Functional mode holds scan_en low. The layout flow sets FLOW_SCAN_EN_FREE to leave it free, so that scan_en
# gets a buffer tree and the shift paths get hold repair.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} { set_case_analysis 0 [get_ports scan_en] }

# Drivers and loads
set west_in [get_ports -filter "direction == input" pl_*]
set west_out [get_ports -filter "direction == output" pl_*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $west_in
set_load 2.0 $west_out

set north_in [get_ports -filter "direction == input" l1_*]
set north_out [get_ports -filter "direction == output" l1_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $north_in
set_load 10.0 $north_out

set south_in [get_ports -filter "direction == input" {req_* hit_* core_rst_n}]
set south_out [get_ports -filter "direction == output" {req_* hit_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $south_in
set_load 4.0 $south_out

set east_axi_in [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]
set east_axi_out [get_ports -filter "direction == output" s_axi_*]
set east_enable [get_ports axi_clk_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $east_axi_in $east_enable]
set_load 4.0 $east_axi_out

set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat [get_ports core_clk] $scan_inputs]
set_load 4.0 $scan_outputs

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]
set core_half [expr {0.5 * 869}]
set axi_half [expr {0.5 * 2 * 869}]

# West, payload ports
set_input_delay {*}$core_outside -max 350 $west_in
set_input_delay {*}$core_outside -min 0 $west_in
set_output_delay {*}$core_outside -max 350 $west_out
set_output_delay {*}$core_outside -min 0 $west_out

# North, spill and fill link
set_input_delay {*}$core_outside -max 470 $north_in
set_input_delay {*}$core_outside -min 0 $north_in
set_output_delay {*}$core_outside -max 470 $north_out
set_output_delay {*}$core_outside -min 0 $north_out

# South, requests, hit records and core reset
set_input_delay {*}$core_outside -max 390 $south_in
set_input_delay {*}$core_outside -min 0 $south_in
set_output_delay {*}$core_outside -max 390 $south_out
set_output_delay {*}$core_outside -min 0 $south_out

# East, AXI4-Lite on axi_clk and its clock enable on core_clk
set_input_delay {*}$axi_outside -max $axi_half $east_axi_in
set_input_delay {*}$axi_outside -min 0 $east_axi_in
set_output_delay {*}$axi_outside -max $axi_half $east_axi_out
set_output_delay {*}$axi_outside -min 0 $east_axi_out
set_input_delay {*}$core_outside -max $core_half $east_enable
set_input_delay {*}$core_outside -min 0 $east_enable

# Scan ports
# scan_en moves only in shift mode, at 100 MHz. Where the layout flow leaves it free, it is timed from the
# clock edge, so that its buffer tree to every scan flop does not compete with the functional paths.
# Sign-off holds it constant in this mode.
set_input_delay {*}$core_outside -max $core_half [get_ports scan_in*]
set_input_delay {*}$core_outside -max [expr {[info exists ::env(FLOW_SCAN_EN_FREE)] ? 0 : $core_half}] \
  [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $core_half $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
