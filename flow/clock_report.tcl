source flow/settings.tcl
set_thread_count $threads

set corner $::env(CLOCK_CORNER)
set spef $::env(CLOCK_SPEF)
read_liberty [dict get $corner_lib [string range $corner 0 1]]
read_liberty $sram_lib
read_db $build/route.odb
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $spef

# The arrival is the mean of the early and late one, which takes out the
# symmetric derates of the constraints. The late one is kept as well.
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list [expr {($early + $late) / 2.0}] $late]
  }
  return ""
}

# register clock pins
set arrivals {}
set missing {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} continue
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    lappend missing [get_full_name $pin]
  } else {
    lappend arrivals [list [get_full_name $pin] {*}$arrival]
  }
}
set arrivals [lsort -real -index 1 $arrivals]
set values [lmap item $arrivals {lindex $item 1}]
set late [lsort -real [lmap item $arrivals {lindex $item 2}]]

set out [open $build/reports/clock_$corner.rpt w]
puts $out "corner $corner"
puts $out "parasitics $spef"
puts $out "registers [llength $arrivals]"
puts $out "registers_without_arrival [llength $missing]"
foreach pin [lrange $missing 0 9] {
  puts $out "no_arrival $pin"
}
if {[llength $values]} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $out [format "register_mean %.4f" $mean]
  puts $out [format "register_min %.4f %s" [lindex $arrivals 0 1] [lindex $arrivals 0 0]]
  puts $out [format "register_max %.4f %s" [lindex $arrivals end 1] [lindex $arrivals end 0]]
  puts $out [format "register_late %.4f %.4f" [lindex $late 0] [lindex $late end]]
}

# SRAM clock pins
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "name =~ clk*"] {
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    puts $out "sram_pin [get_full_name $pin] none"
  } else {
    puts $out [format "sram_pin %s %.4f" [get_full_name $pin] [lindex $arrival 0]]
  }
}
close $out
