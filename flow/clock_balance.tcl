# The tree builder balances the branches behind clock gates against the
# free-running ones only coarsely. After the tree is built, each branch that
# arrives late as a whole is sized up, sized up inside where its top has the
# largest cell already, or fed from one level higher through a buffer of its
# own, each branch that arrives early as a whole gets one more
# buffer, and an early register whose driver also serves registers in the
# window gets a buffer of its own. Branches are found from the clock port
# down, so the step needs no instance names but for the delay buffers that
# it puts in itself (clock_delay, clock_pin_delay), which the balance on the
# kit's extraction (mode extracted) may take out again. The changes of a
# round are timed together, and a change is taken back if its branch did
# not come closer to the window around the register mean or went beyond the
# spread that the round started with. The SRAM clock pins follow the
# registers.

proc clock_node_walk {} {
  set registers [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    dict set registers [get_full_name $pin] 1
  }
  set ::clock_parent [dict create]
  set ::clock_input [dict create]
  set ::clock_children [dict create]
  set ::clock_sinks [dict create]
  set ::clock_root_nodes {}
  set pending [list [list "" [get_nets -of_objects [get_ports $::clock_pin]]]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item driver net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $pin]
      if {[get_property $cell ref_name] eq $::macro_master} continue
      if {[dict exists $registers $name]} {
        if {$driver ne ""} { dict lappend ::clock_sinks $driver $name }
        continue
      }
      set node [get_full_name $cell]
      if {$driver eq ""} {
        lappend ::clock_root_nodes $node
      } else {
        dict lappend ::clock_children $driver $node
      }
      dict set ::clock_parent $node $driver
      dict set ::clock_input $node $name
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set output_net [get_nets -quiet -of_objects $output]
        if {[llength $output_net]} {
          lappend pending [list $node $output_net]
        }
      }
    }
  }
}

proc clock_node_children {node} {
  if {[dict exists $::clock_children $node]} {
    return [dict get $::clock_children $node]
  }
  return {}
}

proc clock_branch_pins {node} {
  set pins {}
  if {[dict exists $::clock_sinks $node]} {
    set pins [dict get $::clock_sinks $node]
  }
  foreach child [clock_node_children $node] {
    lappend pins {*}[clock_branch_pins $child]
  }
  return $pins
}

proc clock_pin_arrival {pin} {
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} { error "no clock arrival at $pin" }
  return $arrival
}

# arrival at every register clock pin, then the earliest and latest pin
# below each node
proc clock_node_arrivals {} {
  set ::clock_arrivals [dict create]
  dict for {node pins} $::clock_sinks {
    foreach pin $pins {
      dict set ::clock_arrivals $pin [clock_pin_arrival $pin]
    }
  }
  set ::clock_range [dict create]
  foreach node $::clock_root_nodes {
    clock_node_range $node
  }
}

proc clock_node_range {node} {
  set range {}
  if {[dict exists $::clock_sinks $node]} {
    foreach pin [dict get $::clock_sinks $node] {
      set range [clock_range_add $range [dict get $::clock_arrivals $pin] $pin [dict get $::clock_arrivals $pin] $pin]
    }
  }
  foreach child [clock_node_children $node] {
    set child_range [clock_node_range $child]
    if {[llength $child_range]} {
      set range [clock_range_add $range {*}$child_range]
    }
  }
  dict set ::clock_range $node $range
  return $range
}

proc clock_range_add {range low low_pin high high_pin} {
  if {![llength $range]} {
    return [list $low $low_pin $high $high_pin]
  }
  if {$low < [lindex $range 0]} { lset range 0 $low; lset range 1 $low_pin }
  if {$high > [lindex $range 2]} { lset range 2 $high; lset range 3 $high_pin }
  return $range
}

proc clock_register_spread {} {
  set values [dict values $::clock_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set order [lsort -real -stride 2 -index 1 $::clock_arrivals]
  set ::clock_earliest [lindex $order 0]
  set ::clock_latest [lindex $order end-1]
  return [list $mean [lindex $order 1] [lindex $order end]]
}

# highest nodes whose whole branch lies beyond the bound
proc clock_branches {side bound} {
  set found {}
  set pending $::clock_root_nodes
  while {[llength $pending]} {
    set pending [lassign $pending node]
    set range [dict get $::clock_range $node]
    if {![llength $range]} continue
    lassign $range low low_pin high high_pin
    if {($side eq "late" && $low > $bound) || ($side eq "early" && $high < $bound)} {
      lappend found $node
    } else {
      lappend pending {*}[clock_node_children $node]
    }
  }
  return $found
}

# time outside the window summed over the branch, and its range
proc clock_cost {node} {
  set cost 0.0
  set low ""
  set high ""
  foreach pin [clock_branch_pins $node] {
    set arrival [dict get $::clock_arrivals $pin]
    set cost [expr {$cost + max(0.0, $arrival - $::clock_window_high) + max(0.0, $::clock_window_low - $arrival)}]
    if {$low eq "" || $arrival < $low} { set low $arrival }
    if {$high eq "" || $arrival > $high} { set high $arrival }
  }
  return [list $cost $low $high]
}

proc clock_better {before after} {
  lassign $after cost low high
  expr {$cost < [lindex $before 0] - 1e-4 && $low >= $::clock_spread_low && $high <= $::clock_spread_high}
}

# the next stronger cell of the node's family, or nothing
proc clock_stronger_cell {node} {
  set master [get_property [get_cells $node] ref_name]
  foreach family $::clock_balance_families {
    set index [lsearch -exact $family $master]
    if {$index >= 0} {
      return [lindex $family [expr {$index + 1}]]
    }
  }
  return ""
}

# remove_buffers without a match would strip every buffer, so the name is
# checked first
proc clock_remove {name} {
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} { error "no single buffer $name" }
  remove_buffers $cells
}

proc clock_is_buffer {node} {
  get_property [get_lib_cells -of_objects [get_cells $node]] is_buffer
}

proc clock_location {node} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst [get_cells $node]] getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc clock_later_first {a b} {
  expr {[lindex [dict get $::clock_range $a] 2] < [lindex [dict get $::clock_range $b] 2] ? 1 : -1}
}

proc clock_earlier_first {a b} {
  expr {[lindex [dict get $::clock_range $a] 0] > [lindex [dict get $::clock_range $b] 0] ? 1 : -1}
}

# time outside the window summed over every register
proc clock_total_cost {} {
  set cost 0.0
  foreach arrival [dict values $::clock_arrivals] {
    set cost [expr {$cost + max(0.0, $arrival - $::clock_window_high) + max(0.0, $::clock_window_low - $arrival)}]
  }
  return $cost
}

proc clock_size {node} {
  set stronger [clock_stronger_cell $node]
  if {$stronger eq "" || [dict get $::clock_parent $node] eq ""} { return "" }
  set master [get_property [get_cells $node] ref_name]
  if {[catch {replace_cell [get_cells $node] $stronger}]} { return "" }
  return [list size $node $master]
}

# A late branch whose top already has the largest cell of its family, such
# as a clock gate, is sped up inside: the nodes of the first level below it
# that has a cell left to size are all sized up, each a change of its own.
proc clock_size_within {node} {
  set level [clock_node_children $node]
  while {[llength $level]} {
    set changes {}
    foreach child $level {
      set change [clock_size $child]
      if {$change ne ""} { lappend changes $change }
    }
    if {[llength $changes]} { return $changes }
    set next {}
    foreach child $level {
      lappend next {*}[clock_node_children $child]
    }
    set level $next
  }
  return {}
}

# The node moves from its parent's net to the net that feeds the parent,
# behind a buffer of its own placed at the parent. The buffer drives one
# pin, so it is faster than the shared parent. It starts as the weakest
# cell, and later rounds size it up while the branch is still late.
proc clock_lift {node} {
  set parent [dict get $::clock_parent $node]
  if {$parent eq "" || [dict get $::clock_parent $parent] eq "" || ![clock_is_buffer $parent]} { return "" }
  set input [dict get $::clock_input $node]
  set iterm [sta::sta_to_db_pin [get_pins $input]]
  set old_net [$iterm getNet]
  set new_net [[sta::sta_to_db_pin [get_pins [dict get $::clock_input $parent]]] getNet]
  $iterm disconnect
  $iterm connect $new_net
  set buffer [insert_buffer -buffer_cell $::clock_lift_cell -load_pins [list $input] \
    -location [clock_location $parent] -buffer_name clock_lift -net_name clock_lift]
  return [list lift $node [list [$buffer getName] [$old_net getName]]]
}

# a buffer behind the driver of the branch delays only the branch
proc clock_delay {node} {
  set output [lindex [get_pins -of_objects [get_cells $node] -filter "direction == output"] 0]
  set buffer [insert_buffer -buffer_cell $::clock_delay_cell -net [get_full_name [get_nets -of_objects $output]] \
    -location [clock_location $node] -buffer_name clock_delay -net_name clock_delay]
  return [list delay $node [$buffer getName]]
}

# A branch that arrives late as a whole may carry a delay buffer that an
# earlier balance put in while it was early, on the estimates of that
# time. On the extracted routes, the highest such buffer of the branch
# (its own names clock_delay and clock_pin_delay) is taken out again, and
# its loads join its driver's net. The change is judged on the pins that
# the branch had, since its node may be the buffer itself.
proc clock_unbuffer {node} {
  set pending [list $node]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    if {[string match clock_delay* $item] || [string match clock_pin_delay* $item]} {
      set cell [get_cells $item]
      set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
      set loads {}
      foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        lappend loads [get_full_name $pin]
      }
      set detail [list [get_property $cell ref_name] [clock_location $item] $loads [clock_branch_pins $node]]
      clock_remove $item
      return [list unbuffer $item $detail]
    }
    lappend pending {*}[clock_node_children $item]
  }
  return ""
}

proc clock_pins_cost {pins} {
  set cost 0.0
  set low ""
  set high ""
  foreach pin $pins {
    set arrival [dict get $::clock_arrivals $pin]
    set cost [expr {$cost + max(0.0, $arrival - $::clock_window_high) + max(0.0, $::clock_window_low - $arrival)}]
    if {$low eq "" || $arrival < $low} { set low $arrival }
    if {$high eq "" || $arrival > $high} { set high $arrival }
  }
  return [list $cost $low $high]
}

# the register pins that a change acts on
proc clock_change_pins {change} {
  switch [lindex $change 0] {
    pin { return [list [lindex $change 1]] }
    unbuffer { return [lindex $change 2 3] }
    default { return [clock_branch_pins [lindex $change 1]] }
  }
}

proc clock_undo {change} {
  lassign $change kind node detail
  switch $kind {
    unbuffer {
      lassign $detail master location loads
      insert_buffer -buffer_cell $master -load_pins $loads -location $location \
        -buffer_name clock_delay -net_name clock_delay
    }
    size {
      replace_cell [get_cells $node] $detail
    }
    lift {
      lassign $detail buffer old_net
      clock_remove $buffer
      set iterm [sta::sta_to_db_pin [get_pins [dict get $::clock_input $node]]]
      $iterm disconnect
      $iterm connect [[ord::get_db_block] findNet $old_net]
    }
    delay -
    pin {
      clock_remove $detail
    }
  }
}

# A round runs as a trial where the router offers one, so that a round taken
# back leaves the routes and parasitics exactly as they were.
proc clock_trial_begin {} {
  if {[llength [info commands clock_trial_open]]} {
    if {$::clock_balance_parasitics eq "extracted"} { clock_extracted_save }
    clock_trial_open
    return 1
  }
  return 0
}

# A trial taken back restores the router's own parasitics, so the
# extracted ones of the round's start are read again.
proc clock_trial_end {trial how} {
  if {$trial} {
    clock_trial_close $how
    if {$how eq "undo" && $::clock_balance_parasitics eq "extracted"} { clock_extracted_restore }
  }
}

proc clock_pin_cost {pin} {
  set arrival [dict get $::clock_arrivals $pin]
  list [expr {max(0.0, $arrival - $::clock_window_high) + max(0.0, $::clock_window_low - $arrival)}] $arrival $arrival
}

# Some wires of the tree come out far slower on the routes than the
# placement estimate says, and the global routes foretell this, so the step
# can time the tree on a trial global route and route each round's changes
# again.
#
# On a routed layout, each round's changes are placed, routed in detail
# and extracted again by the router's own command for edits, so that the
# arrivals are those of the routes. Its hook returns the router's
# violations after the edits.
proc clock_routed_edits {} {
  if {![llength [info commands clock_edits_follow]]} {
    error "the balance on routes needs the router's command for edits (hook clock_trial)"
  }
  set ::clock_routed_violations [clock_edits_follow \
    [list -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer -or_seed $::route_seed] \
    [list -ext_model_file $::routed_rc_rules]]
}

# The kit's extractor (OpenROAD's OpenRCX), which the clock report and
# sign-off read, times the routed tree otherwise than the router's own
# extraction: about a fifth less wire capacitance, unevenly from branch to
# branch, so that a tree balanced on the router's figures can come out wider
# in the clock report. In the mode 'extracted' the router places and routes
# each round's edits as in 'routed', and then OpenRCX extracts the slow
# corner from a DEF of the session, with the rules and script of the
# hand-off views, and its parasitics are read back, so that every round is
# judged on the arrivals that the clock report sees.
proc clock_extracted_parasitics {} {
  clock_routed_edits
  set dir $::build/clock_extracted
  file mkdir $dir
  write_def $dir/balance.def
  set corner $::clock_extracted_corner
  set spef $dir/${::top}_$corner.spef
  file delete -force $spef
  if {[catch {exec env VIEW_DEF=$dir/balance.def VIEW_CORNER=$corner VIEW_DIR=$dir \
      openroad -exit -no_splash -threads $::threads flow/view_spef.tcl >& $dir/extract.log} message]} {
    error "the extraction for the clock balance failed, see $dir/extract.log: $message"
  }
  if {![file exists $spef]} { error "the extraction for the clock balance wrote no $spef" }
  read_spef -corner $::slow_corner $spef
  incr ::clock_extractions
}

# the parasitics at the start of a round, read again when the round is
# taken back as a whole
proc clock_extracted_save {} {
  set dir $::build/clock_extracted
  file copy -force $dir/${::top}_$::clock_extracted_corner.spef $dir/round_start.spef
}

proc clock_extracted_restore {} {
  read_spef -corner $::slow_corner $::build/clock_extracted/round_start.spef
}

proc clock_parasitics {} {
  switch $::clock_balance_parasitics {
    global_routing {
      global_route -end_incremental -allow_congestion
      estimate_parasitics -global_routing
      global_route -start_incremental
    }
    routed {
      clock_routed_edits
    }
    extracted {
      clock_extracted_parasitics
    }
    placement {
      estimate_parasitics -placement
    }
    default {
      error "clock_balance_parasitics: $::clock_balance_parasitics"
    }
  }
}

# SRAM clock pins by full name
proc clock_sram_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::macro_master" *] -filter "name =~ clk*"] {
    lappend pins [get_full_name $pin]
  }
  return $pins
}

# An SRAM clock pin that arrives earlier than the window around the register
# mean gets a buffer of its own in front of the pin, placed at the pin, and
# keeps it only if the pin comes closer to the mean. The registers are
# balanced first, so that their mean is the one that the pins meet.
proc clock_balance_srams {out} {
  for {set round 1} {$round <= $::clock_sram_rounds} {incr round} {
    set mean [lindex [clock_register_spread] 0]
    set changes {}
    foreach pin [clock_sram_pins] {
      set arrival [clock_pin_arrival $pin]
      if {$arrival >= $mean - $::clock_early_margin} continue
      lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set buffer [insert_buffer -buffer_cell $::clock_lift_cell -load_pins [list $pin] \
        -location $location -buffer_name clock_sram_delay -net_name clock_sram_delay]
      lappend changes [list $pin [$buffer getName] $arrival]
    }
    if {![llength $changes]} {
      puts $out "SRAM round $round: no SRAM clock pin before the window"
      break
    }
    clock_parasitics
    clock_node_walk
    clock_node_arrivals
    set new_mean [lindex [clock_register_spread] 0]
    set kept 0
    set undone 0
    foreach change $changes {
      lassign $change pin buffer before
      set after [clock_pin_arrival $pin]
      if {abs($after - $new_mean) < abs($before - $mean) - 1e-4} {
        incr kept
        puts $out [format "SRAM round %d: %s from %.4f to %.4f, mean %.4f, kept" $round $pin $before $after $new_mean]
      } else {
        clock_remove $buffer
        incr undone
        puts $out [format "SRAM round %d: %s from %.4f to %.4f, mean %.4f, taken back" $round $pin $before $after $new_mean]
      }
    }
    if {$undone} {
      clock_parasitics
      clock_node_walk
      clock_node_arrivals
    }
    flush $out
    if {!$kept} break
  }
}

# the late branches' delay buffers of an earlier balance, one branch of
# each parent, and each buffer in front of a single clock pin, since the
# pin that takes its place on the parent's net loads it about as much as
# the buffer's input did
proc clock_unbuffer_changes {} {
  set changes {}
  set parents [dict create]
  foreach node [lsort -command clock_later_first [clock_branches late $::clock_window_high]] {
    set parent [dict get $::clock_parent $node]
    set single [string match clock_pin_delay* $node]
    if {!$single && [dict exists $parents $parent]} continue
    set cost [clock_cost $node]
    set change [clock_unbuffer $node]
    if {$change ne ""} {
      lappend changes [list $change $cost]
      if {!$single} { dict set parents $parent 1 }
    }
  }
  return $changes
}

proc clock_balance {log} {
  set out [open $log w]
  if {$::clock_balance_parasitics eq "global_routing"} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    foreach {layer adjustment} $::layer_adjustment {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
  } elseif {$::clock_balance_parasitics eq "routed"} {
    # the first call opens the router's session of edits and extracts
    set ::clock_routed_violations ""
    clock_routed_edits
  } elseif {$::clock_balance_parasitics eq "extracted"} {
    set ::clock_routed_violations ""
    set ::clock_extractions 0
    clock_extracted_parasitics
  }
  clock_node_walk
  clock_node_arrivals
  for {set round 1} {$round <= $::clock_balance_rounds} {incr round} {
    lassign [clock_register_spread] mean low high
    puts $out [format "round %d: mean %.4f, from %.4f to %.4f, spread %.4f" $round $mean $low $high [expr {$high - $low}]]
    puts $out "  earliest $::clock_earliest"
    puts $out "  latest $::clock_latest"
    flush $out
    set ::clock_window_low [expr {$mean - $::clock_early_margin}]
    set ::clock_window_high [expr {$mean + $::clock_late_margin}]
    set ::clock_spread_low $low
    set ::clock_spread_high $high
    set total [clock_total_cost]
    set trial [clock_trial_begin]

    # Where the late side still carries delay buffers of an earlier
    # balance, a round only takes those out, so that no other change of the
    # round hides their effect; a round of them that is taken back ends
    # them.
    set changes {}
    set unbuffer_round 0
    if {$::clock_unbuffer_late} {
      set changes [clock_unbuffer_changes]
      set unbuffer_round [llength $changes]
    }
    if {!$unbuffer_round} {
      # Every late branch is sized up or lifted and every early one delayed,
      # one branch of each parent a round, since a change moves the branches
      # beside it too.
      set parents [dict create]
      foreach node [lsort -command clock_later_first [clock_branches late $::clock_window_high]] {
        set parent [dict get $::clock_parent $node]
        if {[dict exists $parents $parent]} continue
        set change [clock_size $node]
        if {$change ne ""} {
          lappend changes [list $change [clock_cost $node]]
          dict set parents $parent 1
          continue
        }
        set inside [clock_size_within $node]
        if {[llength $inside]} {
          foreach change $inside {
            lappend changes [list $change [clock_cost [lindex $change 1]]]
          }
          dict set parents $parent 1
          continue
        }
        set change [clock_lift $node]
        if {$change ne ""} {
          lappend changes [list $change [clock_cost $node]]
          dict set parents $parent 1
        }
      }
      foreach node [lsort -command clock_earlier_first [clock_branches early $::clock_window_low]] {
        set parent [dict get $::clock_parent $node]
        if {[dict exists $parents $parent]} continue
        lappend changes [list [clock_delay $node] [clock_cost $node]]
        dict set parents $parent 1
      }

      # Early registers that share their driver with others in the window get
      # a buffer of their own in front of the clock pin.
      set covered [dict create]
      foreach item $changes {
        foreach pin [clock_change_pins [lindex $item 0]] { dict set covered $pin 1 }
      }
      dict for {pin arrival} $::clock_arrivals {
        if {$arrival >= $::clock_window_low || [dict exists $covered $pin]} continue
        set buffer [insert_buffer -buffer_cell $::clock_lift_cell -load_pins [list $pin] \
          -location [clock_location [get_full_name [get_cells -of_objects [get_pins $pin]]]] \
          -buffer_name clock_pin_delay -net_name clock_pin_delay]
        lappend changes [list [list pin $pin [$buffer getName]] [clock_pin_cost $pin]]
      }
    }
    if {![llength $changes]} {
      clock_trial_end $trial keep
      puts $out "  no branch outside the window"
      break
    }
    clock_parasitics
    clock_node_walk
    clock_node_arrivals

    # changes whose branch did not improve are taken back
    set kept {}
    set undone 0
    foreach item $changes {
      lassign $item change before
      switch [lindex $change 0] {
        pin { set after [clock_pin_cost [lindex $change 1]] }
        unbuffer { set after [clock_pins_cost [clock_change_pins $change]] }
        default { set after [clock_cost [lindex $change 1]] }
      }
      if {[clock_better $before $after]} {
        lappend kept $change
      } else {
        clock_undo $change
        incr undone
      }
    }
    clock_parasitics
    clock_node_walk
    clock_node_arrivals
    set counts [dict create size 0 lift 0 delay 0 pin 0 unbuffer 0]
    foreach change $kept {
      dict incr counts [lindex $change 0]
    }
    puts $out "  kept: [dict get $counts size] sized up, [dict get $counts lift] lifted, [dict get $counts delay] delayed, [dict get $counts pin] pins delayed, [dict get $counts unbuffer] delay buffers taken out; $undone taken back"

    # The round stands if the spread fell, or if less time lies outside the
    # window and the spread grew by no more than the allowance, which the
    # next rounds work on. Where the spread grew, the changes whose
    # branches now hold the earliest or the latest register are taken back
    # first, so that one overshooting branch does not undo the others.
    for {set retry 0} {1} {incr retry} {
      lassign [clock_register_spread] new_mean new_low new_high
      set new_total [clock_total_cost]
      if {$new_high - $new_low < $high - $low - $::clock_spread_tolerance} break
      if {$new_total < $total && $new_high - $new_low <= $high - $low + $::clock_spread_allowance} break
      set culprits {}
      if {$new_total < $total && $retry < $::clock_balance_retries} {
        foreach change $kept {
          set pins [clock_change_pins $change]
          if {[lsearch -exact $pins $::clock_earliest] >= 0 || [lsearch -exact $pins $::clock_latest] >= 0} {
            lappend culprits $change
          }
        }
      }
      if {![llength $culprits]} {
        if {$trial} {
          clock_trial_end $trial undo
          set trial 0
        } else {
          foreach change [lreverse $kept] {
            clock_undo $change
          }
          clock_parasitics
        }
        set kept {}
        clock_node_walk
        clock_node_arrivals
        puts $out [format "  spread %.4f, outside the window %.3f against %.3f, round taken back" \
          [expr {$new_high - $new_low}] $new_total $total]
        break
      }
      foreach change $culprits {
        clock_undo $change
        set kept [lsearch -all -inline -not -exact $kept $change]
      }
      clock_parasitics
      clock_node_walk
      clock_node_arrivals
      puts $out [format "  spread %.4f, %d changes at the extremes taken back" [expr {$new_high - $new_low}] [llength $culprits]]
    }
    clock_trial_end $trial keep
    if {![llength $kept]} {
      if {!$unbuffer_round} break
      set ::clock_unbuffer_late 0
    }
  }
  clock_balance_srams $out
  lassign [clock_register_spread] mean low high
  puts $out [format "end: mean %.4f, from %.4f to %.4f, spread %.4f" $mean $low $high [expr {$high - $low}]]
  puts $out "  earliest $::clock_earliest"
  puts $out "  latest $::clock_latest"
  if {$::clock_balance_parasitics in {routed extracted}} {
    puts $out "router violations after the last edits: $::clock_routed_violations"
  }
  if {$::clock_balance_parasitics eq "extracted"} {
    puts $out "extractions: $::clock_extractions"
  }
  close $out
  if {$::clock_balance_parasitics in {global_routing routed extracted}} {
    global_route -end_incremental -allow_congestion
  }
}
