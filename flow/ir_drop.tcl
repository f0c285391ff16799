set stage_input $::env(FLOW_BUILD)/route.odb
source flow/load.tcl
set stage ir_drop

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
read_spef $build/$stage.spef

# cells at a flat activity, each SRAM at its budgeted power
set_power_activity -global -activity $ir_activity
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power -corner $ir_corner
  }
}
report_power -corner $ir_corner > $build/reports/$stage.power.rpt

# sources at the supply pins on the west and east edges
set report [open $build/reports/$stage.rpt w]
foreach net_name [list $power_net $ground_net] {
  set sources $build/reports/$stage.$net_name.sources
  set out [open $sources w]
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      puts $out [format "%.3f, %.3f, %.3f, %.2f" \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {min([$box dx], [$box dy]) / double($dbu)}] [expr {$net_name eq $power_net ? $ir_supply : 0.0}]]
    }
  }
  close $out
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq $power_net ? $ir_supply : 0.0}] -corner $ir_corner
  with_output_to_variable text {analyze_power_grid -net $net_name -corner $ir_corner -vsrc $sources}
  puts $report "== $net_name\n$text"
}
close $report
