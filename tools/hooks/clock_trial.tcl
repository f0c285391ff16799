# the router's trials, which take a round of the clock balance back exactly
proc clock_trial_open {} {
  begin_trial
}

proc clock_trial_close {how} {
  end_trial -$how
}
