yosys -import

set root [file normalize [file join [file dirname [info script]] .. .. ..]]
set top $::env(TOP)
set output $::env(OUTPUT)
set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

read_liberty -lib $liberty
read_slang --keep-hierarchy --top $top \
  $root/rtl/tdec_clock_gate.sv \
  $root/rtl/tdec_outer_maxs.sv \
  $root/rtl/tdec_outer_acs.sv \
  $root/rtl/tdec_outer_branch.sv \
  $root/rtl/tdec_outer_llr.sv \
  $root/rtl/tdec_outer_siso.sv
hierarchy -top $top

# the recursion steps keep their own level, so that they get their own
# delay target and their register loops can be timed by instance
setattr -mod -set keep_hierarchy 1 tdec_outer_acs*

# parallel-prefix carries
synth -top $top -flatten -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $top -flatten -run fine:

# same cell bars as the project synthesis: no enable, scan or odd flops
set dont_use {}
foreach pattern {*probe* *lpflow* *bleeder* *__edf* *__sdf* *__sedf* *__dfbbn* *__dfrtn* *__dlx* *__dlr*} {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $liberty {*}$dont_use

# delay mapping with buffering and sizing
set script "+strash;dch -f;map {D};cleanup;buffer -p;upsize {D};dnsize {D};topo;stime -p"
abc -liberty $liberty -D $::env(RECURSION_PS) -script $script {*}$dont_use tdec_outer_acs*
if {![string match tdec_outer_acs* $top]} {
  abc -liberty $liberty -D $::env(DELAY_PS) -script $script {*}$dont_use $top
}

opt_clean -purge
setundef -zero
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
tee -o $output.stat stat -liberty $liberty
write_verilog -noattr $output.v
