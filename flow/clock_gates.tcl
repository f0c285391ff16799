# Each clock gate is moved to the mean location of the clock pins that it
# drives, registers and SRAM clock pins alike, before the tree is built. A
# buffer or inverter between the gate and its sinks is looked through.

proc clock_gate_instances {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $::clock_gate_masters {
      if {[string match $pattern $master]} {
        lappend gates $inst
        break
      }
    }
  }
  return $gates
}

proc clock_gate_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "clock gate [$inst getName] has no output"
}

proc clock_gate_sinks {inst} {
  set sinks {}
  set pending [list [[clock_gate_output $inst] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [[$load getMaster] getName]]} {
        lappend pending [[clock_gate_output $load] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc clock_gate_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_clock_gates {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set gates [clock_gate_instances]
  set rows {}
  foreach gate $gates {
    set sinks [clock_gate_sinks $gate]
    set registers 0
    set macro_pins 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [clock_gate_centre [$iterm getInst]] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      if {[[[$iterm getInst] getMaster] isBlock]} { incr macro_pins } else { incr registers }
    }
    set before [clock_gate_centre $gate]
    if {![llength $sinks]} {
      lappend rows [list [$gate getName] 0 0 $before {} $before]
      continue
    }
    set count [llength $sinks]
    set box [$gate getBBox]
    set width [$box getDX]
    set height [$box getDY]
    set x [expr {round($sum_x / $count - $width / 2.0)}]
    set y [expr {round($sum_y / $count - $height / 2.0)}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend rows [list [$gate getName] $registers $macro_pins $before \
      [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] $gate]
  }

  set_placement_padding -masters $::tie_master -left 1 -right 1
  detailed_placement
  check_placement

  set out [open $file w]
  puts $out "clock gates: [llength $gates] of [join $::clock_gate_masters]"
  puts $out [format "%-56s %9s %9s %21s %21s %21s %8s" gate registers "SRAM pins" "before (um)" "sink mean (um)" "placed (um)" "off mean"]
  foreach row [lsort -index 0 $rows] {
    lassign $row name registers macro_pins before mean gate
    if {![llength $mean]} {
      puts $out [format "%-56s %9d %9d %21s %21s %21s %8s" $name 0 0 [clock_gate_point $before $dbu] - - "no sinks"]
      continue
    }
    set after [clock_gate_centre $gate]
    set moved [expr {(abs([lindex $after 0] - [lindex $mean 0]) + abs([lindex $after 1] - [lindex $mean 1])) / double($dbu)}]
    puts $out [format "%-56s %9d %9d %21s %21s %21s %8.2f" $name $registers $macro_pins \
      [clock_gate_point $before $dbu] [clock_gate_point $mean $dbu] [clock_gate_point $after $dbu] $moved]
  }
  close $out
  return [llength $gates]
}

proc clock_gate_point {point dbu} {
  format "(%.2f, %.2f)" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
}
