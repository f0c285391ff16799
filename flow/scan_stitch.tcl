set stage_input $::env(FLOW_BUILD)/global_place.odb
source flow/load.tcl
source flow/reports.tcl
set stage scan_stitch

set db [ord::get_db]
set block [ord::get_db_block]

# spare groups, whose flops join the chains below
source flow/spares.tcl
spare_sites_init
set spare_report [open $build/reports/spares_grid.rpt w]
puts "spare groups: [spare_grid $spare_report]"
close $spare_report
global_connect

# scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $scan_chains} { error "only $count scan flops" }

# Chains are strips of equal count from west to east. Each runs north along
# the west half of its strip and back south along the east half, so that
# both ends lie near the south edge where the scan pins are.
set flops [lsort -integer -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $scan_chains}]
  set strip [lrange $flops $start [expr {$end - 1}]]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  lappend chains [lmap flop [concat $up $down] { lindex $flop 0 }]
  set start $end
}

# the synchronizer's first stage moves one place back from a chain's end
set forbidden 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  foreach pattern $scan_last_forbidden {
    if {[string match $pattern [[lindex $order end] getName]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
      lset chains $chain $order
      incr forbidden
    }
  }
}

# chain k goes to the k-th scan_in pin from the west
proc port_x {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ports {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lappend ports [list $index [port_x "scan_in\[$index\]"]]
}
set ports [lsort -integer -index 1 $ports]

proc port_net {name} {
  set term [$::block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $term connect $net
  }
  return $net
}

# the scan outputs are tied low until now
proc free_output {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[[$inst getMaster] getName] eq $::tie_master} {
      set used 0
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && ![$other isSpecial] && [[$other getMTerm] getSigType] eq "SIGNAL"} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $inst }
    }
  }
}

proc flop_output {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set report [open $build/reports/scan_chains.rpt w]
puts $report [format "%-6s %-6s %6s  %s" chain port flops "first -> last"]
set rank 0
foreach entry $ports {
  set index [lindex $entry 0]
  set order [lindex $chains $rank]
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [flop_output $inst]
  }
  # a buffer keeps the output wire off the last flop's functional load
  set out_net [port_net "scan_out\[$index\]"]
  free_output $out_net
  set last [lindex $order end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts $report [format "%-6d %-6d %6d  %s -> %s" $rank $index [llength $order] [[lindex $order 0] getName] [$last getName]]
  incr rank
}
puts $report "flops $count, chains $scan_chains, moved off a chain end $forbidden"
close $report
global_connect

report_stage $stage 1
write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog $build/$stage.v
