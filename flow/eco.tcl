set ::clock_tree_built 1
set stage_input $::env(ECO_START)
source flow/load.tcl
source flow/reports.tcl
source $::env(ECO_CELLS)
set_thread_count $::env(ECO_THREADS)
set_propagated_clock [all_clocks]
set stage eco

# ECO site, from the revision's RTL: each extrinsic register and its scaler
set eco_registers {u_inner_siso.u_llr.ext2 u_inner_siso.u_scale2 u_inner_siso.u_llr.ext1 u_inner_siso.u_scale1}
set scan_data_pin SCD
set buffer_masters {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_*}
set inverter_masters {sky130_fd_sc_hd__inv_* sky130_fd_sc_hd__clkinv_*}
set diode_masters {sky130_fd_sc_hd__diode_*}
# fill is taken out this far around each scaler's start point
set fill_window_x 30.0
set fill_window_rows 4

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc escaped_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc master_in {inst patterns} {
  set master [[$inst getMaster] getName]
  foreach pattern $patterns {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

# start state, for the count of added, moved and resized cells
set start_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$master getName] [$master getType]]
}

# extrinsic registers by lane and bit
set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [plain_name [$inst getName]]
  foreach {register scaler} $eco_registers {
    if {[regexp "^[string map {. \\.} $register]\\\[(\\d+)\\\]" $name -> bit]} {
      dict set registers $scaler $bit $inst
    }
  }
}

lassign [lsearch -inline -index 1 $eco_ports input] input_port - input_width
lassign [lsearch -inline -index 1 $eco_ports output] output_port - output_width
foreach {register scaler} $eco_registers {
  if {![dict exists $registers $scaler] || [dict size [dict get $registers $scaler]] != $input_width} {
    error "$register: [expr {[dict exists $registers $scaler] ? [dict size [dict get $registers $scaler]] : 0}] registers found, $input_width expected"
  }
}

# Loads of a register's output split into its scan connection, which stays,
# and the functional loads, which move to the scaler's output. A repeater
# whose loads are all functional moves whole. One that also carries the scan
# connection stays, and its functional loads move where the repeaters ahead
# of them keep the register's polarity.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc load_kind {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq $::scan_data_pin} {
    return scan
  }
  if {[master_in $inst $::diode_masters]} { return none }
  if {[master_in $inst [concat $::buffer_masters $::inverter_masters]]} { return repeater }
  return functional
}

proc tree_kinds {net} {
  set kinds {}
  if {$net eq "NULL"} { return $kinds }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set kind [load_kind $iterm]
    if {$kind eq "repeater"} {
      lappend kinds {*}[tree_kinds [output_net [$iterm getInst]]]
    } elseif {$kind ne "none"} {
      lappend kinds $kind
    }
  }
  return [lsort -unique $kinds]
}

proc functional_loads {net inverted} {
  set moves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set kind [load_kind $iterm]
    if {$kind in {scan none}} continue
    set inst [$iterm getInst]
    if {$kind eq "repeater"} {
      set kinds [tree_kinds [output_net $inst]]
      if {"functional" ni $kinds} continue
      if {"scan" in $kinds} {
        set behind [expr {$inverted ^ [master_in $inst $::inverter_masters]}]
        lappend moves {*}[functional_loads [output_net $inst] $behind]
        continue
      }
    }
    if {$inverted} {
      error "[$inst getName] is a functional load of the inverted value, beside a scan connection"
    }
    lappend moves $iterm
  }
  return $moves
}

# the scaler's cells, wired between each register and its functional loads
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set new_cells {}
set changed_nets {}
set scaler_outputs {}
set anchors [dict create]
foreach {register scaler} $eco_registers {
  set moves [dict create]
  set points {}
  dict for {bit inst} [dict get $registers $scaler] {
    set q [output_net $inst]
    lappend changed_nets $q
    lappend points [$inst getLocation]
    set loads [functional_loads $q 0]
    if {![llength $loads]} {
      error "[$inst getName] has no functional load"
    }
    foreach iterm $loads {
      lappend changed_nets [$iterm getNet]
      lappend points [[$iterm getInst] getLocation]
    }
    dict set moves $bit $loads
  }

  set nets [dict create]
  foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped_name $scaler.$name]]
    if {$inst eq "NULL"} {
      error "$scaler.$name: the instance can't be made"
    }
    lappend new_cells $inst
    foreach {pin net} $pins {
      if {[regexp "^$input_port\\\[(\\d+)\\\]$" $net -> bit]} {
        set target [output_net [dict get $registers $scaler $bit]]
      } else {
        if {![dict exists $nets $net]} {
          dict set nets $net [odb::dbNet_create $block [escaped_name $scaler.$net]]
        }
        set target [dict get $nets $net]
        if {[regexp "^$output_port\\\[(\\d+)\\\]$" $net -> bit]} {
          dict set scaler_outputs $scaler $bit $target
        }
      }
      [$inst findITerm $pin] connect $target
    }
  }

  dict for {bit loads} $moves {
    if {![dict exists $scaler_outputs $scaler $bit]} {
      error "$scaler: $output_port\[$bit\] is not driven"
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect [dict get $scaler_outputs $scaler $bit]
    }
  }

  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set anchors $scaler [list $x $y]
}

# A scaler's cells start together at the mean of its registers and loads,
# which keeps the scaler's own nets short.
foreach inst $new_cells {
  set scaler [join [lrange [split [plain_name [$inst getName]] .] 0 end-1] .]
  $inst setLocation {*}[lmap value [dict get $anchors $scaler] {expr {round($value)}}]
  $inst setPlacementStatus PLACED
}

# fill out of the way of the new cells
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set half_x [expr {round($fill_window_x * $dbu)}]
set half_y [expr {$fill_window_rows * $row_height}]
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict for {scaler anchor} $anchors {
    lassign $anchor x y
    if {[$box xMax] > $x - $half_x && [$box xMin] < $x + $half_x && \
        [$box yMax] > $y - $half_y && [$box yMin] < $y + $half_y} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}

# only the new cells move: every other placed cell is locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement

# Repair of slew and capacitance on the nets that the ECO made or changed
# alone: every other net is held untouched meanwhile, since the estimates
# find violations on base nets that their routes do not have.
proc eco_repair {} {
  set eco_nets [dict create]
  foreach net $::changed_nets {
    dict set eco_nets [$net getName] 1
  }
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { dict set eco_nets [$net getName] 1 }
    }
  }
  set held {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $eco_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  repair_design -slew_margin $::slew_margin
  foreach net $held {
    $net setDoNotTouch 0
  }
  puts "repair on [dict size $eco_nets] nets of the ECO, [llength $held] others held"
}

# The scaler's small cells drive the long wires to the page multiplexers
# that the registers drove before. Its buffers are placed with the rest
# still locked.
estimate_parasitics -placement
eco_repair
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of the nets whose pins changed are routed anew
foreach net [lsort -unique $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The placement's estimate reads the scaler's long outputs below their
# routed load, so a cell that passed the repair above can break the slew and
# capacitance limits once routed. A second repair reads the new global
# routes, and the wires of every net that touches a cell added in it are
# routed anew.
estimate_parasitics -global_routing
global_route -start_incremental
set before_second [dict create]
foreach inst [$block getInsts] {
  dict set before_second [$inst getName] [[$inst getMaster] getName]
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
eco_repair
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set second_cells 0
set second_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_second $name]} {
    incr second_cells
  } elseif {[dict get $before_second $name] ne [[$inst getMaster] getName]} {
    incr second_resized
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "second repair on the global routes: $second_cells cells added, $second_resized resized"
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build/reports/$stage.drc.rpt -or_seed $route_seed

# fill the gaps left around the new cells
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $build/reports/$stage.antenna.rpt

report_stage $stage 1 routed
set untimed_gates [report_gating_corners $build/reports/$stage.corners.rpt func]

# paths through the scalers at every corner
set through {}
dict for {scaler bits} $scaler_outputs {
  dict for {bit net} $bits {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend through [get_pins [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
set out [open $build/reports/$stage.scaler.rpt w]
puts $out [format "%-6s %10s %10s  %s" corner "setup" "hold" "worst setup path"]
foreach corner $corners {
  set setup [lindex [find_timing_paths -through $through -path_delay max -group_path_count 1 -scene $corner] 0]
  set hold [lindex [find_timing_paths -through $through -path_delay min -group_path_count 1 -scene $corner] 0]
  if {$setup eq "" || $hold eq ""} {
    error "no timed path through the scalers at $corner"
  }
  puts $out [format "%-6s %10.3f %10.3f  %s -> %s" $corner [get_property $setup slack] [get_property $hold slack] \
    [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]]]
}
close $out
foreach corner $corners {
  report_checks -through $through -path_delay max -corner $corner -fields {slew cap fanout} -digits 3 >> $build/reports/$stage.scaler.rpt
}

# cells against the start, logic and fill apart
set counts [dict create]
foreach kind {logic fill} {
  foreach change {added removed moved resized} {
    dict set counts $kind $change 0
  }
}
set seen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind [expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? "fill" : "logic"}]
  dict set seen $name 1
  if {![dict exists $start_cells $name]} {
    dict set counts $kind added [expr {[dict get $counts $kind added] + 1}]
    continue
  }
  lassign [dict get $start_cells $name] x y orient master
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    dict set counts $kind moved [expr {[dict get $counts $kind moved] + 1}]
  }
  if {[[$inst getMaster] getName] ne $master} {
    dict set counts $kind resized [expr {[dict get $counts $kind resized] + 1}]
  }
}
dict for {name start} $start_cells {
  if {![dict exists $seen $name]} {
    set kind [expr {[lindex $start 4] eq "CORE_SPACER" ? "fill" : "logic"}]
    dict set counts $kind removed [expr {[dict get $counts $kind removed] + 1}]
  }
}

set violations 0
set in [open $build/reports/$stage.drc.rpt]
while {[gets $in line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $in

set out [open $build/reports/$stage.changes.rpt w]
puts $out [format "%-8s %8s %8s %8s %8s" cells added removed moved resized]
foreach kind {logic fill} {
  puts $out [format "%-8s %8d %8d %8d %8d" $kind {*}[lmap change {added removed moved resized} {dict get $counts $kind $change}]]
}
puts $out "fill taken out around the new cells: $fill_removed"
puts $out "router violations left: $violations"
close $out

write_db $build/route.odb
write_def $build/route.def
write_verilog $build/route.v
if {$untimed_gates} {
  error "$untimed_gates clock gates without a timed enable, see $build/reports/$stage.corners.rpt"
}
