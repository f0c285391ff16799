# Contacts on the open outputs of the spare cells
#
# The base wafers are held after mcon, so every li1 pin that a metal-only
# change may connect must have its contact in the base. Spare inputs have
# theirs on the tie routes and spare flops on the scan chains; each open
# output (spare gates, and the unused output of each spare tie) gets an mcon
# contact with a met1 pad at an access point of the pin. The
# pad is fixed special wiring of a net that has only that pin, so the router
# takes it as a fixed shape and routes around it.
#
# Pad: the contact whose met1 is the 0.29 um square (L1M1_PR_C), which
# meets the met1 minimum area (0.083 um2) alone. Pad and contact are then
# one via, which every DEF reader takes alike, where a separate met1 square
# written as a special path was read twice as long by the router's checker.
# On the outermost tracks of a row the square would come within 0.125 um of
# the power rail (spacing 0.14 um), so only the inner tracks take a pad.

set spare_pad_prefix spare_pad
set spare_pad_via L1M1_PR_C
# lowest pad centre above a row edge: the rail's half width (0.24), the
# met1 spacing (0.14) and the square's half size (0.145)
set spare_pad_rail_clear [expr {0.24 + 0.14 + 0.145}]
# in database units: the contact's li1 half size, met1 tracks (offset from
# the row edge, pitch) and met2 tracks (offset from the die origin, pitch)
set spare_pad_li1_half 85
set spare_pad_track_y {170 340}
set spare_pad_track_x {230 460}

proc spare_pad_name {inst pin} {
  return "${::spare_pad_prefix}_[string map {/ _} [$inst getName]]_$pin"
}

# a point of the master's frame in the design's frame
proc spare_pad_apply {transform x y} {
  lassign [$transform getOffset] ox oy
  switch [$transform getOrient] {
    R0 { return [list [expr {$ox + $x}] [expr {$oy + $y}]] }
    MX { return [list [expr {$ox + $x}] [expr {$oy - $y}]] }
    MY { return [list [expr {$ox - $x}] [expr {$oy + $y}]] }
    R180 { return [list [expr {$ox - $x}] [expr {$oy - $y}]] }
    default { error "orientation [$transform getOrient] is not handled" }
  }
}

# the li1 rectangles of an instance's pin, in the design's frame
proc spare_pad_pin_rects {iterm} {
  set transform [[$iterm getInst] getTransform]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "li1"} continue
      lassign [spare_pad_apply $transform [$box xMin] [$box yMin]] x1 y1
      lassign [spare_pad_apply $transform [$box xMax] [$box yMax]] x2 y2
      lappend rects [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    }
  }
  return $rects
}

# whether a rectangle lies inside the union of rectangles: every vertical
# slab between the edges must be covered along the rectangle's height
proc spare_pad_inside {rect rects} {
  lassign $rect x1 y1 x2 y2
  set xs [list $x1 $x2]
  foreach other $rects {
    lassign $other ox1 oy1 ox2 oy2
    foreach x [list $ox1 $ox2] {
      if {$x > $x1 && $x < $x2} { lappend xs $x }
    }
  }
  set xs [lsort -integer -unique $xs]
  for {set index 0} {$index < [llength $xs] - 1} {incr index} {
    set left [lindex $xs $index]
    set right [lindex $xs [expr {$index + 1}]]
    set spans {}
    foreach other $rects {
      lassign $other ox1 oy1 ox2 oy2
      if {$ox1 <= $left && $ox2 >= $right && $oy2 > $y1 && $oy1 < $y2} { lappend spans [list $oy1 $oy2] }
    }
    set reach $y1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $reach} break
      set reach [expr {max($reach, $high)}]
    }
    if {$reach < $y2} { return 0 }
  }
  return 1
}

# The contact's place, on the inner met1 tracks of the row: the router's
# access point if the contact's li1 square lies inside the pin there, else
# the crossing of a met1 track and a met2 track nearest to it where it does,
# else the nearest such point on a met1 track. The router's access point may
# let the square overhang the pin, which the pad check does not allow.
proc spare_pad_square_at {x y} {
  set half $::spare_pad_li1_half
  return [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}

proc spare_pad_point {iterm ap_x ap_y} {
  set rects [spare_pad_pin_rects $iterm]
  set inst [$iterm getInst]
  set row_y [[$inst getBBox] yMin]
  set height [[$inst getMaster] getHeight]
  set half $::spare_pad_li1_half
  set clear [expr {round($::spare_pad_rail_clear * [[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign $::spare_pad_track_y offset pitch
  lassign $::spare_pad_track_x x_offset x_pitch
  set inner {}
  for {set y [expr {$row_y + $offset + $pitch}]} {$y < $row_y + $height - $offset} {incr y $pitch} {
    if {$y - $row_y >= $clear && $y - $row_y <= $height - $clear} { lappend inner $y }
  }
  set x_min inf
  set x_max -inf
  foreach rect $rects {
    set x_min [expr {min($x_min, [lindex $rect 0])}]
    set x_max [expr {max($x_max, [lindex $rect 2])}]
  }
  foreach tracks [list $inner] {
    if {[lsearch -exact $tracks $ap_y] >= 0 && [spare_pad_inside [spare_pad_square_at $ap_x $ap_y] $rects]} {
      return [list $ap_x $ap_y access]
    }
    foreach kind {crossing track} {
      set best {}
      set best_distance inf
      foreach y $tracks {
        set xs {}
        if {$kind eq "crossing"} {
          set first [expr {int(ceil(double($x_min - $x_offset) / $x_pitch))}]
          for {set x [expr {$x_offset + $first * $x_pitch}]} {$x <= $x_max} {incr x $x_pitch} { lappend xs $x }
        } else {
          foreach rect $rects {
            foreach edge [list [lindex $rect 0] [lindex $rect 2]] {
              lappend xs [expr {$edge + $half}] [expr {$edge - $half}]
            }
          }
          lappend xs $ap_x
        }
        foreach x $xs {
          if {![spare_pad_inside [spare_pad_square_at $x $y] $rects]} continue
          set distance [expr {abs($x - $ap_x) + abs($y - $ap_y)}]
          if {$distance < $best_distance} {
            set best [list $x $y $kind]
            set best_distance $distance
          }
        }
      }
      if {[llength $best]} { return $best }
    }
  }
  error "[$inst getName] [[$iterm getMTerm] getName]: no place for a contact inside the pin on an inner track"
}

# open li1 outputs of the spare cells
proc spare_pad_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "${::spare_prefix}_*" [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} continue
      if {![llength [spare_pad_pin_rects $iterm]]} continue
      lappend pins $iterm
    }
  }
  return $pins
}

# Each open output gets a net of its own, then the router's access points,
# then its pad at the pin's preferred access point.
proc spare_pads_draw {report} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set via [$tech findVia $::spare_pad_via]
  if {$via eq "NULL"} { error "no via $::spare_pad_via" }
  set pins [spare_pad_pins]
  foreach iterm $pins {
    set inst [$iterm getInst]
    set name [spare_pad_name $inst [[$iterm getMTerm] getName]]
    if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
    set net [odb::dbNet_create $block $name]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $touch
  }
  pin_access

  set counts [dict create]
  set places [dict create]
  foreach iterm $pins {
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set points [$iterm getPrefAccessPoints]
    if {![llength $points]} { error "[$inst getName] [[$iterm getMTerm] getName]: no access point" }
    set point [lindex $points 0]
    if {[[$point getLayer] getName] ne "li1"} {
      error "[$inst getName] [[$iterm getMTerm] getName]: access point on [[$point getLayer] getName]"
    }
    lassign [spare_pad_apply [$inst getTransform] {*}[$point getPoint]] ap_x ap_y
    lassign [spare_pad_point $iterm $ap_x $ap_y] x y kind
    dict incr places $kind
    set wire [odb::dbSWire_create $net FIXED]
    odb::dbSBox_create $wire $via $x $y NONE
    $net setDoNotTouch 1
    dict incr counts "[[$inst getMaster] getName] [[$iterm getMTerm] getName]"
  }
  puts $report [format "pads %d, each an %s contact on an inner track" [llength $pins] $::spare_pad_via]
  puts $report [format "  at the router's access point %d, at another track crossing %d, on a track off the crossings %d" \
    [expr {[dict exists $places access] ? [dict get $places access] : 0}] \
    [expr {[dict exists $places crossing] ? [dict get $places crossing] : 0}] \
    [expr {[dict exists $places track] ? [dict get $places track] : 0}]]
  foreach key [lsort [dict keys $counts]] {
    puts $report [format "  %-34s %5d" $key [dict get $counts $key]]
  }
  return [llength $pins]
}

# Each pad net has its one pin, and the li1 square of its contact lies
# inside that pin. The count of failures is returned; the first are listed.
proc spare_pads_check {report} {
  set block [ord::get_db_block]
  set checked 0
  set failures {}
  foreach net [$block getNets] {
    if {![string match "${::spare_pad_prefix}_*" [$net getName]]} continue
    incr checked
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      lappend failures "[$net getName]: [llength $iterms] pins"
      continue
    }
    set iterm [lindex $iterms 0]
    set squares {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} continue
        set layers [lmap layer [list [[$box getTechVia] getBottomLayer] [[$box getTechVia] getTopLayer]] {$layer getName}]
        if {"li1" ni $layers} continue
        foreach via_box [[$box getTechVia] getBoxes] {
          if {[[$via_box getTechLayer] getName] ne "li1"} continue
          lassign [$box getViaXY] x y
          lappend squares [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
      }
    }
    if {[llength $squares] != 1} {
      lappend failures "[$net getName]: [llength $squares] contacts"
      continue
    }
    set rects [spare_pad_pin_rects $iterm]
    if {![spare_pad_inside [lindex $squares 0] $rects]} {
      lappend failures "[$net getName]: contact at [lrange [lindex $squares 0] 0 1] outside pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
  }
  puts $report [format "pad check: %d pads, %d failures" $checked [llength $failures]]
  foreach failure [lrange $failures 0 19] {
    puts $report "  $failure"
  }
  if {$checked == 0} {
    puts $report "  no pad found"
    return 1
  }
  return [llength $failures]
}
