set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# libraries, slow corner first for the time unit
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
read_lef -library $::env(SRAM_LEF)

# Flops without a scan twin, enable flops (whose scan twin is slow) and scan
# flops (swapped in after the floorplan) are barred.
set_dont_use $::env(DONT_USE)

# sources
foreach define $::env(RTL_DEFINES) {
  read_rtl -define $define
}
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)

# units stay apart, so that every cell can be counted to its unit
set_keep_hierarchy {*}$::env(UNITS)

# keep registers pairable with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

# instantiated clock gates stay even where their enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

synthesize -stages $out/stages
write_netlist -flat -paths $out/$::env(TOP).v
write_register_record $out/registers.tsv

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
