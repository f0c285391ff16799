`verilator_config

// the kit's cell models behind the clock gate
lint_off -file "*/sky130_fd_sc_hd/verilog/*"

// in-block and restart of a symbol travel in their own reset registers
lint_off -rule UNUSEDSIGNAL -file "*/rtl/tdec_dfe.sv" -match "*'output_tag'*"
