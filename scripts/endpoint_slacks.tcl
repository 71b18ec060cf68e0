# Setup slack at listed endpoints, written as endpoint, slack (ps) and start point, one line each

proc find_endpoint {name} {
  foreach query {get_pins get_ports} {
    foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
      set found [$query -quiet $form]
      if {[llength $found] == 1} {
        return $found
      }
    }
  }
  error "endpoint $name is not in the layout"
}

proc write_endpoint_slacks {endpoints_file slacks_file scene} {
  set file [open $endpoints_file]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set scene_option [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set out [open $slacks_file w]
  foreach name $names {
    set worst ""
    foreach path [find_timing_paths -to [find_endpoint $name] -path_delay max -group_path_count 1 {*}$scene_option] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set start [get_full_name [$path startpoint]]
      }
    }
    if {$worst eq ""} {
      close $out
      error "no setup path ends at $name"
    }
    puts $out [format "%s\t%.2f\t%s" $name $worst $start]
  }
  close $out
}
