source flow/settings.tcl
source flow/cut_resistance.tcl
set_thread_count $threads

set corner $::env(VIEW_CORNER)
set short [string range $corner 0 1]

# The view's parasitics come from the extractor that the kit's rules are
# written for, which sign-off runs too. The router's own extractor gives
# about a fifth more net capacitance on the same rules.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(VIEW_DEF)
set_cut_resistances

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [dict get $rc_rules $short]
write_spef $::env(VIEW_DIR)/${top}_$corner.spef
