set stage_input $::env(FLOW_BUILD)/scan_stitch.odb
source flow/load.tcl
source flow/reports.tcl
set stage place

# timing-driven placement of the stitched netlist
global_placement -timing_driven -density $place_density -random_seed $place_seed

# spare cluster at the extrinsic registers
source flow/spares.tcl
spare_sites_init
set spare_report [open $build/reports/spares_cluster.rpt w]
puts "spare cluster: [spare_cluster $spare_report] cells"
close $spare_report
global_connect
estimate_parasitics -placement

# ports, slews and loads, then setup
buffer_ports
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin

# legal rows
# A tie cell that abuts some cells breaks a poly rule, so it gets a site of
# room on each side.
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement

report_stage $stage 1
report_congestion $stage
write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog $build/$stage.v
