yosys -import

set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fb_taps $::env(FB_TAPS)
set out $::env(OUT)
set delay_target [expr {[info exists ::env(DELAY_TARGET)] ? $::env(DELAY_TARGET) : 8000}]

read_liberty -lib $library
read_slang -G FB_TAPS=$fb_taps --top tdec_dfe \
  $root/rtl/tdec_clock_gate.sv \
  $root/rtl/tdec_dfe_feedforward.sv \
  $root/rtl/tdec_dfe_feedback.sv \
  $root/rtl/tdec_dfe_slicer.sv \
  $root/rtl/tdec_dfe.sv
hierarchy -top tdec_dfe

# parallel-prefix carry chains, the default ripple chains miss the clock
synth -top tdec_dfe -flatten -run begin:fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
synth -top tdec_dfe -flatten -run check:

# the isolation cells of the low-power set are not used outside power domains
dfflibmap -liberty $library -dont_use sky130_fd_sc_hd__lpflow_*

# delay-driven mapping, the default script folds the prefix adders back into ripple chains
set script [open $out/abc.script w]
puts $script "&get -n\n&st\n&dch\n&nf -D $delay_target\n&put\nbuffer -p\nupsize -D $delay_target\ndnsize -D $delay_target"
close $script
abc -liberty $library -dont_use sky130_fd_sc_hd__lpflow_* -D $delay_target -script $out/abc.script
opt_clean -purge
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
yosys rename -wire
tee -o $out/stat.txt stat -liberty $library
write_verilog -noattr $out/tdec_dfe.v
