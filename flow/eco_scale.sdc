# The scaler lies on the path from the extrinsic register to the page write
# registers, which has 7.2 ns of setup slack at the slow corner in the base
# layout. It is built for 2.5 ns, because the ripple carry that synthesis
# builds for area takes 7.6 ns there.
set_max_delay 2.5 -from [all_inputs] -to [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__sdfxtp_1 -pin Q [all_inputs]
set_load 0.05 [all_outputs]
