# The pad check on the routed base, then on a copy in memory whose inv_1 Y
# pad is moved one site west, onto the A pin: the first must pass and the
# second must fail.
source flow/settings.tcl
read_db $::env(FLOW_BUILD)/route.odb
source flow/spare_pads.tcl

set block [ord::get_db_block]
set before [spare_pads_check stdout]

set inst [lindex [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__inv_1" && [string match "${spare_prefix}_g*" [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
set net [$block findNet [spare_pad_name [$block findInst $inst] Y]]
if {$net eq "NULL"} { error "no pad on $inst Y" }
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set wire [lindex [$net getSWires] 0]
set moved [odb::dbSWire_create $net FIXED]
foreach box [$wire getWires] {
  if {[$box isVia]} {
    lassign [$box getViaXY] x y
    odb::dbSBox_create $moved [$box getTechVia] [expr {$x - $site}] $y NONE
  } else {
    odb::dbSBox_create $moved [$box getTechLayer] [expr {[$box xMin] - $site}] [$box yMin] [expr {[$box xMax] - $site}] [$box yMax] NONE
  }
}
odb::dbSWire_destroy $wire
puts "moved the pad of $inst Y by [expr {$site / 1000.0}] um west"
set after [spare_pads_check stdout]

if {$before == 0 && $after == 1} {
  puts "PAD MOVE FOUND: the check passes the base and fails the moved pad"
} else {
  puts "PAD MOVE MISSED: $before failures on the base, $after with the moved pad"
  exit 1
}
