set stage_def $::env(FLOW_BUILD)/eco_edit.def
set own_constraints 1
source flow/load.tcl
set stage eco_route

set block [ord::get_db_block]
set changed [dict create]
set in [open $build/eco.nets]
foreach name [split [string trim [read $in]] \n] {
  dict set changed $name 1
}
close $in

# Every other net becomes special, its wires special wires of the same
# shapes, so that the router keeps them as they are and routes the changed
# nets around them.
set held 0
set held_wires {}
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    lappend held_wires $special
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held $held nets with $shapes shapes, routing [dict size $changed] nets"

# Each li1 pin of a changed net comes off the net for this route, and a met1
# terminal over each of its base contacts takes its place, so that the
# router reaches the pin only there and draws no contact of its own. A
# group of contacts closer than the met1 spacing gets one terminal over
# the group.
set met1 [[[ord::get_db] getTech] findLayer met1]
set terminals 0
set boxes [dict create]
set in [open $build/eco.contacts]
foreach line [split [string trim [read $in]] \n] {
  lassign [split $line \t] name inst_name pin x y via kind - - - - x1 y1 x2 y2
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $changed $name]} { error "held contact of $name: not a changed net" }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    set inst [$iterm getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $touch
  }
  if {[dict exists $boxes [list $name $x1 $y1 $x2 $y2]]} continue
  dict set boxes [list $name $x1 $y1 $x2 $y2] 1
  set terminal [odb::dbBTerm_create $net "eco_contact_$terminals"]
  $terminal setIoType INOUT
  set pin_shape [odb::dbBPin_create $terminal]
  odb::dbBox_create $pin_shape $met1 $x1 $y1 $x2 $y2
  $pin_shape setPlacementStatus FIRM
  incr terminals
}
close $in
puts "$terminals contacts held as terminals"

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build/reports/$stage.drc.rpt -or_seed $route_seed
# Only the changed nets' routes leave this session. The held shapes go
# first, since DEF can't write a special wire of odd width.
foreach special $held_wires {
  odb::dbSWire_destroy $special
}
write_def $build/eco_route.def
if {[file exists $build/reports/$stage.drc.rpt] && [file size $build/reports/$stage.drc.rpt] > 0} {
  error "the router left violations, see $build/reports/$stage.drc.rpt"
}
