set platform $::env(FLOW_HOME)/platforms/sky130hd
set library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set out $::env(OUT)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_liberty $library
read_verilog $out/tdec_inner_siso.v
link_design tdec_inner_siso

# recursion budget of 9.5 ns, arrival plus setup, no uncertainty and no wires
create_clock -name clk -period 9.5 [get_ports clk]
set_max_fanout 16 [current_design]
initialize_floorplan -die_area {0 0 1500 1500} -core_area {10 10 1490 1490} -site unithd

# buffering and sizing as synthesis would do them. repair_timing needs a wire
# resistance, so a negligible one stands in for the missing placement.
set_wire_rc -signal -resistance 0.000001 -capacitance 0.000001
set_wire_rc -clock -resistance 0.000001 -capacitance 0.000001
repair_design -max_utilization 100
repair_timing -setup -max_utilization 100

# the registers that drive each recursion unit, whichever name the flattened net kept
proc recursion_registers {register unit} {
  set cells {}
  foreach pattern [list "${register}\\\[\[0-9\]+\\\]" "${unit}\\.metric\\\[\[0-9\]+\\\]"] {
    foreach net [get_nets -quiet -regexp $pattern] {
      foreach pin [get_pins -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $pin]
        if {[string match "*df*" [get_property $cell ref_name]]} {
          lappend cells $cell
        }
      }
    }
  }
  if {[llength $cells] != 96} {
    error "found [llength $cells] registers of $register, expected 96"
  }
  return $cells
}

foreach {register unit} {warm_metric u_warm_acs alpha u_forward_acs beta u_backward_acs} {
  set registers [recursion_registers $register $unit]
  puts "recursion $register"
  report_checks -from $registers -to $registers -path_delay max -format end
  report_checks -from $registers -to $registers -path_delay max -digits 3 -fields {fanout}
}

report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -format end -group_path_count 20
report_wns
report_tns
report_design_area
