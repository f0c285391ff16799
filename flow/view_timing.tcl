source flow/settings.tcl
source flow/reports.tcl
set_thread_count $threads

set corner $::env(VIEW_CORNER)
set short [string range $corner 0 1]
set mode $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
set spef $view_dir/${top}_$corner.spef

# One corner is loaded, because a view written with several takes the slow
# corner's clock-to-output at the fast one too.
read_liberty [dict get $corner_lib $short]
read_liberty $sram_lib
read_db $build/route.odb
read_spef $spef

# constraints after the clock tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
# the constraints' loads are timed only once the parasitics are read again
read_spef $spef

set report [open $build/reports/view_${mode}_$corner.rpt w]
puts $report [format "%-6s %-14s %10s %10s" mode corner "setup wns" "hold wns"]
puts $report [format "%-6s %-14s %10.3f %10.3f" $mode $corner [worst_slack -max] [worst_slack -min]]
close $report
set untimed_gates [report_gating $build/reports/view_${mode}_$corner.rpt $mode $corner]
report_checks -path_delay max -format full_clock_expanded -fields {cap slew} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {cap slew} -digits 3

if {$mode eq "func"} {
  write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
}
if {$untimed_gates} {
  error "$untimed_gates clock gates without a timed enable, see $build/reports/view_${mode}_$corner.rpt"
}
