# Die and core of valencia_pfa from the synthesized netlist
#   openroad -exit flow/outline.tcl, with PLATFORM_DIR, NETLIST and OUTLINE_FILE in the environment

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$sram.lef
}
read_verilog $::env(NETLIST)
link_design valencia_pfa

# Cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set banks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram_256x64"} {
    incr banks
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size for the starting utilization
set utilization 0.56
set aspect 1.3
set width [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect)}]

# Bands around the arena, from the macros' LEF sizes
# The West, East, South and North bands need at least 67, 12, 60 and 62 um for the ports, the AXI
# registers, the stack table and the staging row. Where that is more than the utilization gives, the
# outline grows. The first placements left the East band nearly empty while the 16 port units and the
# frame copy overflowed the West band into the arena's channels, so the East band keeps only the AXI
# registers' share (about 1,000 um2 over its 290 um) and the West band takes the rest.
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [master_size fakeram_256x64] bank_width bank_height
set channel 10.0
set spine 40.0
set pairs [expr {($banks + 7) / 8}]
set arena_width [expr {$pairs * (2 * $bank_width + $channel)}]
set arena_height [expr {4 * $bank_height + $spine}]
set least_width [expr {67.0 + $arena_width + 12.0}]
set least_height [expr {60.0 + $arena_height + 62.0}]
set grown 0
if {$width < $least_width} {
  set width $least_width
  set grown 1
}
if {$aspect * $width < $least_height} {
  set width [expr {$least_height / $aspect}]
  set grown 1
}

# Snap to sites and rows
set site_width 0.054
set row_height 0.270
set margin 1.08
set core_width [expr {ceil($width / $site_width) * $site_width}]
set core_height [expr {ceil($aspect * $core_width / $row_height) * $row_height}]

# Core frozen at RTL freeze, so that later netlists only change the utilization
set frozen_core_width 258.714
set frozen_core_height 336.420
if {abs($core_width - $frozen_core_width) > $site_width || abs($core_height - $frozen_core_height) > $row_height} {
  puts [format "outline: this netlist alone would give a core of %.3f x %.3f um" $core_width $core_height]
}
set core_width $frozen_core_width
set core_height $frozen_core_height
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_area [expr {$core_width * $core_height}]

set out [open $::env(OUTLINE_FILE) w]
puts $out "# Outline from [file tail $::env(NETLIST)]"
puts $out [format "# cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%%s" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {$grown ? ", grown to fit the macro bands" : ""}]]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $out
puts "outline: [exec cat $::env(OUTLINE_FILE)]"
