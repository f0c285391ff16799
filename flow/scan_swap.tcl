# scan twin of a flop master, empty for any other cell
proc scan_twin {name} {
  if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $name -> prefix base]} {
    return "${prefix}s$base"
  }
  return ""
}

# Each flop is replaced by a new instance of its scan twin under the same
# name, because odb swaps only masters with the same pins. The scan data pin
# stays open until the chains are stitched.
proc swap_scan_flops {block enable_net} {
  set db [ord::get_db]
  set count 0
  foreach inst [$block getInsts] {
    set twin_name [scan_twin [[$inst getMaster] getName]]
    if {$twin_name eq ""} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "no scan twin $twin_name for [$inst getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable_net
    incr count
  }
  return $count
}
