set stage_input $::env(FLOW_BUILD)/cts.odb
source flow/load.tcl
source flow/reports.tcl
set stage global_route

# port budgets count from the tree
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]

report_congestion $stage
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin

# antenna diodes on the routes, then legal rows and the routes again
repair_antennas $antenna_diode -ratio_margin $antenna_margin
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement

# Contacts and met1 pads on the open spare outputs, after the last
# legalization and before the routes, checked to lie inside their pins.
# Spare cells are fixed since their placement, so the pads stay on them.
source flow/spare_pads.tcl
set pad_report [open $build/reports/$stage.spare_pads.rpt w]
puts "spare pads: [spare_pads_draw $pad_report]"
set pad_failures [spare_pads_check $pad_report]
close $pad_report
if {$pad_failures} {
  error "$pad_failures spare pads fail their check, see $build/reports/$stage.spare_pads.rpt"
}

global_route -allow_congestion
estimate_parasitics -global_routing

report_stage $stage 1 global_routing
write_db $build/$stage.odb
write_def $build/$stage.def
