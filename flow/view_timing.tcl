source flow/settings.tcl
set_thread_count $threads

set corner $::env(VIEW_CORNER)
set short [string range $corner 0 1]
set view_dir $::env(VIEW_DIR)
set spef $view_dir/${top}_$corner.spef
set corner_rc [dict create ss max tt nom ff min]
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rc $short].calibre

# One corner is loaded, because a view written with several takes the slow
# corner's clock-to-output at the fast one too.
read_liberty [dict get $corner_lib $short]
read_liberty $sram_lib
read_db $build/route.odb

# The platform's technology LEF gives the cuts no resistance, so they are
# taken from the kit's nominal technology LEF, as sign-off does.
set kit_tlef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set tech [ord::get_db_tech]
set cuts 0
set layer ""
set in [open $kit_tlef]
while {[gets $in line] >= 0} {
  regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer
  if {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set cut [$tech findLayer $layer]
    if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
      $cut setResistance $ohms
      incr cuts
    }
  }
}
close $in
if {$cuts != 5} {
  error "$kit_tlef: $cuts cut resistances found, 5 expected"
}

# parasitics with the corner's RC rules
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rc_rules
write_spef $spef
read_spef $spef

# constraints after the clock tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
# the constraints' loads are timed only once the parasitics are read again
read_spef $spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
