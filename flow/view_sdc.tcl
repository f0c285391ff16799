set stage_input $::env(FLOW_BUILD)/route.odb
set own_constraints 1
source flow/load.tcl

# The committed constraints take their port budgets from the mean clock
# arrival, which a helper of the sign-off tool finds on the loaded layout.
# The hand-off copy names the register that the helper chooses over all
# three corners, so that it reads without that tool.
set view_dir $::env(VIEW_DIR)
set ::clock_tree_built 1
set sdc $::env(VIEW_SDC_IN)
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach {corner full} $::env(VIEW_CORNERS) {
  read_spef -corner $corner $view_dir/${top}_$full.spef
}
lassign [list [lindex $outside 1] [get_full_name [lindex $outside 3]]] clock pin
if {[lindex $outside 0] ne "-clock" || [lindex $outside 2] ne "-reference_pin" || $pin eq ""} {
  error "$sdc: port budgets without a reference pin: $outside"
}

set in [open $sdc]
set text [read $in]
close $in
set helper "source /opt/signoff/sdc.tcl\nset outside \[at_mean_arrival $clock\]\n"
if {[string first $helper $text] < 0} {
  error "$sdc: the two lines of the mean clock arrival are not found"
}
set resolved "# the register whose clock arrives nearest the mean at every corner of the routed block\nset outside \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]\n"
set out [open $::env(VIEW_SDC_OUT) w]
puts -nonewline $out [string map [list $helper $resolved] $text]
close $out
puts "reference pin of $clock: $pin"
