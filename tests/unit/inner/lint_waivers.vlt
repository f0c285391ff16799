`verilator_config

// unused outputs of the shared order counter and of the recursions without outputs
lint_off -rule PINCONNECTEMPTY -file "*/rtl/tdec_inner_siso.sv"

// no clock gate in this unit, the port is kept for the top's wiring
lint_off -rule UNUSEDSIGNAL -file "*/rtl/tdec_inner_siso.sv" -match "*'scan_en'*"

// bit 0 of the channel term is dropped by the halving and bits 10:9 are always 0
lint_off -rule UNUSEDSIGNAL -file "*/rtl/tdec_inner_branch.sv" -match "*'scaled'*"
