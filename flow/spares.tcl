# free sites by row
# Every row keeps its own site grid and the intervals that fixed cells and
# blockages take, so that spare cells can be placed before the legalizer
# sees them. Placed cells that are not fixed are ignored, since they are
# legalized around the spares later.
proc spare_sites_init {} {
  set block [ord::get_db_block]
  set ::spare_rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
  }
  set ::spare_row_ys [lsort -integer [dict keys $::spare_rows]]
  set ::spare_row_y0 [lindex $::spare_row_ys 0]
  set ::spare_row_height [expr {[lindex [dict get $::spare_rows $::spare_row_y0] 0 4] - $::spare_row_y0}]
  set ::spare_taken [dict create]
  set ::spare_sorted [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      spare_take [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    spare_take [$blockage getBBox]
  }
}

proc spare_take {box {pad 0}} {
  set first [expr {max(0, ([$box yMin] - $::spare_row_y0) / $::spare_row_height)}]
  for {set y [expr {$::spare_row_y0 + $first * $::spare_row_height}]} {$y < [$box yMax]} {incr y $::spare_row_height} {
    if {![dict exists $::spare_rows $y]} continue
    dict lappend ::spare_taken $y [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    dict unset ::spare_sorted $y
  }
}

# the free start nearest to x for a cell of the given width in one row, or
# an empty list
proc spare_row_fit {y x width} {
  if {![dict exists $::spare_sorted $y]} {
    dict set ::spare_sorted $y [lsort -integer -index 0 [expr {[dict exists $::spare_taken $y] ? [dict get $::spare_taken $y] : {}}]]
  }
  set taken [dict get $::spare_sorted $y]
  set best {}
  foreach segment [dict get $::spare_rows $y] {
    lassign $segment x1 x2 orient step
    set start $x1
    foreach interval [concat $taken [list [list $x2 $x2]]] {
      lassign $interval taken1 taken2
      set end [expr {min($taken1, $x2)}]
      if {$end - $start >= $width} {
        set low [expr {$x1 + int(ceil(double($start - $x1) / $step)) * $step}]
        set high [expr {$x1 + (($end - $width - $x1) / $step) * $step}]
        if {$low <= $high} {
          set want [expr {$x1 + int(round(double($x - $x1) / $step)) * $step}]
          set at [expr {max($low, min($high, $want))}]
          if {$best eq "" || abs($at - $x) < abs([lindex $best 0] - $x)} {
            set best [list $at $orient]
          }
        }
      }
      set start [expr {max($start, $taken2)}]
      if {$start >= $x2} break
    }
  }
  return $best
}

# nearest legal place to a point, by the distance of the cell's centre
proc spare_nearest {x y width height {pad 0}} {
  set need [expr {$width + 2 * $pad}]
  set best {}
  set best_cost inf
  set last [lindex $::spare_row_ys end]
  set centre [expr {($y - $height / 2 - $::spare_row_y0) / $::spare_row_height}]
  set count [llength $::spare_row_ys]
  for {set step 0} {$step <= $count + abs($centre)} {incr step} {
    set open 0
    foreach k [lsort -unique [list [expr {$centre - $step}] [expr {$centre + $step}]]] {
      set row_y [expr {$::spare_row_y0 + $k * $::spare_row_height}]
      if {$k < 0 || $row_y > $last} continue
      set dy [expr {abs($row_y + $height / 2 - $y)}]
      if {$dy >= $best_cost} continue
      set open 1
      if {![dict exists $::spare_rows $row_y]} continue
      set fit [spare_row_fit $row_y [expr {$x - $need / 2}] $need]
      if {$fit eq ""} continue
      lassign $fit at orient
      set cost [expr {abs($at + $need / 2 - $x) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list [expr {$at + $pad}] $row_y $orient]
      }
    }
    if {!$open && $best ne ""} break
  }
  return $best
}

proc spare_place {inst x y status {pad 0}} {
  set master [$inst getMaster]
  set place [spare_nearest $x $y [$master getWidth] [$master getHeight] $pad]
  if {$place eq ""} { error "no free site for [$inst getName] near $x $y" }
  lassign $place at row_y orient
  $inst setOrient $orient
  $inst setLocation $at $row_y
  $inst setPlacementStatus $status
  spare_take [$inst getBBox] $pad
}

# inputs of a cell that a spare ties, by direction
proc spare_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
    lappend pins $iterm
  }
  return $pins
}

# One group: a tie cell at the centre, then the cells nearest first. Every
# input of the group hangs on the tie's low output. A flop keeps its clock,
# its scan enable and its scan input for the tree builder and the stitcher.
proc spare_group {name x y masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set tie [odb::dbInst_create $block [$db findMaster $::tie_master] ${name}_tie]
  spare_place $tie $x $y FIRM $site
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm LO] connect $low
  set cells [list $tie]
  set index 0
  foreach master_name $masters {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name for spare cells" }
    regsub {^.*__} $master_name "" short
    set inst [odb::dbInst_create $block $master ${name}_${short}_$index]
    spare_place $inst $x $y FIRM
    foreach iterm [spare_inputs $inst] {
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect [[$block findBTerm $::clock_pin] getNet] }
        SCE { $iterm connect [[$block findBTerm $::scan_enable_port] getNet] }
        SCD {}
        default { $iterm connect $low }
      }
    }
    lappend cells $inst
    incr index
  }
  foreach inst $cells {
    if {[$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
  }
  return $cells
}

# general groups at the points of a grid that fall on rows
proc spare_grid {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {int($::spare_grid_pitch * $dbu)}]
  set groups 0
  set cells 0
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      if {![spare_on_rows $x $y]} continue
      set name [format "%s_g%03d" $::spare_prefix $groups]
      set group [spare_group $name $x $y $::spare_group_cells]
      puts $report [format "%-14s %10.2f %10.2f %4d" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $group]]
      incr cells [llength $group]
      incr groups
    }
  }
  puts $report "groups $groups, cells $cells"
  return $groups
}

# a point lies on a row, outside every halo and blockage
proc spare_on_rows {x y} {
  foreach row_y $::spare_row_ys {
    foreach segment [dict get $::spare_rows $row_y] {
      lassign $segment x1 x2 orient step top
      if {$row_y <= $y && $y < $top && $x1 <= $x && $x < $x2} {
        foreach blockage [[ord::get_db_block] getBlockages] {
          set box [$blockage getBBox]
          if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} { return 0 }
        }
        return 1
      }
    }
  }
  return 0
}

# The registers of the ECO site are gathered at their median, and the
# cluster is placed around them: each tie after the cells that it serves,
# at their centre.
proc spare_cluster {report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set registers {}
  foreach inst [$block getInsts] {
    foreach pattern $::spare_cluster_registers {
      if {[string match $pattern [$inst getName]]} { lappend registers $inst }
    }
  }
  if {[llength $registers] == 0} { error "no register matches $::spare_cluster_registers" }
  set registers [lsort -command spare_by_name $registers]
  set xs {}
  set ys {}
  foreach inst $registers {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  foreach inst $registers {
    spare_place $inst $x $y PLACED
  }
  spare_chain_gather $registers $x $y $report
  spare_chain_report $::build/reports/scan_chains.rpt

  set masters {}
  dict for {master count} [spare_cluster_counts] {
    for {set index 0} {$index < $count} {incr index} { lappend masters $master }
  }
  set tie_master [$db findMaster $::tie_master]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set cells {}
  set pending {}
  set ties 0
  set index 0
  foreach master_name $masters {
    regsub {^.*__} $master_name "" short
    set inst [odb::dbInst_create $block [$db findMaster $master_name] [format "%s_c_%s_%d" $::spare_prefix $short $index]]
    spare_place $inst $x $y FIRM
    lappend cells $inst
    lappend pending $inst
    incr index
    if {[llength $pending] == $::spare_cluster_tie_cells || $index == [llength $masters]} {
      set sum_x 0
      set sum_y 0
      foreach cell $pending {
        set box [$cell getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set name [format "%s_c_tie_%d" $::spare_prefix $ties]
      set tie [odb::dbInst_create $block $tie_master $name]
      spare_place $tie [expr {$sum_x / [llength $pending]}] [expr {$sum_y / [llength $pending]}] FIRM $site
      set low [odb::dbNet_create $block ${name}_low]
      [$tie findITerm LO] connect $low
      foreach cell $pending {
        foreach iterm [spare_inputs $cell] { $iterm connect $low }
        $cell setDoNotTouch 1
      }
      $tie setDoNotTouch 1
      lappend cells $tie
      set pending {}
      incr ties
    }
  }

  set farthest 0
  foreach inst $cells {
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
  }
  puts $report [format "cluster at %.2f %.2f: %d registers gathered, %d cells, %d ties, farthest %.1f um (limit %.1f)" \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $registers] [llength $cells] $ties $farthest $::spare_cluster_radius]
  dict for {master count} [spare_cluster_counts] {
    puts $report [format "  %-28s %4d" $master $count]
  }
  if {$farthest > $::spare_cluster_radius} {
    error "spare cluster reaches $farthest um from its registers, more than $::spare_cluster_radius"
  }
  return [llength $cells]
}

proc spare_by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# The cluster holds the scaler's cells of both copies, with half again, as
# synthesis built them from the spare types, and the strong buffers and
# diodes of the page-write wires.
proc spare_scaler_cells {} {
  set in [open $::spare_scaler_netlist]
  set text [read $in]
  close $in
  set counts [dict create]
  foreach {all master} [regexp -all -inline {\m(sky130_fd_sc_hd__\w+)\s+\S+\s*\(} $text] {
    dict incr counts $master
  }
  if {[dict size $counts] == 0} { error "no cells in $::spare_scaler_netlist" }
  return $counts
}

proc spare_cluster_counts {} {
  set counts [dict create]
  dict for {master count} [spare_scaler_cells] {
    dict set counts $master [expr {int(ceil($count * $::spare_scaler_copies * $::spare_scaler_margin))}]
  }
  foreach {master count} $::spare_cluster_extra {
    dict incr counts $master $count
  }
  return $counts
}

# Scan order after the gathering. The stitcher ordered the chains by the
# places before it, so each gathered register would drive the scan input of
# a neighbour left where the register stood. The gathered registers of each
# chain leave it (their neighbours are joined) and go back into the same
# chain as one run, ahead of its scan flop nearest to the gathering point,
# so that each drives the next one beside it and every chain keeps its
# length. No cell moves. The chain report is written again from the
# netlist.
# The timing-driven placement repairs as it goes, so a chain link can pass
# through repeaters: cells with one input and one output, buffers and
# inverters of every kind.
proc spare_buffer_output {inst} {
  set master [$inst getMaster]
  if {[$master isSequential]} { return NULL }
  set inputs 0
  set output NULL
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { if {$output ne "NULL"} { return NULL }; set output $iterm }
      default { return NULL }
    }
  }
  if {$inputs != 1 || $output eq "NULL"} { return NULL }
  return [$output getNet]
}

# scan inputs and chain ends that a net drives, through repeaters
proc spare_chain_next {net} {
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "A" && [string match scan_out_buffer_* [$inst getName]])} {
      lappend next $iterm
    } elseif {[set output [spare_buffer_output $inst]] ne "NULL"} {
      lappend next {*}[spare_chain_next $output]
    }
  }
  return $next
}

proc spare_flop_q {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { error "[$inst getName] has no scan output" }
  return $net
}

# flops of each chain in order, from its scan input port
proc spare_chain_orders {path} {
  set block [ord::get_db_block]
  set in [open $path]
  set lines [split [string trimright [read $in]] \n]
  close $in
  set orders [dict create]
  foreach line [lrange $lines 1 end-1] {
    if {![regexp {^(\d+)\s+(\d+)\s+\d+\s+\S+ -> \S+$} $line -> rank index]} { error "$path: line not read: $line" }
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set order {}
    while 1 {
      set next [spare_chain_next $net]
      if {[llength $next] != 1} { error "chain $index: [llength $next] scan inputs on [$net getName]" }
      set inst [[lindex $next 0] getInst]
      if {[string match scan_out_buffer_* [$inst getName]]} break
      lappend order $inst
      if {[llength $order] > 100000} { error "chain $index does not end" }
      set net [spare_flop_q $inst]
    }
    dict set orders $index $order
  }
  return $orders
}

proc spare_chain_gather {registers x y report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gathered [dict create]
  foreach inst $registers {
    if {[$inst findITerm SCD] eq "NULL"} { error "[$inst getName] is not a scan flop" }
    dict set gathered [$inst getName] 1
  }
  set orders [spare_chain_orders $::build/reports/scan_chains.rpt]

  dict for {index order} $orders {
    set runs [lmap inst $order { expr {[dict exists $gathered [$inst getName]] ? $inst : [continue]} }]
    if {![llength $runs]} continue

    # out of the chain
    foreach inst $runs {
      set previous [[$inst findITerm SCD] getNet]
      set next [spare_chain_next [spare_flop_q $inst]]
      if {[llength $next] != 1} { error "[$inst getName] drives [llength $next] scan inputs" }
      set next [lindex $next 0]
      $next disconnect
      $next connect $previous
      [$inst findITerm SCD] disconnect
    }

    # the chain's flop nearest to the gathering point
    set best ""
    set best_distance inf
    foreach inst $order {
      if {[dict exists $gathered [$inst getName]]} continue
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "chain $index holds no other flop" }

    # back as one run ahead of it
    set previous [[$best findITerm SCD] getNet]
    [$best findITerm SCD] disconnect
    foreach inst $runs {
      [$inst findITerm SCD] connect $previous
      set previous [spare_flop_q $inst]
    }
    [$best findITerm SCD] connect $previous
    puts $report [format "scan chain %d: %d gathered registers as one run ahead of %s, %.1f um from the gathering point" \
      $index [llength $runs] [$best getName] [expr {$best_distance / double($dbu)}]]
  }
}

# the chain report from the netlist, in the stitcher's format, with its
# count of flops moved off a chain end
proc spare_chain_report {path} {
  set block [ord::get_db_block]
  set in [open $path]
  set lines [split [string trimright [read $in]] \n]
  close $in
  set header [lindex $lines 0]
  set footer [lindex $lines end]
  if {![regexp {^flops (\d+), chains (\d+), moved off a chain end (\d+)$} $footer -> flops chains moved]} {
    error "$path: last line not read: $footer"
  }
  set rows {}
  set total 0
  foreach line [lrange $lines 1 end-1] {
    if {![regexp {^(\d+)\s+(\d+)\s+\d+\s+\S+ -> \S+$} $line -> rank index]} { error "$path: line not read: $line" }
    set term [$block findBTerm "scan_in\[$index\]"]
    set net [$term getNet]
    set order {}
    while 1 {
      set next [spare_chain_next $net]
      if {[llength $next] != 1} { error "chain $index: [llength $next] scan inputs on [$net getName]" }
      set inst [[lindex $next 0] getInst]
      if {[string match scan_out_buffer_* [$inst getName]]} break
      lappend order $inst
      if {[llength $order] > 100000} { error "chain $index does not end" }
      set net [spare_flop_q $inst]
    }
    lappend rows [format "%-6d %-6d %6d  %s -> %s" $rank $index [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr total [llength $order]
  }
  if {$total != $flops} { error "the chains hold $total flops, the stitcher placed $flops" }
  set out [open $path w]
  puts $out $header
  foreach row $rows { puts $out $row }
  puts $out $footer
  close $out
}
