# Port buffers

# The repairs after placement turn port buffers into inverter pairs or hang logic on the port nets, and scan
# stitching joins the scan ports to flops directly. A port that no longer drives, or is driven by, exactly
# one buffer gets a new one beside its pin.

proc is_buffer_cell {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {[llength $cell] && [get_property [lindex $cell 0] is_buffer]}
}

proc buffer_bare_ports {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$term getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
      continue
    }
    set single [expr {[llength $iterms] == 1 && [is_buffer_cell [[lindex $iterms 0] getInst]]}]
    if {[$term getIoType] eq "INPUT"} {
      if {$single} {
        continue
      }
    } else {
      set driver ""
      foreach iterm $iterms {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getMaster]
        }
      }
      # A tied output never switches
      if {$single || $driver eq "NULL" || [string match TIE* [$driver getName]]} {
        continue
      }
    }

    # Beside the pin, inside the core
    set box [$term getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    set port [get_ports [$term getName]]
    set port_net [get_nets -of_objects $port]
    unset_dont_touch $port_net
    if {[$term getIoType] eq "INPUT"} {
      insert_buffer -net $port_net -buffer_cell $cell -location $location \
        -buffer_name port_buffer -net_name port_net
    } else {
      insert_buffer -load_pins $port -buffer_cell $cell -location $location \
        -buffer_name port_buffer -net_name port_net
    }
    incr count
  }
  puts "port_buffers: $stage: $count ports buffered again"
  return $count
}

# Repairs leave a net alone while it is marked
proc keep_port_nets {} {
  set nets {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      lappend nets [get_nets -of_objects [get_ports [$term getName]]]
    }
  }
  set_dont_touch $nets
  puts "port_buffers: [llength $nets] port nets kept from repair"
}
