yosys -import

set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set out $::env(OUT)
set delay_target [expr {[info exists ::env(DELAY_TARGET)] ? $::env(DELAY_TARGET) : 8000}]

read_liberty -lib $library
read_slang --top tdec_inner_siso \
  $root/rtl/tdec_maxs.sv \
  $root/rtl/tdec_inner_acs.sv \
  $root/rtl/tdec_inner_branch.sv \
  $root/rtl/tdec_inner_order.sv \
  $root/rtl/tdec_inner_llr.sv \
  $root/rtl/tdec_inner_siso.sv
hierarchy -top tdec_inner_siso

# sklansky carry trees in place of the default ripple chains
synth -top tdec_inner_siso -flatten -run begin:fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/sklansky.v
opt -fast
synth -top tdec_inner_siso -flatten -run check:

dfflibmap -liberty $library -dont_use sky130_fd_sc_hd__lpflow_*

# the default abc script maps the carry trees back into ripple chains
set script [open $out/abc.script w]
puts $script "&get -n\n&st\n&syn2\n&if -g -K 6\n&synch2\n&nf -D $delay_target\n&put\nbuffer -p\nupsize -D $delay_target\ndnsize -D $delay_target"
close $script
abc -liberty $library -dont_use sky130_fd_sc_hd__lpflow_* -D $delay_target -script $out/abc.script
opt_clean -purge
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
yosys rename -wire
tee -o $out/stat.txt stat -liberty $library
write_verilog -noattr $out/tdec_inner_siso.v
