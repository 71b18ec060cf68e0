# Registers moved beside the logic that feeds them, after the first global placement

set block [ord::get_db_block]

proc is_register_or_block {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  expr {$cell ne "" && [get_property $cell is_sequential]}
}

# Logic behind a register's D pin, back to registers, macros and ports
proc fanin_cone {register} {
  set cone {}
  set nets [list [[$register findITerm D] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $cone [$inst getName]] || [is_register_or_block $inst]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $cone
}

# Cells of the cone whose outputs reach nothing but the register and each other
proc own_cells {register cone} {
  set own [dict create [$register getName] $register]
  set grown 1
  while {$grown} {
    set grown 0
    dict for {name inst} $cone {
      if {[dict exists $own $name]} {
        continue
      }
      set private 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
          set private 0
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![dict exists $own [[$load getInst] getName]]} {
            set private 0
          }
        }
      }
      if {$private} {
        dict set own $name $inst
        set grown 1
      }
    }
  }
  dict unset own [$register getName]
  return $own
}

proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach pattern $::env(CONE_REGISTERS) {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [is_register_or_block $inst]} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    error "cone_registers: no register matches $pattern"
  }
  foreach register $registers {
    set cone [fanin_cone $register]
    set own [own_cells $register $cone]
    set xs {}
    set ys {}
    dict for {name inst} $cone {
      if {![dict exists $own $name]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      error "cone_registers: [$register getName] has no shared logic behind it"
    }
    set x [median $xs]
    set y [median $ys]
    lassign [$register getLocation] old_x old_y
    foreach inst [list $register {*}[dict values $own]] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    puts [format "cone_registers: %s and %d own cells moved from (%.1f, %.1f) to (%.1f, %.1f) um, beside %d cells of logic" \
      [$register getName] [dict size $own] [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $xs]]
    incr moved
  }
}
puts "cone_registers: $moved registers moved"
