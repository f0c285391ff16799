lassign $argv report_dir corners register_skew sram_offset sram_pins
if {[llength $argv] != 5} {
  puts "usage: clock_summary.tcl REPORT_DIR CORNERS REGISTER_SKEW SRAM_OFFSET SRAM_PINS"
  exit 2
}

set messages {}
proc fail {message} {
  lappend ::messages $message
}

# Every line of a report must be one of these, and each figure must be there.
proc read_report {file corner} {
  set figures [dict create sram {}]
  set in [open $file]
  while {[gets $in line] >= 0} {
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
      corner {
        if {[lindex $words 1] ne $corner} { error "report of corner [lindex $words 1]" }
        dict set figures corner $corner
      }
      parasitics { dict set figures parasitics [lindex $words 1] }
      registers { dict set figures registers [lindex $words 1] }
      registers_without_arrival { dict set figures missing [lindex $words 1] }
      no_arrival {}
      register_mean { dict set figures mean [lindex $words 1] }
      register_min { dict set figures min [lindex $words 1] }
      register_max { dict set figures max [lindex $words 1] }
      register_late { dict set figures late_spread [expr {[lindex $words 2] - [lindex $words 1]}] }
      sram_pin {
        if {![string is double -strict [lindex $words 2]]} { error "no clock arrival at [lindex $words 1]" }
        dict lappend figures sram [lrange $words 1 2]
      }
      default { error "unread line: $line" }
    }
  }
  close $in
  foreach key {corner registers missing mean min max late_spread} {
    if {![dict exists $figures $key]} { error "no $key line" }
  }
  foreach key {registers missing mean min max late_spread} {
    if {![string is double -strict [dict get $figures $key]]} { error "$key is not a number" }
  }
  return $figures
}

set rows {}
foreach corner $corners {
  set file $report_dir/clock_$corner.rpt
  if {![file exists $file]} {
    fail "$corner: no report $file"
    continue
  }
  if {[catch {read_report $file $corner} figures]} {
    fail "$corner: $file: $figures"
    continue
  }
  dict with figures {}
  if {$registers == 0 || $missing > 0} {
    fail "$corner: $registers registers with a clock arrival, $missing without"
    continue
  }
  if {[llength $sram] != $sram_pins} {
    fail "$corner: [llength $sram] SRAM clock pins, $sram_pins expected"
    continue
  }
  set spread [expr {$max - $min}]
  set worst_pin ""
  set worst 0.0
  foreach item $sram {
    lassign $item pin arrival
    set offset [expr {$arrival - $mean}]
    if {$worst_pin eq "" || abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $pin
    }
  }
  set skew_ok [expr {$spread <= $register_skew}]
  set sram_ok [expr {abs($worst) <= $sram_offset}]
  lappend rows [format "%-14s %9d %7.3f %7.3f %7.3f %7.3f %-4s %11.3f %8.3f %-4s %s" \
    $corner $registers $mean $min $max $spread [expr {$skew_ok ? "PASS" : "FAIL"}] \
    $late_spread $worst [expr {$sram_ok ? "PASS" : "FAIL"}] $worst_pin]
  if {!$skew_ok} { fail "$corner: register spread [format %.3f $spread] ns, target $register_skew ns" }
  if {!$sram_ok} { fail "$corner: $worst_pin [format %.3f $worst] ns off the register mean, target $sram_offset ns" }
}

puts "register clock arrivals (ns, without derates) and the SRAM clock pin farthest from their mean"
puts [format "%-14s %9s %7s %7s %7s %7s %-4s %11s %8s %-4s %s" \
  corner registers mean min max spread "" "late spread" "SRAM off" "" "SRAM pin"]
foreach row $rows {
  puts $row
}
puts "targets: register spread at most $register_skew ns, each of $sram_pins SRAM clock pins within $sram_offset ns of the register mean"
foreach message $messages {
  puts "FAIL $message"
}
if {[llength $messages]} {
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "CLOCK REPORT PASS"
