set stage_input $::env(FLOW_BUILD)/floorplan.odb
source flow/load.tcl
source flow/reports.tcl
set stage global_place

# a first placement, by wire length alone, to order the scan chains
global_placement -density $place_density -random_seed $place_seed

report_stage $stage 1
report_congestion $stage
write_db $build/$stage.odb
write_def $build/$stage.def
