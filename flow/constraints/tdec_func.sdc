# clock
create_clock -name clk -period 11.61 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAMs have only a typical view, so they get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_8x1024_8]

# test inputs are held low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SRAM address and mask pins
# Their Liberty limit of 0.04 ns is met by no cell of the library, so these
# pins are held to the limit of the other cells instead.
set_max_transition 1.5 [current_design]

# west inputs and east outputs
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set west [get_ports {in_data[*] in_valid in_sync in_cfg}]
set east [get_ports {out_data[*] out_valid out_start out_status}]
set_input_delay {*}$outside -max 5.2 $west
set_input_delay {*}$outside -min 0.0 $west
set_output_delay {*}$outside -max 4.6 $east
set_output_delay {*}$outside -min 0.0 $east

# reset
# rst_n is asynchronous and enters only the clear pins of the two-flop
# synchronizer (test_mode is 0), so its delay is bounded without a hold check.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan ports
# They carry no data while scan_en is 0, but they keep the budgets of the
# functional ports so that no endpoint is left without a constraint.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 5.2 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 4.6 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
