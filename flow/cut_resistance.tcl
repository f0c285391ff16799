# cut resistances from the kit's technology LEF, where the platform's has none
proc set_cut_resistances {} {
  set tech [ord::get_db_tech]
  set cuts 0
  set layer ""
  set in [open $::cut_resistance_lef]
  while {[gets $in line] >= 0} {
    regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer
    if {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      set cut [$tech findLayer $layer]
      if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
        $cut setResistance $ohms
        incr cuts
      }
    }
  }
  close $in
  if {$cuts != 5} {
    error "$::cut_resistance_lef: $cuts cut resistances found, 5 expected"
  }
}
