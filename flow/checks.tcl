# the database and constraints may be given, to try the checks on bad inputs
set stage_input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_BUILD)/scan_stitch.odb"}]
set own_constraints 1
source flow/load.tcl
set mode $::env(CHECK_MODE)
set sdc [dict get [dict create func $sdc_func shift $sdc_shift] $mode]
if {[info exists ::env(CHECK_SDC)]} { set sdc $::env(CHECK_SDC) }

set db [ord::get_db]
set block [ord::get_db_block]
set failures {}
proc verdict {name ok detail} {
  puts $::report [format "%-5s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} { lappend ::failures $name }
}
set report [open $build/reports/checks_$mode.rpt w]

# queries in the constraints that find nothing, each pattern tried alone
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename ::$command ::all_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    set flags {-quiet -hierarchical -hier -regexp -nocase}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in $flags} {
        lappend options $word
      } elseif {[string match -* $word]} {
        lappend options $word [lindex $args [incr index]]
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options} {
      foreach pattern $patterns {
        if {[llength [::all_COMMAND -quiet {*}$options $pattern]] == 0} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return [::all_COMMAND {*}$args]
  }]
}
read_sdc $sdc
foreach command $queries {
  rename ::$command {}
  rename ::all_$command ::$command
}
verdict "constraints match" [expr {[llength $unmatched] == 0}] [join $unmatched "; "]

# endpoints without a constraint
with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
set unconstrained [regexp -inline {There (is|are) [0-9]+ unconstrained endpoints?} $text]
verdict "endpoints constrained" [expr {[llength $unconstrained] == 0}] [string range [string map {"\n" " "} $text] 0 300]

# macros
set die [$block getDieArea]
set grid [[$db getTech] getManufacturingGrid]
set boxes {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name not fixed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend illegal "$name off the manufacturing grid" }
  foreach other $boxes {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend illegal "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict "macros legal" [expr {[llength $boxes] == 7 && [llength $illegal] == 0}] "[llength $boxes] macros [join $illegal {; }]"

# supplies
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins connected" [expr {[llength $open_pins] == 0}] "[llength $open_pins] open [lrange $open_pins 0 4]"
foreach net [list $power_net $ground_net] {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  verdict "grid $net" $ok $message
}

close $report
if {[llength $failures]} {
  error "failed: [join $failures {, }]"
}
