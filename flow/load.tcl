source flow/settings.tcl
set_thread_count $threads

# libraries by corner
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get $corner_lib $corner]
  read_liberty -corner $corner $sram_lib
}

# the netlist at the floorplan, a DEF where given, else the previous
# stage's database
if {[info exists stage_def]} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $stage_def
} elseif {[info exists stage_input]} {
  read_db $stage_input
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_verilog $netlist
  link_design $top
}

source $platform/setRC.tcl
set_dont_use $dont_use

source flow/cut_resistance.tcl

# a step that only some routers offer comes from a hook of the tool, if any
proc run_hook {name} {
  if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(LAYOUT_HOOKS)/$name.tcl]
  }
}

# constraints
# The layout reads the functional constraints with scan_en left free, so
# that repair also sees the shift paths. Each mode holds it at sign-off.
if {![info exists own_constraints]} {
  read_sdc $sdc_func
  unset_case_analysis [get_ports $scan_enable_port]
}
