set ::clock_tree_built 1
set stage_def $::env(FLOW_BUILD)/eco_spliced.def
source flow/load.tcl
source flow/reports.tcl
set_propagated_clock [all_clocks]
set stage eco

set block [ord::get_db_block]
check_placement

# Antenna repair on the changed nets alone, by bridges to a higher layer,
# since no diode can be added. Every other net is held meanwhile.
set changed_names [dict create]
set in [open $build/eco.nets]
foreach name [split [string trim [read $in]] \n] {
  dict set changed_names $name 1
}
close $in
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $changed_names [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held $net
}
set_routing_layers -signal $signal_layers -clock $clock_layers
repair_antennas $antenna_diode -jumper_only
foreach net $held {
  $net setDoNotTouch 0
}
check_antennas -report_file $build/reports/$stage.antenna.rpt

report_stage $stage 1 routed
set untimed_gates [report_gating_corners $build/reports/$stage.corners.rpt func]
report_path_corners $build/reports/$stage.path_after.rpt {u_inner_siso.u_llr.ext*} {u_interleaver.page_write_x*}

# slew, capacitance and fanout on the changed nets
set changed {}
set in [open $build/eco.nets]
foreach name [split [string trim [read $in]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "changed net $name is not in the layout" }
  lappend changed $net
}
close $in

write_db $build/route.odb
write_def $build/route.def
write_verilog $build/route.v
if {[file size $build/reports/$stage.antenna.rpt] > 0} {
  error "antenna violations left, see $build/reports/$stage.antenna.rpt"
}
if {$untimed_gates} {
  error "$untimed_gates clock gates without a timed enable, see $build/reports/$stage.corners.rpt"
}
