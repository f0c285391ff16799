`verilator_config

// unused outputs of the shared order counter and of the recursions without outputs
lint_off -rule PINCONNECTEMPTY -file "*/rtl/tdec_inner_siso.sv"

// cell models of the kit behind the clock gate wrapper
lint_off -rule DECLFILENAME -file "*/sky130_fd_sc_hd/verilog/*"

// bit 0 of the channel term is dropped by the halving and bits 10:9 are always 0
lint_off -rule UNUSEDSIGNAL -file "*/rtl/tdec_inner_branch.sv" -match "*'scaled'*"
