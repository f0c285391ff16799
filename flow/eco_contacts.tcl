# Base contacts of the pins that a metal-only change rewires
#
# The base wafers are held after mcon, so each li1 pin of a changed net must
# be reached through a contact that the base already has. Contacts are read
# from each net's wiring before the net changes, and kept by pin.

source flow/spare_pads.tcl

set eco_contacts [dict create]
set eco_contact_nets [dict create]

proc eco_pin_key {iterm} {
  return "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

proc eco_rects_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# li1 to met1 contacts of a net: x, y, via, wire or pad, li1 square, met1 shape
proc eco_net_contacts {net} {
  set contacts {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    set walker [odb::dbWireShapeItr]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {![$shape isVia]} continue
      set via [$shape getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "li1"} continue
      lassign [$shape getViaXY] x y
      lappend contacts [eco_contact_entry $via $x $y wire {}]
    }
  }
  foreach special [$net getSWires] {
    set pads {}
    foreach box [$special getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met1"} {
        lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach box [$special getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "li1"} continue
      lassign [$box getViaXY] x y
      lappend contacts [eco_contact_entry $via $x $y pad $pads]
    }
  }
  return $contacts
}

proc eco_contact_entry {via x y kind pads} {
  set li1 {}
  set met1 {}
  foreach box [$via getBoxes] {
    set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    switch [[$box getTechLayer] getName] {
      li1 { set li1 $rect }
      met1 { set met1 $rect }
    }
  }
  # a pad's met1 covers its contact's
  foreach pad $pads {
    if {[eco_rects_overlap $pad $met1]} {
      lassign $met1 x1 y1 x2 y2
      lassign $pad px1 py1 px2 py2
      set met1 [list [expr {min($x1, $px1)}] [expr {min($y1, $py1)}] [expr {max($x2, $px2)}] [expr {max($y2, $py2)}]]
    }
  }
  return [list $x $y [$via getName] $kind $li1 $met1]
}

# every li1 pin of the net and the contacts that land on it, read once a net
proc eco_record_contacts {net} {
  if {$net eq "NULL" || [dict exists $::eco_contact_nets [$net getName]]} return
  dict set ::eco_contact_nets [$net getName] 1
  set contacts [eco_net_contacts $net]
  foreach iterm [$net getITerms] {
    set rects [spare_pad_pin_rects $iterm]
    if {![llength $rects]} continue
    set found {}
    foreach contact $contacts {
      foreach rect $rects {
        if {[eco_rects_overlap [lindex $contact 4] $rect]} {
          lappend found $contact
          break
        }
      }
    }
    dict set ::eco_contacts [eco_pin_key $iterm] $found
  }
}

proc eco_pin_on_met1 {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met1"} { return 1 }
    }
  }
  return 0
}

# The base contacts of a pin. A pin with met1 of its own (the full adder's
# inputs) is reached in met1 and needs none; an li1 pin without one fails.
proc eco_pin_contacts {iterm} {
  if {![llength [spare_pad_pin_rects $iterm]]} { return {} }
  set key [eco_pin_key $iterm]
  if {[dict exists $::eco_contacts $key] && [llength [dict get $::eco_contacts $key]]} {
    return [dict get $::eco_contacts $key]
  }
  if {[eco_pin_on_met1 $iterm]} { return {} }
  error "li1 pin $key of net [[$iterm getNet] getName] has no contact in the base layout"
}

# Whether the contacts of a spare's inputs keep the met1 spacing between
# pins. The base ties every input to one net, so the router may set the
# contacts of two inputs closer than the spacing that two nets need.
set eco_met1_spacing 140

proc eco_rect_gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, max($bx1 - $ax2, $ax1 - $bx2))}]
  set dy [expr {max(0, max($by1 - $ay2, $ay1 - $by2))}]
  return [expr {hypot($dx, $dy)}]
}

proc eco_inputs_spaced {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    eco_record_contacts [$iterm getNet]
    lappend pins [eco_pin_contacts $iterm]
  }
  for {set first 0} {$first < [llength $pins]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $pins]} {incr second} {
      foreach one [lindex $pins $first] {
        foreach other [lindex $pins $second] {
          if {[eco_rect_gap [lindex $one 5] [lindex $other 5]] < $::eco_met1_spacing} { return 0 }
        }
      }
    }
  }
  return 1
}
