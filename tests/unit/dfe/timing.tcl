set platform $::env(FLOW_HOME)/platforms/sky130hd
set library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set out $::env(OUT)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_liberty $library
read_verilog $out/tdec_dfe.v
link_design tdec_dfe
create_clock -name clk -period 11.61 [get_ports clk]
set_clock_uncertainty 0.35 [get_clocks clk]

puts "before buffering"
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -format end -group_path_count 3
report_wns

# buffer the high-fanout nets only, there is no placement and so no wire
initialize_floorplan -die_area {0 0 1500 1500} -core_area {10 10 1490 1490} -site unithd
set_wire_rc -signal -resistance 0 -capacitance 0
set_wire_rc -clock -resistance 0 -capacitance 0
repair_design -max_utilization 100
puts "after buffering"
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -digits 3 -fields {fanout}
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -format end -group_path_count 5
report_wns
report_tns
report_design_area
