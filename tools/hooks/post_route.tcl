# repair setup, hold and limits on the extracted routes, routing again in place
set_cut_resistances
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::routed_rc_rules] \
  -design_args [list -slew_margin $::slew_margin]
