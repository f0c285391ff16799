yosys -import

set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fb_taps $::env(FB_TAPS)
set out $::env(OUT)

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
dfflibmap -liberty $library
abc -liberty $library -D 11610
opt_clean -purge
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
tee -o $out/stat.txt stat -liberty $library
write_verilog -noattr $out/tdec_dfe.v
