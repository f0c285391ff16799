set stage_input $::env(FLOW_BUILD)/route.odb
set own_constraints 1
source flow/load.tcl
source flow/reports.tcl

# the shift mode on the routed stage's own parasitics
set ::clock_tree_built 1
read_sdc $sdc_shift
set_propagated_clock [all_clocks]
set_cut_resistances
extract_parasitics -ext_model_file $routed_rc_rules
write_spef $build/route_shift.spef
read_spef $build/route_shift.spef
report_corners $build/reports/route.shift.corners.rpt
set untimed_gates [report_gating_corners $build/reports/route.shift.corners.rpt shift]
if {$untimed_gates} {
  error "$untimed_gates clock gates without a timed enable, see $build/reports/route.shift.corners.rpt"
}
