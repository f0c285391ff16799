Release run 1.2
===============

The release run is ``make signoff`` once, on commit 51876a9, from a fresh
clone with an empty build folder (``build`` a link to a new folder under
``/var/cache``). It rebuilt both revisions to GDS with their hand-off sets
and the ECO revision's list of changed GDS layers, ran the whole sign-off
of each and the project's own checks. It started at 05:06 UTC on
2026-12-21 and ended at 07:33 UTC (2 h 27 min). 13 of 14 steps passed; the
ECO revision's whole sign-off ended SIGNOFF OPEN, which the step counts as
a failure.

The sign-off record had been renewed before the run from the working build
of the same flow (record Spare cells and a metal-only ECO), so the record
check compares the run with these layouts' own figures. The clone lies
outside the project's folder, so the sign-off command found no lock to
compare there and gave ``lock`` as not applicable; ``signoff run ...
--only lock`` of both revisions in the project's folder, whose locked
files equal those of 51876a9, passed (3 of 3 and 2 of 2 items).

Build
-----

The release run's routed DEFs and netlists equal those of the working
build of the same commit: base DEF sha256 ``90eb4066...``, netlist
``e60a6269...``; ECO DEF ``c9d6c62f...``, netlist ``22f38be3...``. The
spare steps and the ECO stage reported::

  groups 81, cells 1296
  cluster at 1034.08 576.90: 16 registers gathered, 177 cells, 14 ties, farthest 26.8 um (limit 50.0)
  cells added    0
  cells removed  0
  cells moved    0
  cells resized  0
  nets changed   131 of 77143 (routed here 131)

The route stage's clock balance on the extracted routes ended::

  end: mean 4.3295, from 4.2160 to 4.4930, spread 0.2770

``make views`` printed for the base revision::

  routed stage, func
  corner  setup wns  setup tns   hold wns   hold tns
  ss          0.209      0.000      0.460      0.000
  tt          2.752      0.000      0.168      0.000
  ff          3.494      0.000      0.063      0.000
  gating func ss setup 3.379 hold 0.934 gates 329 untimed 0
  views
  mode   corner          setup wns   hold wns
  func   ss_100C_1v60        0.378      0.426
  func   tt_025C_1v80        2.821      0.157
  func   ff_n40C_1v95        3.563      0.065
  shift  ss_100C_1v60       17.667      0.451
  shift  ff_n40C_1v95       18.717      0.076

The gating lines give at least +3.379 ns of setup and +0.234 ns of hold at
every gate, in both modes, at every corner, in the route and ECO stages and
the views. Both recursion result files end with RECURSION EQUIVALENT (the
checker's netlist proof EQUIVALENT in 42 s and 40 s). The ECO revision's
list of changed GDS layers (``make eco-mask-layers``) reads::

  mask list: mcon.drawing 67/44, met1.drawing 68/20, via.drawing 68/44, met2.drawing 69/20,
  via2.drawing 69/44, met3.drawing 70/20, via3.drawing 70/44, met4.drawing 71/20
  verdict: PASS, 8 of 53 compared layers differ, all at or above mcon

Base sign-off
-------------

``signoff run signoff/tdec.toml -D build=build/flow -j 8 --out
build/signoff/tdec`` ended::

  PASS  equiv        6 of 6 items passed, 462 s
  PASS  electrical   19 of 19 items passed, 538 s
  PASS  slack        42 of 42 items passed, 557 s
  PASS  power        3 of 3 items passed, 1267 s
  PASS  gatesim      24 of 24 items passed, 1350 s
  PASS  ir           2 of 2 items passed, 1679 s
  PASS  rtl          7 of 7 items passed, 1794 s
  PASS  mutants      2 of 2 items passed, 1935 s
  PASS  lvs          238 of 238 items passed, 3398 s
  PASS  drc          3 of 3 items passed, 3418 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... cell_area_um2=8.796e+05 wire_length_um=3.5702e+06 power_mw=122.14
  period_ns=11.61 setup_slack_ns=0.3783 hold_slack_ns=0.075878 ...
  SIGNOFF PASS tdec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The equivalence and RTL checks pass with the spare cells in the netlist,
which the RTL lacks. The clock skew figure is 0.294 ns and the port skew
0.096 ns.

ECO sign-off
------------

``signoff run signoff/tdec_eco.toml -D build=build/eco -D base=build/flow
-j 6 --out build/signoff/tdec_eco`` ended::

  OPEN  frozen       8 of 9 items passed, 720 s
  PASS  power        3 of 3 items passed, 1113 s
  PASS  mutants      2 of 2 items passed, 2447 s
  PASS  lvs          238 of 238 items passed, 3151 s
  PASS  drc          3 of 3 items passed, 3524 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... synth_cells=63940 ... cell_area_um2=8.796e+05 wire_length_um=3.5755e+06
  power_mw=122.05 period_ns=11.61 setup_slack_ns=0.37831 hold_slack_ns=0.075885 ...
  SIGNOFF OPEN tdec_eco (not signed off): 29 passed; open: frozen; not applicable: lock, rebuilt, levels, faults

The frozen items base_layers, clock_tree, pins, pin_order, outline, ports,
met5 and via4 passed with 0 changes, and the figures read 0 cells added,
removed, resized and moved and 131 nets rerouted. The li1 item failed with
127 changes, all new ``L1M1_PR`` contacts, and is open under its pending
row (``tool:``). The goals of 0 cells added and 0 moved passed.

Project checks
--------------

``make signoff`` ended::

  pass  signoff-run
  pass  scan-check
  pass  xcheck
  pass  check-floorplan
  pass  clock-report
  pass  order-check
  pass  handoff-check
  FAIL  eco-signoff-run
  pass  eco-equivalence
  pass  eco-scan-check
  pass  eco-xcheck
  pass  eco-clock-report
  pass  eco-handoff-check
  pass  eco-mask-layers
  13 passed, 1 failed

The scan shift ran through all 16 chains of both netlists (``scan: 16
chains, 1626 edges, 576 bits compared on each chain at its length``), with
the 81 spare flops in them. The clock reports read::

  ss_100C_1v60       16787   4.386   4.262   4.556   0.294 PASS       0.309    0.123 PASS u_ext3.u_macro/clk0
  tt_025C_1v80       16787   2.429   2.342   2.521   0.179 PASS       0.188    0.081 PASS u_ext3.u_macro/clk0
  ff_n40C_1v95       16787   1.616   1.547   1.678   0.131 PASS       0.137    0.054 PASS u_ext3.u_macro/clk0

for the base, and for the ECO revision within 2 ps of these. The ECO
revision's equivalence with its RTL ended EQUIVALENT (exit 0), and both
hand-off checks HANDOFF PASS, with the worst port margins +3.126 ns (setup,
ss_100C_1v60) and +0.052 ns (hold, ff_n40C_1v95) at ``scan_in``.

Fault runs
----------

On the working build of the same commit, whose layouts equal the release
run's, after the release run had started:

* ``make eco-equivalence-fault ECO_FAULT_WHOLE=0`` and ``make
  eco-equivalence-fault``: both scalers of the delivered ECO netlist are
  equivalent to ``tdec_extrinsic_scale`` (49 cells each), and the copy with
  ``u_inner_siso.u_scale2.scaled[0]`` inverted gives NOT-EQUIVALENT at
  ``scaled[0]`` in frame 1 (``FAULT FOUND``). The job on the whole faulty
  netlist ended INCONCLUSIVE after 886 s, as in release 1.1.1.
* ``make recursion-equivalence-fault``: the RTL proof finds the edited
  comparison in ``tdec_inner_acs`` and the check fails (``FAULT FOUND``);
  the netlist proof ended INCONCLUSIVE after 910 s.
* ``make eco-mask-layers-demo``: the copy of the ECO revision's GDS with
  one ``sky130_fd_sc_hd__a2111o_1`` moved by 0.46 um fails the list on 18
  layers below mcon, poly among them (exit 1, ``MOVE FOUND``).
