# design
set top tdec
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set build $::env(FLOW_BUILD)
set netlist $build/synth/$top.v
set sdc_func flow/constraints/tdec_func.sdc
set sdc_shift flow/constraints/tdec_shift.sdc

# views
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set sram_lef $build/views/sram.lef
set sram_lib $build/views/sram.lib
set corners {ss tt ff}
set corner_lib [dict create \
  ss $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt $cell_lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff $cell_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set slow_corner ss
set dont_use {*probe* *lpflow* *bleeder* *__edf* *__dfbbn* *__dfrtn* *__dlx* *__dlr*}

# floorplan
set site unithd
# The outline of release 1.0 is held, so that macros and pins stay in place.
# The derivation from the cell area is kept as a check against the ceiling.
set die_size {2307.36 1444.32}
set utilization 0.46
set utilization_ceiling 0.60
set aspect 1.6
set core_margin 5.0
set macro_master sky130_sram_1kbyte_1rw1r_8x1024_8
set north_row {u_sym0 u_sym1 u_ext0 u_ext1}
set south_row {u_sym2 u_ext2 u_ext3}
set north_orient MX
set south_orient R0
set macro_gap 60.0
set edge_channel 40.0
set macro_halo 10.0
# a macro's top edge this far above a multiple of the grid routed without overflow
set macro_top_grid 6.9
set macro_top_offset 0.8
set side_channel_min 14.0
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_master sky130_fd_sc_hd__conb_1

# pins
set west_pins {in_data[*] in_valid in_sync in_cfg}
set east_pins {out_data[*] out_valid out_start out_status}
set south_pins {rst_n test_mode scan_en scan_in[*] scan_out[*]}
set pin_positions flow/pins.tcl
set clock_pin clk

# power
set power_net vccd1
set ground_net vssd1
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 50.0
set strap4_offset 10.0
set strap5_width 3.0
set strap5_pitch 60.0
set strap5_offset 15.0
set supply_pin_length 6.0

# scan
set scan_chains 16
# stage1 of the reset synchronizer may start or sit inside a chain, never end one
set scan_last_forbidden {u_reset_sync.stage1*}
set scan_enable_port scan_en
# largest fanout in the buffer tree of the scan enable
set scan_max_fanout 64

# spare cells
# A general group on every grid point that falls on rows, and a cluster at
# the extrinsic registers for the 3/4 scaler of the ECO revision.
set spare_prefix spare
set spare_group_cells {
  sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1
  sky130_fd_sc_hd__xor2_1 sky130_fd_sc_hd__xnor2_1 sky130_fd_sc_hd__a21oi_1 sky130_fd_sc_hd__o21ai_1
  sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__fa_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4
  sky130_fd_sc_hd__diode_2 sky130_fd_sc_hd__diode_2 sky130_fd_sc_hd__sdfxtp_1
}
set spare_grid_pitch 150.0
set spare_cluster_registers {u_inner_siso.u_llr.ext2* u_inner_siso.u_llr.ext1*}
set spare_scaler_netlist $build/spares/tdec_extrinsic_scale.v
set spare_scaler_copies 2
set spare_scaler_margin 1.5
set spare_cluster_extra {sky130_fd_sc_hd__buf_4 12 sky130_fd_sc_hd__buf_8 12 sky130_fd_sc_hd__diode_2 16}
set spare_cluster_tie_cells 12
set spare_cluster_radius 50.0

# placement
set place_density 0.60
set place_seed 1
set setup_margin 0.0
set slew_margin 10

# clock tree
set clock_root_cell sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size 20
set clock_cluster_diameter 100
set hold_margin 0.05
set clock_gate_masters {sky130_fd_sc_hd__sdlclkp_*}
set clock_gate_enable_pin GATE

# balance of whole branches after the tree, around the register mean
set clock_late_margin 0.12
set clock_early_margin 0.12
set clock_balance_rounds 12
set clock_spread_tolerance 0.003
set clock_balance_retries 4
set clock_spread_allowance 0.03
# rounds of the SRAM clock pins after the registers
set clock_sram_rounds 3
# the balance on the routed layout, in the route stage: its window is
# narrower, since the router's extraction reads the spread about 0.03 ns
# below the kit's extractor that the views and sign-off take. The late
# side is narrower still, because the latest branches, along the east
# edge, come out 0.03 ns later against the mean in the kit's extractor
# than in the router's. The early side is narrow as well, because the
# latest branch behind a window row's clock gate cannot be brought earlier,
# so the spread is closed by delaying the earliest ones.
set clock_routed_rounds 10
set clock_routed_late_margin 0.08
set clock_routed_early_margin 0.06
# Then the balance once more on the routes, judged on the slow corner's
# parasitics from the kit's extractor, which the clock report reads (mode
# extracted in flow/clock_balance.tcl). Its window is the same on both
# sides, since it needs no allowance for another extractor. A round stands
# only if the spread does not grow, and a late branch first loses a delay
# buffer that an earlier balance put in.
set clock_extracted_rounds 5
set clock_extracted_late_margin 0.12
set clock_extracted_early_margin 0.12
set clock_extracted_spread_allowance 0.0
set clock_extracted_corner ss_100C_1v60
set clock_unbuffer_late 0
# global_routing or placement in the tree stage; the route stage sets routed
set clock_balance_parasitics global_routing
# a lifted branch's own buffer drives a single pin, so it starts at the
# weakest cell of its family
set clock_lift_cell sky130_fd_sc_hd__clkbuf_1
set clock_delay_cell sky130_fd_sc_hd__clkbuf_16
set clock_balance_families {
  {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
}

# routing
set signal_layers met1-met4
set clock_layers met3-met4
set route_bottom_layer met1
set route_top_layer met4
set layer_adjustment {met1 0.45 met2 0.35 met3 0.2 met4 0.15}
set antenna_diode sky130_fd_sc_hd__diode_2
# extraction rules by corner, the kit's, as sign-off takes them
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules [dict create \
  ss $rc_rules_dir/rules.openrcx.sky130A.max.calibre \
  tt $rc_rules_dir/rules.openrcx.sky130A.nom.calibre \
  ff $rc_rules_dir/rules.openrcx.sky130A.min.calibre]
# The router's own extractor gives about a fifth more net capacitance than
# sign-off's on these rules, so the routed stages repair on it with the slow
# corner's rules and keep that as margin.
set routed_rc_rules [dict get $rc_rules $slow_corner]
# the platform's technology LEF gives the cuts no resistance
set cut_resistance_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set antenna_margin 30
set route_seed 1
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# static drop estimate
set ir_corner tt
set ir_supply 1.80
set ir_activity 0.2
set sram_power 0.005

# reports
set report_path_count 20
# named paths by start and end patterns
set recursion {u_inner_siso.alpha[* u_inner_siso.beta[* u_inner_siso.warm_metric[*}
set named_paths [dict create \
  inner_acs [list $recursion $recursion] \
  inner_extrinsic_to_page_register [list {u_inner_siso.u_llr.ext*} {u_interleaver.page_write_*}]]
foreach page {u_ext0 u_ext1 u_ext2 u_ext3} {
  dict set named_paths page_register_to_$page [list {u_interleaver.page_write_*} \
    [list $page.u_macro/din0* $page.u_macro/addr0* $page.u_macro/csb0]]
}

# pictures
set picture_units {u_equalizer u_inner_siso u_outer_siso u_interleaver u_scheduler u_byte_packer u_ingress}
set picture_resolution 1.5
