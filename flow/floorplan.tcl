source flow/load.tcl
source flow/scan_swap.tcl
source flow/reports.tcl
set stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { expr {$value / double([$::block getDbUnitsPerMicron])} }
proc dbu {value} { expr {round($value * [$::block getDbUnitsPerMicron])} }

report_unit_cells $build/reports/synth_units.rpt

# cell area with every flop counted as its scan twin
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq $macro_master} { lappend macros $inst }
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} { set master [$db findMaster $twin] }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {[llength $macros] != [llength $north_row] + [llength $south_row]} {
  error "found [llength $macros] instances of $macro_master"
}
set macro_width [um [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [um [[[lindex $macros 0] getMaster] getHeight]]
set halo_area [expr {[llength $macros] * ($macro_width + 2 * $macro_halo) * ($macro_height + 2 * $macro_halo)}]

# die height h from (aspect h - 2 mx)(h - 2 my) = core area
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set row_site $found }
}
set site_width [um [$row_site getWidth]]
set row_height [um [$row_site getHeight]]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_area [expr {$cell_area / $utilization + $halo_area}]
set b [expr {-2.0 * ($margin_x + $aspect * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set derived_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set derived_width [expr {$aspect * $derived_height}]
set derived_height [expr {ceil(($derived_height - 2 * $margin_y) / $row_height) * $row_height + 2 * $margin_y}]
set derived_width [expr {ceil(($derived_width - 2 * $margin_x) / $site_width) * $site_width + 2 * $margin_x}]

# held outline, on the row grid and with room for the cells
lassign $die_size die_width die_height
foreach {length step margin} [list $die_width $site_width $margin_x $die_height $row_height $margin_y] {
  set steps [expr {($length - 2 * $margin) / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "die edge of $length um is off the grid of $step um"
  }
}
set held_core [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]
set held_utilization [expr {$cell_area / ($held_core - $halo_area)}]
if {$held_utilization > $utilization_ceiling} {
  error [format "cells fill %.4f of the held outline, above the ceiling of %.2f" $held_utilization $utilization_ceiling]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_tracks

# macro rows
set columns [llength $north_row]
set row_width [expr {$columns * $macro_width + ($columns - 1) * $macro_gap}]
set west_edge [expr {floor(($die_width - $row_width) / 2.0 / $site_width) * $site_width}]
if {$west_edge - $margin_x - $macro_halo < $side_channel_min} {
  error "die of [format %.1f $die_width] um is too narrow for a macro row of [format %.1f $row_width] um"
}
set north_top [expr {floor(($die_height - $edge_channel - $macro_top_offset) / $macro_top_grid) * $macro_top_grid + $macro_top_offset}]
set south_top [expr {ceil(($edge_channel + $macro_height - $macro_top_offset) / $macro_top_grid) * $macro_top_grid + $macro_top_offset}]
set north_y [expr {$north_top - $macro_height}]
set south_y [expr {$south_top - $macro_height}]
if {$north_y - $south_top < 2 * $macro_halo + 10 * $row_height} {
  error "no logic band between the macro rows"
}
proc find_macro {name} {
  foreach inst $::macros {
    if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} { return $inst }
  }
  error "no macro named $name"
}
proc place_macro_at {name column y orient} {
  set inst [find_macro $name]
  set x [expr {$::west_edge + $column * ($::macro_width + $::macro_gap)}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}
set column 0
foreach name $north_row {
  place_macro_at $name $column $north_y $north_orient
  incr column
}
# the south row leaves the south-west corner to the equalizer
set column [expr {$columns - [llength $south_row]}]
set first_south_column $column
foreach name $south_row {
  place_macro_at $name $column $south_y $south_orient
  incr column
}

# channels between macros of a row stay free for buffers and wires
foreach {y first} [list $north_y 0 $south_y $first_south_column] {
  set last [expr {$columns - 1}]
  for {set column $first} {$column < $last} {incr column} {
    set x1 [expr {$west_edge + $column * ($macro_width + $macro_gap) + $macro_width}]
    set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y] [dbu [expr {$x1 + $macro_gap}]] [dbu [expr {$y + $macro_height}]]]
    $blockage setSoft
  }
}

# scan flops
set enable_net [$block findNet $scan_enable_port]
puts "scan flops: [swap_scan_flops $block $enable_net]"

# rows, halos and taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins stand where release 1.0 placed them, so that the block drops into
# the chip's floorplan unchanged. Release 1.0 placed them by side with the
# pin placer, which follows the netlist, so a new netlist would move them.
proc set_pin_box {name layer x1 y1 x2 y2 status} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} { error "no port $name for a pin" }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [[$::db getTech] findLayer $layer] $x1 $y1 $x2 $y2
  # the database calls the DEF's FIXED status FIRM
  $pin setPlacementStatus [string map {FIXED FIRM} $status]
}
source $pin_positions

# power grid
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {met4 met5}
pdngen

# supply pins at both ends of every met5 strap
set met5 [[$db getTech] findLayer met5]
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
  }
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  set ends 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $met5} continue
      set x1 [$wire xMin]
      set x2 [$wire xMax]
      if {$x1 > 0 || $x2 < [dbu $die_width]} continue
      set length [dbu $supply_pin_length]
      foreach {from to} [list $x1 [expr {$x1 + $length}] [expr {$x2 - $length}] $x2] {
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $met5 $from [$wire yMin] $to [$wire yMax]
        $pin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  if {$ends == 0} { error "no met5 strap of $net_name reaches both die edges" }
}

# record
set core [$block getCoreArea]
set core_placed [expr {[um [$core dx]] * [um [$core dy]]}]
set floorplan [open $build/reports/floorplan.rpt w]
puts $floorplan "cell area with scan flops   [format %.1f $cell_area] um2"
puts $floorplan "macro area with halos       [format %.1f $halo_area] um2"
puts $floorplan "utilization target          $utilization"
puts $floorplan "core area                   [format %.1f $core_area] um2 from the target, [format %.1f $core_placed] um2 in the held outline"
puts $floorplan "utilization in the outline  [format %.4f [expr {$cell_area / ($core_placed - $halo_area)}]]"
puts $floorplan "utilization ceiling         $utilization_ceiling"
puts $floorplan "die from the target         [format %.2f $derived_width] x [format %.2f $derived_height] um"
puts $floorplan "die                         [format %.2f $die_width] x [format %.2f $die_height] um held, core margins [format %.2f $margin_x] and [format %.2f $margin_y] um"
puts $floorplan "macro rows                  north y [format %.2f $north_y], south y [format %.2f $south_y], west edge x [format %.2f $west_edge]"
puts $floorplan "logic band                  [format %.2f [expr {$north_y - $south_top}]] um between the rows"
close $floorplan

report_stage $stage
write_db $build/$stage.odb
write_def $build/$stage.def
