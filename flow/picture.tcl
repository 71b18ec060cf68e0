# Picture of a layout from its DEF: cells, macros and pins without the power grid, with the placement density,
# or with the wires of the layers in SHOW_LAYERS (only the grid's, over the density, with GRID_ONLY set)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF_FILE)

set shown [expr {[info exists ::env(SHOW_LAYERS)] ? $::env(SHOW_LAYERS) : {}}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend options -display_option [list Layers/$layer [expr {$layer in $shown}]]
}
# The routed picture shows only the grid on its layers, over the cells and macros
if {[info exists ::env(GRID_ONLY)]} {
  foreach kind {Signal Clock Reset Analog Scan} {
    lappend options -display_option [list Nets/$kind false]
  }
} else {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
if {![llength $shown] || [info exists ::env(GRID_ONLY)]} {
  lappend options -display_option [list "Heat Maps/Placement Density" true]
}
save_image {*}$options -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
