set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
read_verilog $::env(OUTPUT).v
link_design $::env(TOP)

create_clock -name clk -period $::env(PERIOD_NS) [get_ports clk]

proc unit_registers {unit} {
  set registers {}
  foreach cell [all_registers -cells] {
    if {[string match "$unit/*" [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  return $registers
}

proc recursion_report {unit} {
  set registers [unit_registers $unit]
  puts "recursion $unit: [llength $registers] registers"
  if {[llength $registers] == 0} {
    error "no registers found under $unit"
  }
  report_checks -path_delay max -from $registers -to $registers -format full -digits 3
}

set units $::env(UNITS)

proc unit_report {stage} {
  puts "== $stage"
  report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 3
  report_worst_slack -max -digits 3
  foreach unit $::units {
    recursion_report $unit
  }
}

# no wires: the netlist as mapped, then with fanout buffering, then with
# sizing against the recursion budget
unit_report mapped
set_max_fanout 12 [current_design]
repair_design -pre_placement
unit_report buffered

set_wire_rc -signal -resistance 0.0001 -capacitance 0.0001
if {[llength $units] == 0} {
  set registers [all_registers -cells]
  set_max_delay $::env(RECURSION_NS) -from $registers -to $registers
}
foreach unit $units {
  set registers [unit_registers $unit]
  set_max_delay $::env(RECURSION_NS) -from $registers -to $registers
}
repair_timing -setup -skip_last_gasp
unit_report sized
