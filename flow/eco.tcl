set ::clock_tree_built 1
set stage_input $::env(ECO_START)
source flow/load.tcl
source flow/reports.tcl
source $::env(ECO_CELLS)
source flow/eco_contacts.tcl
set_propagated_clock [all_clocks]
set stage eco_edit

# ECO site, from the revision's RTL: each extrinsic register and its scaler
set eco_registers {u_inner_siso.u_llr.ext2 u_inner_siso.u_scale2 u_inner_siso.u_llr.ext1 u_inner_siso.u_scale1}
set scan_data_pin SCD
set buffer_masters {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_*}
set inverter_masters {sky130_fd_sc_hd__inv_* sky130_fd_sc_hd__clkinv_*}
set diode_masters {sky130_fd_sc_hd__diode_*}
# every scaler output drives the page-write wires through one of these
set output_buffers {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_4}
set eco_path_from {u_inner_siso.u_llr.ext*}
set eco_path_to {u_interleaver.page_write_x*}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc escaped_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc master_in {inst patterns} {
  set master [[$inst getMaster] getName]
  foreach pattern $patterns {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# extrinsic registers by lane and bit
set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [plain_name [$inst getName]]
  foreach {register scaler} $eco_registers {
    if {[regexp "^[string map {. \\.} $register]\\\[(\\d+)\\\]" $name -> bit]} {
      dict set registers $scaler $bit $inst
    }
  }
}

lassign [lsearch -inline -index 1 $eco_ports input] input_port - input_width
lassign [lsearch -inline -index 1 $eco_ports output] output_port - output_width
foreach {register scaler} $eco_registers {
  if {![dict exists $registers $scaler] || [dict size [dict get $registers $scaler]] != $input_width} {
    error "$register: [expr {[dict exists $registers $scaler] ? [dict size [dict get $registers $scaler]] : 0}] registers found, $input_width expected"
  }
}

# Loads of a register's output split into its scan connection, which stays,
# and the functional loads, which move to the scaler's output. A repeater
# whose loads are all functional moves whole. One that also carries the scan
# connection stays, and its functional loads move where the repeaters ahead
# of them keep the register's polarity.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc load_kind {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq $::scan_data_pin} {
    return scan
  }
  if {[master_in $inst $::diode_masters]} { return none }
  if {[master_in $inst [concat $::buffer_masters $::inverter_masters]]} { return repeater }
  return functional
}

proc tree_kinds {net} {
  set kinds {}
  if {$net eq "NULL"} { return $kinds }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set kind [load_kind $iterm]
    if {$kind eq "repeater"} {
      lappend kinds {*}[tree_kinds [output_net [$iterm getInst]]]
    } elseif {$kind ne "none"} {
      lappend kinds $kind
    }
  }
  return [lsort -unique $kinds]
}

proc functional_loads {net inverted} {
  set moves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set kind [load_kind $iterm]
    if {$kind in {scan none}} continue
    set inst [$iterm getInst]
    if {$kind eq "repeater"} {
      set kinds [tree_kinds [output_net $inst]]
      if {"functional" ni $kinds} continue
      if {"scan" in $kinds} {
        set behind [expr {$inverted ^ [master_in $inst $::inverter_masters]}]
        lappend moves {*}[functional_loads [output_net $inst] $behind]
        continue
      }
    }
    if {$inverted} {
      error "[$inst getName] is a functional load of the inverted value, beside a scan connection"
    }
    lappend moves $iterm
  }
  return $moves
}

# free spares by master: spare cells whose every input still hangs on a tie
proc tie_net {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::tie_master} { return 1 }
  }
  return 0
}

set spares [dict create]
set spares_total [dict create]
set unspaced {}
foreach inst [$block getInsts] {
  if {![string match "${spare_prefix}_*" [plain_name [$inst getName]]]} continue
  set master [[$inst getMaster] getName]
  if {$master eq $tie_master || [[$inst getMaster] isSequential]} continue
  dict incr spares_total $master
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} { set free 0 }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
        ![string match "${spare_pad_prefix}_*" [[$iterm getNet] getName]]} { set free 0 }
  }
  if {$free && ![eco_inputs_spaced $inst]} {
    lappend unspaced [$inst getName]
    set free 0
  }
  if {$free} { dict lappend spares $master $inst }
}

# The free spare of a master nearest to a point is taken, and its inputs
# come off their tie. Its outputs come off their pad nets, whose pads pass
# to the nets that the outputs will drive.
set changed_nets {}
set assigned {}
set pad_nets [dict create]
proc take_spare {masters point} {
  lassign $point x y
  set best ""
  set best_distance inf
  foreach master $masters {
    if {![dict exists $::spares $master]} continue
    foreach inst [dict get $::spares $master] {
      lassign [centre $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "no free spare of $masters" }
  set master [[$best getMaster] getName]
  dict set ::spares $master [lsearch -all -inline -not -exact [dict get $::spares $master] $best]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      eco_record_contacts [$iterm getNet]
      lappend ::changed_nets [$iterm getNet]
      $iterm disconnect
    } elseif {[$iterm isOutputSignal]} {
      eco_record_contacts [$iterm getNet]
      dict set ::pad_nets [eco_pin_key $iterm] [$iterm getNet]
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
    }
  }
  lappend ::assigned $best
  return $best
}

proc mean_point {points} {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  return [list $x $y]
}

# cells of the scaler netlist in order from its inputs to its outputs
proc cell_order {} {
  set drivers [dict create]
  foreach cell $::eco_cells {
    lassign $cell name master pins
    set master_db [[ord::get_db] findMaster $master]
    foreach {pin net} $pins {
      if {[[$master_db findMTerm $pin] getIoType] eq "OUTPUT"} { dict set drivers $net $name }
    }
  }
  set level [dict create]
  set order {}
  set left $::eco_cells
  while {[llength $left]} {
    set next {}
    foreach cell $left {
      lassign $cell name master pins
      set ready 1
      set depth 0
      set master_db [[ord::get_db] findMaster $master]
      foreach {pin net} $pins {
        if {[[$master_db findMTerm $pin] getIoType] eq "OUTPUT"} continue
        if {![dict exists $drivers $net]} continue
        set driver [dict get $drivers $net]
        if {![dict exists $level $driver]} { set ready 0; break }
        set depth [expr {max($depth, [dict get $level $driver] + 1)}]
      }
      if {$ready} {
        dict set level $name $depth
        lappend order $cell
      } else {
        lappend next $cell
      }
    }
    if {[llength $next] == [llength $left]} { error "the scaler netlist has a loop" }
    set left $next
  }
  return $order
}

# the path from the registers to the page writes, before the change
set_cut_resistances
extract_parasitics -ext_model_file $routed_rc_rules
report_path_corners $build/reports/eco.path_before.rpt $eco_path_from $eco_path_to

# each scaler, built from spares nearest first from its registers
set scaler_outputs [dict create]
set site_report [open $build/reports/eco.spares.rpt w]
puts $site_report [format "%-26s %-28s %-26s %9s %9s" cell master spare x y]
foreach {register scaler} $eco_registers {
  set moves [dict create]
  dict for {bit inst} [dict get $registers $scaler] {
    set q [output_net $inst]
    eco_record_contacts $q
    lappend changed_nets $q
    set loads [functional_loads $q 0]
    if {![llength $loads]} {
      error "[$inst getName] has no functional load"
    }
    foreach iterm $loads {
      eco_record_contacts [$iterm getNet]
      lappend changed_nets [$iterm getNet]
    }
    dict set moves $bit $loads
  }

  # a net's place is the mean of the pins placed on it so far
  set nets [dict create]
  set places [dict create]
  dict for {bit inst} [dict get $registers $scaler] {
    dict set places "$input_port\[$bit\]" [list [centre $inst]]
  }
  foreach cell [cell_order] {
    lassign $cell name master pins
    set points {}
    foreach {pin net} $pins {
      if {[dict exists $places $net]} { lappend points {*}[dict get $places $net] }
    }
    set inst [take_spare [list $master] [mean_point $points]]
    puts $site_report [format "%-26s %-28s %-26s %9.2f %9.2f" $scaler.$name $master [$inst getName] \
      {*}[lmap value [centre $inst] {expr {$value / double($dbu)}}]]
    foreach {pin net} $pins {
      if {[regexp "^$input_port\\\[(\\d+)\\\]$" $net -> bit]} {
        set target [output_net [dict get $registers $scaler $bit]]
      } else {
        if {![dict exists $nets $net]} {
          set net_name $net
          if {[regexp "^$output_port\\\[(\\d+)\\\]$" $net -> bit]} {
            set net_name "${output_port}_driver\[$bit\]"
          }
          dict set nets $net [odb::dbNet_create $block [escaped_name $scaler.$net_name]]
        }
        set target [dict get $nets $net]
        lappend changed_nets $target
      }
      [$inst findITerm $pin] connect $target
      dict lappend places $net [centre $inst]
    }
  }

  # a strong buffer for each output, nearest to the cell that drives it
  for {set bit 0} {$bit < $output_width} {incr bit} {
    set net "$output_port\[$bit\]"
    if {![dict exists $nets $net]} { error "$scaler: $net is not driven" }
    set buffer [take_spare $output_buffers [mean_point [dict get $places $net]]]
    puts $site_report [format "%-26s %-28s %-26s %9.2f %9.2f" "$scaler.buffer\[$bit\]" [[$buffer getMaster] getName] [$buffer getName] \
      {*}[lmap value [centre $buffer] {expr {$value / double($dbu)}}]]
    set output [odb::dbNet_create $block [escaped_name $scaler.$net]]
    [$buffer findITerm A] connect [dict get $nets $net]
    [$buffer findITerm X] connect $output
    lappend changed_nets $output
    dict set scaler_outputs $scaler $bit $output
  }

  dict for {bit loads} $moves {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect [dict get $scaler_outputs $scaler $bit]
    }
  }
}

# spares used against those available
puts $site_report ""
puts $site_report "left out, two input contacts closer than the met1 spacing: [llength $unspaced] [join $unspaced { }]"
puts $site_report [format "%-28s %6s %6s" master used total]
set used [dict create]
foreach inst $assigned {
  dict incr used [[$inst getMaster] getName]
}
dict for {master total} $spares_total {
  puts $site_report [format "%-28s %6d %6d" $master [expr {[dict exists $used $master] ? [dict get $used $master] : 0}] $total]
}
close $site_report

# The pads of the spare outputs taken pass to their new nets, held below
# with the other contacts, and the pad nets go.
set merged_pads 0
dict for {key pad_net} $pad_nets {
  lassign $key inst_name pin
  if {[[[$block findInst $inst_name] findITerm $pin] getNet] eq "NULL"} {
    error "$key: a spare output taken but left open"
  }
  $pad_net setDoNotTouch 0
  odb::dbNet_destroy $pad_net
  incr merged_pads
}

# Each li1 pin of a changed net keeps the contacts that the base has on it,
# and the route reaches the pin only through them. The wires of every
# changed net go, and the list goes to the routing of the changed nets
# alone.
# Contacts of one net closer than the met1 spacing were joined in met1 by
# the base route. They are held as one group, and the merge joins them
# again with a met1 patch over the group.
proc contact_groups {contacts} {
  set count [llength $contacts]
  for {set index 0} {$index < $count} {incr index} { set group($index) $index }
  for {set first 0} {$first < $count} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      if {[eco_rect_gap [lindex $contacts $first 2 5] [lindex $contacts $second 2 5]] < $::eco_met1_spacing} {
        set one $group($first)
        set other $group($second)
        for {set index 0} {$index < $count} {incr index} {
          if {$group($index) == $other} { set group($index) $one }
        }
      }
    }
  }
  set boxes [dict create]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $contacts $index 2 5] x1 y1 x2 y2
    if {[dict exists $boxes $group($index)]} {
      lassign [dict get $boxes $group($index)] bx1 by1 bx2 by2
      set x1 [expr {min($x1, $bx1)}]
      set y1 [expr {min($y1, $by1)}]
      set x2 [expr {max($x2, $bx2)}]
      set y2 [expr {max($y2, $by2)}]
    }
    dict set boxes $group($index) [list $x1 $y1 $x2 $y2]
  }
  return [lmap index [lsort -integer [array names group]] {dict get $boxes $group($index)}]
}

set changed_names [dict create]
set held [open $build/eco.contacts w]
set held_count 0
set grouped 0
set metal_pins 0
foreach net $changed_nets {
  if {$net eq "NULL" || [dict exists $changed_names [$net getName]]} continue
  dict set changed_names [$net getName] 1
  set contacts {}
  foreach iterm [$net getITerms] {
    set found [eco_pin_contacts $iterm]
    if {![llength $found]} { incr metal_pins }
    foreach contact $found {
      lappend contacts [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $contact]
    }
  }
  foreach entry $contacts box [contact_groups $contacts] {
    lassign $entry inst_name pin contact
    lassign $contact x y via kind li1 met1
    if {$box ne $met1} { incr grouped }
    puts $held [join [list [$net getName] $inst_name $pin $x $y $via $kind {*}$met1 {*}$box] "\t"]
    incr held_count
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $held
puts "ECO: $held_count base contacts held, $grouped of them in groups, $merged_pads pads merged, $metal_pins met1 pins"
set out [open $build/eco.nets w]
foreach name [lsort [dict keys $changed_names]] {
  puts $out $name
}
close $out
puts "ECO: [llength $assigned] spares taken, [dict size $changed_names] nets changed"

write_def $build/eco_edit.def
