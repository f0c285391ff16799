set platform $::env(FLOW_HOME)/platforms/sky130hd
set library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set out $::env(OUT)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_liberty $library
read_verilog $out/tdec_dfe.v
link_design tdec_dfe

# register-to-register budget of 9.0 ns, arrival plus setup, so no uncertainty
# the 11.61 ns clock keeps 2.26 ns beyond the budget and the 0.35 ns uncertainty for wires and scan flops
set budget [expr {[info exists ::env(BUDGET)] ? $::env(BUDGET) : 9.0}]
create_clock -name clk -period $budget [get_ports clk]
set_max_fanout 16 [current_design]

# buffer the high-fanout nets only, there is no placement and so no wire
set_dont_use {sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe*}
initialize_floorplan -die_area {0 0 1500 1500} -core_area {10 10 1490 1490} -site unithd
set_wire_rc -signal -resistance 0 -capacitance 0
set_wire_rc -clock -resistance 0 -capacitance 0
repair_design -max_utilization 100

report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -digits 3 -fields {fanout net}
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -format end -group_path_count 20
report_checks -to [get_pins -hierarchical */GATE] -path_delay max -digits 3
report_worst_slack -max -digits 3
report_wns
report_tns
report_design_area
