# Keep-out and pins of valencia_pfa, sourced by the floorplan step once rows and tracks exist

# The flow bars cells from global placement on, and the floorplan step resizes before that
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# South-east keep-out
# The process monitor and thermal sensor sit here, so no cell, macro or wire on M1 to M4 may enter it.
# Rows are cut back to its west edge, which also keeps the followpin rails out.
set keepout 40.0
set keep_x [expr {round(($die_width - $keepout) * $dbu)}]
set keep_y [expr {round($keepout * $dbu)}]
odb::dbBlockage_create $block $keep_x 0 [$die xMax] $keep_y
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keep_x 0 [$die xMax] $keep_y
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keep_y || [$box xMax] <= $keep_x} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  set spacing [$row getSpacing]
  set sites [expr {($keep_x - $row_x) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
  }
}

# Pins by edge
# Each edge gets its ports spread evenly, in the order given, on the edge's pin layer. No pin lies within
# the keep-out's 40 um of the south-east corner.
proc port_bits {base} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {$name eq $base} {
      return [list $name]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> stem index] && $stem eq $base} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    error "floorplan: no port $base"
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# The bits of one port of a bus that carries several ports side by side
proc port_slice {base port ports} {
  set bits [port_bits $base]
  set width [expr {[llength $bits] / $ports}]
  lrange $bits [expr {$port * $width}] [expr {($port + 1) * $width - 1}]
}

proc place_edge {names edge layer from to} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set length 0.12
  set width 0.024
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west { set location [list 0 $along]; set size [list $length $width] }
      east { set location [list $die_width $along]; set size [list $length $width] }
      south { set location [list $along 0]; set size [list $width $length] }
      north { set location [list $along $die_height]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "floorplan: $count pins on the $edge edge ($layer), [format %.3f $step] um apart"
}

set edge_margin 2.0

# West, payload ports, port 0 at the north end
set west {}
for {set port 0} {$port < 8} {incr port} {
  foreach base {pl_rd_req_valid pl_rd_req_ready pl_rd_req_wave pl_rd_req_offset pl_rd_req_tag
                pl_rd_rsp_valid pl_rd_rsp_ready pl_rd_rsp_error pl_rd_rsp_tag pl_rd_rsp_data
                pl_wr_valid pl_wr_ready pl_wr_wave pl_wr_offset pl_wr_tag pl_wr_data} {
    lappend west {*}[port_slice $base $port 8]
  }
}
place_edge [lreverse $west] west M4 $edge_margin [expr {$die_height - $edge_margin}]

# North, spill and fill link, with each request data bit beside the response bit of the same lane
set north [concat [port_bits l1_req_valid] [port_bits l1_req_ready] [port_bits l1_req_write] \
  [port_bits l1_rsp_valid] [port_bits l1_rsp_ready] [port_bits l1_rsp_error] [port_bits l1_req_addr]]
foreach request [port_bits l1_req_data] response [port_bits l1_rsp_data] {
  lappend north $request $response
}
place_edge $north north M5 $edge_margin [expr {$die_width - $edge_margin}]

# South, requests, core reset and hit records
set south {}
foreach base {req_valid req_ready req_data core_rst_n hit_valid hit_ready hit_wave hit_lane hit_data} {
  lappend south {*}[port_bits $base]
}
place_edge $south south M5 $edge_margin [expr {$die_width - $keepout - $edge_margin}]

# East, AXI4-Lite at the north end, then the clock, resets and scan
set east {}
foreach base {s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
              s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr
              s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp axi_clk_en axi_rst_n core_clk scan_en} {
  lappend east {*}[port_bits $base]
}
foreach scan_input [port_bits scan_in] scan_output [port_bits scan_out] {
  lappend east $scan_input $scan_output
}
place_edge [lreverse $east] east M4 [expr {$keepout + $edge_margin}] [expr {$die_height - $edge_margin}]

# Every port placed once
set placed 0
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] ne "NONE" && [$term getFirstPinPlacementStatus] ne "UNPLACED"} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: $placed of [llength [$block getBTerms]] ports placed"
}
