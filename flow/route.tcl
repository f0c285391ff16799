set stage_input $::env(FLOW_BUILD)/global_route.odb
source flow/load.tcl
source flow/reports.tcl
set stage route

set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]

# signal routes on met1 to met4, under the met5 supply straps
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build/reports/$stage.drc.rpt -or_seed $route_seed

# repairs on the routes place cells too, with the same room beside tie cells
set_placement_padding -masters $tie_master -left 1 -right 1

# The clock balance of the tree stage once more, on the extracted routes:
# the routed tree comes out up to 0.1 ns wider than the trial global route
# foretold, differently for each branch.
set_cut_resistances
source flow/clock_balance.tcl
set clock_balance_parasitics routed
set clock_balance_rounds $clock_routed_rounds
set clock_late_margin $clock_routed_late_margin
set clock_early_margin $clock_routed_early_margin
run_hook clock_trial
clock_balance $build/reports/$stage.balance.rpt
report_clock_arrivals $build/reports/$stage.balanced.clock.rpt

# and on the kit's extraction of the slow corner, which the clock report
# reads
set clock_balance_parasitics extracted
set clock_balance_rounds $clock_extracted_rounds
set clock_late_margin $clock_extracted_late_margin
set clock_early_margin $clock_extracted_early_margin
set clock_spread_allowance $clock_extracted_spread_allowance
set clock_unbuffer_late 1
clock_balance $build/reports/$stage.balance_extracted.rpt
report_clock_arrivals $build/reports/$stage.extracted.clock.rpt

run_hook post_route

# fill, then the checks of the finished layout
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $build/reports/$stage.antenna.rpt

# the spare pads once more, after the repairs on the routes
source flow/spare_pads.tcl
set pad_report [open $build/reports/$stage.spare_pads.rpt w]
set pad_failures [spare_pads_check $pad_report]
close $pad_report

report_stage $stage 1 routed
set untimed_gates [report_gating_corners $build/reports/$stage.corners.rpt func]
write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog $build/$stage.v
if {$pad_failures} {
  error "$pad_failures spare pads fail their check, see $build/reports/$stage.spare_pads.rpt"
}
if {$untimed_gates} {
  error "$untimed_gates clock gates without a timed enable, see $build/reports/$stage.corners.rpt"
}
