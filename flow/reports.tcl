# The unit of an instance is the first part of its flat name. Cells without
# one belong to the top level.
proc unit_of {name} {
  set name [string trimleft $name "\\"]
  if {![regsub {[./\[].*$} $name "" unit]} {
    return $::top
  }
  return $unit
}

proc report_unit_cells {file} {
  set counts [dict create]
  set areas [dict create]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set unit [unit_of [$inst getName]]
    dict incr counts $unit
    dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set out [open $file w]
  puts $out [format "%-24s %8s %12s" unit cells "area um2"]
  set total 0
  foreach unit [lsort [dict keys $counts]] {
    puts $out [format "%-24s %8d %12.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    incr total [dict get $counts $unit]
  }
  puts $out [format "%-24s %8d" total $total]
  close $out
}

# slack per corner, setup and hold
proc report_corners {file} {
  set out [open $file w]
  puts $out [format "%-6s %10s %10s %10s %10s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
  foreach corner $::corners {
    puts $out [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $out
}

# worst setup path into the data pins of every unit at the slow corner
# The reset's recovery paths are left to the report of all paths.
proc report_units {file} {
  set ends [dict create]
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} continue
    dict lappend ends [unit_of [get_full_name $pin]] $pin
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::macro_master" *] -filter "direction == input"] {
    dict lappend ends [unit_of [get_full_name $pin]] $pin
  }
  set out [open $file w]
  puts $out [format "%-24s %9s  %s" unit slack "startpoint -> endpoint"]
  set order {}
  dict for {unit pins} $ends {
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1 -scene $::slow_corner] 0]
    if {$path eq ""} {
      lappend order [list $unit 1e9 "unconstrained"]
      continue
    }
    set slack [get_property $path slack]
    set label "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    lappend order [list $unit $slack $label]
  }
  foreach row [lsort -real -index 1 $order] {
    lassign $row unit slack label
    puts $out [format "%-24s %9.3f  %s" $unit $slack $label]
  }
  close $out
  foreach row [lsort -real -index 1 $order] {
    lassign $row unit slack label
    if {$slack > 1e8} continue
    report_checks -to [dict get $ends $unit] -path_delay max -corner $::slow_corner -fields {slew cap fanout} -digits 3 >> $file.paths
  }
}

proc pattern_objects {patterns} {
  set found {}
  foreach pattern $patterns {
    if {[string first / $pattern] >= 0} {
      lappend found {*}[get_pins -quiet $pattern]
    } else {
      lappend found {*}[get_cells -quiet $pattern]
    }
  }
  return $found
}

# worst setup path of each named path at the slow corner, and a table of them
proc report_named_paths {file} {
  set out [open $file w]
  puts $out [format "%-36s %9s  %s" path slack "startpoint -> endpoint"]
  set details {}
  dict for {name ends} $::named_paths {
    lassign $ends from_patterns to_patterns
    set from [pattern_objects $from_patterns]
    set to [pattern_objects $to_patterns]
    if {![llength $from] || ![llength $to]} {
      puts $out [format "%-36s %9s  %s" $name - "not found in the netlist"]
      continue
    }
    set path [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -scene $::slow_corner] 0]
    if {$path eq ""} {
      puts $out [format "%-36s %9s  %s" $name - "no timed path"]
      continue
    }
    puts $out [format "%-36s %9.3f  %s -> %s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    lappend details $name $from $to
  }
  close $out
  foreach {name from to} $details {
    set out [open $file a]
    puts $out "\n== $name"
    close $out
    report_checks -from $from -to $to -path_delay max -corner $::slow_corner -fields {slew cap fanout} -digits 3 >> $file
  }
}

# rectangles of the floorplan's regions, from the macros in place
proc floorplan_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round($::macro_halo * $dbu)}]
  set north {}
  set south {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::macro_master} continue
    set box [$inst getBBox]
    lappend [expr {[$inst getOrient] eq $::north_orient ? "north" : "south"}] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set north [lsort -integer -index 0 $north]
  set south [lsort -integer -index 0 $south]
  set north_bottom [lindex $north 0 1]
  set north_top [lindex $north 0 3]
  set south_bottom [lindex $south 0 1]
  set south_top [lindex $south 0 3]
  set regions [dict create]
  dict set regions band [list [$core xMin] [expr {$south_top + $halo}] [$core xMax] [expr {$north_bottom - $halo}]]
  dict set regions south_west [list [$core xMin] [$core yMin] [expr {[lindex $south 0 0] - $halo}] [expr {$south_top + $halo}]]
  dict set regions north_channel [list [$core xMin] [expr {$north_top + $halo}] [$core xMax] [$core yMax]]
  dict set regions south_channel [list [expr {[lindex $south 0 0] - $halo}] [$core yMin] [$core xMax] [expr {$south_bottom - $halo}]]
  dict set regions west_of_north [list [$core xMin] [expr {$north_bottom - $halo}] [expr {[lindex $north 0 0] - $halo}] [expr {$north_top + $halo}]]
  dict set regions east_of_rows [list [expr {[lindex $north end 2] + $halo}] [expr {$south_bottom - $halo}] [$core xMax] [expr {$north_top + $halo}]]
  set index 0
  foreach row [list $north $south] {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      dict set regions gap$index [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]
      incr index
    }
  }
  return $regions
}

proc overlap {a b} {
  set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  if {$width <= 0 || $height <= 0} { return 0.0 }
  return [expr {double($width) * $height}]
}

# cell area over row area in each region, taps and scan cells included
proc report_densities {file} {
  set block [ord::get_db_block]
  set regions [floorplan_regions]
  set out [open $file w]
  puts $out [format "%-16s %10s %12s %8s" region "rows um2" "cells um2" density]
  set dbu [$block getDbUnitsPerMicron]
  set scale [expr {1.0 / ($dbu * $dbu)}]
  dict for {name box} $regions {
    set rows 0.0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set rows [expr {$rows + [overlap $box [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]]}]
    }
    set cells 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set inst_box [$inst getBBox]
      set cells [expr {$cells + [overlap $box [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]]}]
    }
    set density [expr {$rows > 0 ? $cells / $rows : 0.0}]
    puts $out [format "%-16s %10.0f %12.0f %8.3f" $name [expr {$rows * $scale}] [expr {$cells * $scale}] $density]
  }
  close $out
}

# stage reports, without parasitics at the floorplan and with estimated or extracted ones after
proc report_stage {stage {placed 0} {parasitics placement}} {
  set prefix $::build/reports/$stage
  if {$placed && $parasitics eq "placement"} {
    estimate_parasitics -placement
  } elseif {$parasitics eq "global_routing"} {
    estimate_parasitics -global_routing
  } elseif {$parasitics eq "routed"} {
    set_cut_resistances
    extract_parasitics -ext_model_file $::routed_rc_rules
    write_spef $::build/$stage.spef
    read_spef $::build/$stage.spef
  }
  report_corners $prefix.corners.rpt
  report_units $prefix.units.rpt
  report_named_paths $prefix.named.rpt
  report_checks -path_delay max -corner $::slow_corner -group_path_count $::report_path_count -format end > $prefix.setup.rpt
  report_checks -path_delay min -corner [lindex $::corners end] -group_path_count $::report_path_count -format end > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
  report_design_area > $prefix.area.rpt
  if {$placed} {
    report_densities $prefix.density.rpt
  }
}

proc report_congestion {stage} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {layer adjustment} $::layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set file $::build/reports/$stage.congestion.rpt
  file delete $file
  global_route -allow_congestion -congestion_report_file $file

  # overflow summed over the congested areas of the report, against the adjusted capacity
  set edges 0
  set excess 0
  set horizontal 0
  set vertical 0
  if {[file exists $file]} {
    set in [open $file]
    set direction ""
    while {[gets $in line] >= 0} {
      regexp {violation type: (\w+)} $line -> direction
      if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        incr edges
        incr excess [expr {$usage - $capacity}]
        if {$direction eq "Horizontal"} { incr horizontal } else { incr vertical }
      }
    }
    close $in
  }
  set out [open $::build/reports/$stage.overflow.rpt w]
  puts $out "congested areas            $edges ($horizontal horizontal, $vertical vertical)"
  puts $out "tracks over capacity       $excess"
  puts $out "layer adjustments          $::layer_adjustment"
  close $out
}

# clock arrival at the register clock pins and at the SRAM clock pins, slow corner
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene $::slow_corner -digits 4 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc report_clock_arrivals {file} {
  set values {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::macro_master} continue
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} { lappend values $arrival }
  }
  set out [open $file w]
  if {![llength $values]} {
    puts $out "no register clock arrivals found"
    close $out
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $out [format "registers %d, mean arrival %.3f ns, from %.3f to %.3f (spread %.3f)" [llength $values] $mean $low $high [expr {$high - $low}]]
  puts $out [format "%-32s %9s %9s" "SRAM clock pin" arrival "off mean"]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::macro_master" *] -filter "name =~ clk*"] {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      puts $out [format "%-32s %9s" [get_full_name $pin] "no clock"]
    } else {
      puts $out [format "%-32s %9.3f %9.3f" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
    }
  }
  close $out
  report_clock_skew -digits 3 >> $file
}

# Setup and hold at the enable pin of every clock gate, a line per corner.
# A gate whose enable has no timed path in either check is listed and
# counted, and the caller fails on it.
proc clock_gate_enables {} {
  set pins {}
  foreach pattern $::clock_gate_masters {
    foreach cell [get_cells -quiet -filter "ref_name =~ $pattern" *] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $::clock_gate_enable_pin} { lappend pins $pin }
      }
    }
  }
  return $pins
}

proc gating_slack {pin delay scene} {
  set options [list -to $pin -path_delay $delay -group_path_count 1]
  if {$scene ne ""} { lappend options -scene $scene }
  set path [lindex [find_timing_paths {*}$options] 0]
  if {$path eq ""} { return "" }
  get_property $path slack
}

proc report_gating {file mode corner {scene ""}} {
  set pins [clock_gate_enables]
  set setup ""
  set hold ""
  set timed 0
  set untimed {}
  foreach pin $pins {
    set pin_setup [gating_slack $pin max $scene]
    set pin_hold [gating_slack $pin min $scene]
    if {$pin_setup eq "" || $pin_hold eq ""} {
      lappend untimed [get_full_name $pin]
      continue
    }
    incr timed
    if {$setup eq "" || $pin_setup < $setup} { set setup $pin_setup }
    if {$hold eq "" || $pin_hold < $hold} { set hold $pin_hold }
  }
  set out [open $file a]
  if {![llength $pins]} {
    puts $out "gating $mode $corner no clock gate found"
  } else {
    if {$timed} {
      set setup [format %.3f $setup]
      set hold [format %.3f $hold]
    } else {
      set setup -
      set hold -
    }
    puts $out [format "gating %s %s setup %s hold %s gates %d untimed %d" $mode $corner $setup $hold $timed [llength $untimed]]
  }
  foreach name $untimed {
    puts $out "gating $mode $corner untimed $name"
  }
  close $out
  return [expr {[llength $pins] ? [llength $untimed] : 1}]
}

proc report_gating_corners {file mode} {
  set untimed 0
  foreach corner $::corners {
    incr untimed [report_gating $file $mode $corner $corner]
  }
  return $untimed
}

# worst setup and hold of the paths between two groups, at every corner
proc report_path_corners {file from_patterns to_patterns} {
  set from [pattern_objects $from_patterns]
  set to [pattern_objects $to_patterns]
  if {![llength $from] || ![llength $to]} { error "no cells for $from_patterns or $to_patterns" }
  set out [open $file w]
  puts $out "paths from $from_patterns to $to_patterns"
  puts $out [format "%-6s %10s %10s  %s" corner setup hold "worst setup path"]
  foreach corner $::corners {
    set setup [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -scene $corner] 0]
    set hold [lindex [find_timing_paths -from $from -to $to -path_delay min -group_path_count 1 -scene $corner] 0]
    if {$setup eq "" || $hold eq ""} { error "no timed path from $from_patterns to $to_patterns at $corner" }
    puts $out [format "%-6s %10.3f %10.3f  %s -> %s" $corner [get_property $setup slack] [get_property $hold slack] \
      [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]]]
  }
  close $out
  report_checks -from $from -to $to -path_delay max -corner $::slow_corner -fields {slew cap fanout} -digits 3 >> $file
}
