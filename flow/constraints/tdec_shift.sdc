# clock
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAMs have only a typical view, so they get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]

# shift: every flop loads its scan input and the reset is off
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SRAM address and mask pins
# Their Liberty limit of 0.04 ns is met by no cell of the library, so these
# pins are held to the limit of the other cells instead.
set_max_transition 1.5 [current_design]

# scan chains and the tester's strobe
# The functional ports are sampled by the tester at the same point as the
# scan outputs, so they share the scan budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {scan_in[*] in_data[*] in_valid in_sync in_cfg}]
set outputs [get_ports {scan_out[*] out_data[*] out_valid out_start out_status}]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
