# the router's trials, which take a round of the clock balance back exactly
proc clock_trial_open {} {
  begin_trial
}

proc clock_trial_close {how} {
  end_trial -$how
}

# the router's placing, detailed routing and extraction of the edits on a
# routed layout, for the clock balance of the route stage; returns the
# router's violations after it
proc clock_edits_follow {route_args extract_args} {
  set result [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
  if {![dict exists $result violations]} {
    error "follow_edits gave no count of violations: $result"
  }
  return [dict get $result violations]
}
