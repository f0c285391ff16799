include = "signoff/tdec.limits.toml"
design = "design_eco.json"

[vars]
build = "build/eco"
base = "build/flow"

[files]
synth = "$build/synth/tdec.v"
def = "$build/final/tdec.def"
gds = "$build/final/tdec.gds"

# The revision is made from the base revision's spare cells, in metal
# only: the base wafers are held after the contacts (mcon), before met1.
[frozen]
start = "$base/route.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "base_layers"]
layers = ["li1", "mcon", "met5", "via4"]
reason = "the ECO revision is made on base wafers held after mcon, with the base revision's cells, contacts, clock tree, macros, pins and met5 grid"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
# the layout's run-time copy, whose input pins carry an antenna gate area
lef = "$build/views/sram.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the two-flop synchronizer u_reset_sync"

[[mode]]
name = "func"
sdc = ["flow/constraints/tdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tdec_shift.sdc"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to a 0.04 ns transition, which no cell of the library drives; the layout works from a copy without that limit and the constraints hold them to 1.5 ns"

# budgets of the ports in the modes that the specification leaves open: the
# scan ports in func and the functional ports in shift, and the drivers of
# clk, rst_n, test_mode and scan_en
[[timing.port]]
name = "*"
input_ns = [0.0, 5.2]
output_ns = [0.0, 4.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0
