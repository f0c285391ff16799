set stage_input $::env(FLOW_BUILD)/place.odb
source flow/load.tcl
source flow/reports.tcl
set stage cts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock gates at the centre of their sinks, legalized
source flow/clock_gates.tcl
puts "clock gates placed: [place_clock_gates $build/reports/$stage.clock_gates.rpt]"

# centre of the logic band between the macro rows
set regions [floorplan_regions]
lassign [dict get $regions band] band_x1 band_y1 band_x2 band_y2
set root_x [expr {($band_x1 + $band_x2) / 2.0 / $dbu}]
set root_y [expr {($band_y1 + $band_y2) / 2.0 / $dbu}]

# trunk from the clock pin up the channel between the south macros
set pin_box [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root [insert_buffer -buffer_cell $clock_root_cell -net $clock_pin \
  -location [list $root_x $root_y] -buffer_name clock_root -net_name clock_root]
set trunk_y [expr {$band_y1 / 2.0 / $dbu}]
set trunk [insert_buffer -buffer_cell $clock_root_cell -load_pins [list [$root getName]/A] \
  -location [list $pin_x $trunk_y] -buffer_name clock_trunk -net_name clock_trunk]
set_dont_touch [list [$root getName] [$trunk getName]]

# one tree from the root, with the tool's own options from its hook
set clock_tree_options {}
run_hook clock_tree
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}$clock_tree_options

run_hook post_cts

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# whole branches that the tree left late or early
# The repairs below then see the parasitics of the step's trial global
# route, not the placement estimate.
source flow/clock_balance.tcl
run_hook clock_trial
clock_balance $build/reports/$stage.balance.rpt
report_clock_arrivals $build/reports/$stage.balanced.clock.rpt

repair_design -slew_margin $slew_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement

report_stage $stage 1
report_clock_arrivals $build/reports/$stage.clock.rpt
write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog $build/$stage.v
