Release run 1.3
===============

The release run is ``make signoff`` once, on commit f2f2f77, from a fresh
clone with an empty build folder (``build`` a link to a new folder under
``/var/cache``). It rebuilt both revisions to GDS with their hand-off sets
and the ECO revision's list of changed GDS layers, ran the whole sign-off
of each and the project's own checks. It started at 11:17 UTC on
2026-12-21 and ended at 13:20 UTC (2 h 03 min). 14 of 16 steps passed; the two clock-report
steps failed.

The sign-off record had been renewed before the run from the working build
of the same flow (commit 363aec2), so the record check compares the run
with these layouts' own figures. The clone lies outside the project's
folder, so the sign-off command found no lock to compare there and gave
``lock`` as not applicable; ``signoff run ... --only lock`` of both
revisions in the project's folder, whose locked files equal those of
f2f2f77, passed (3 of 3 and 2 of 2 items).

Build
-----

The release run's routed DEFs and netlists equal those of the working
build of the same commit: base DEF sha256 ``59a0a5ea...``, netlist
``cd6ea41b...``; ECO DEF ``dfaa8296...``, netlist ``70a4092d...``. The
spare, pad and ECO steps reported::

  groups 81, cells 1296
  scan chain 3: 1 gathered registers as one run ahead of u_inner_siso.g_history_row\[12\].word\[6\]$_DFF_P_, 104.8 um from the gathering point
  scan chain 4: 15 gathered registers as one run ahead of u_inner_siso.g_history_row\[16\].word\[5\]$_DFF_P_, 210.4 um from the gathering point
  cluster at 1031.49 580.88: 16 registers gathered, 177 cells, 14 ties, farthest 26.8 um (limit 50.0)
  pads 1295, each an L1M1_PR_C contact on an inner track
  pad check: 1295 pads, 0 failures
  ECO: 463 base contacts held, 0 of them in groups, 98 pads merged, 0 met1 pins
  cells added    0
  cells removed  0
  cells moved    0
  cells resized  0
  nets changed   127 of 79453 (routed here 127)
  contacts in the base  288949
  contacts in the ECO   288949
  in the same place     288949
  CONTACTS SAME

The route stage's clock balance on the extracted routes ended::

  end: mean 4.2913, from 4.1449 to 4.4732, spread 0.3282

``make views`` printed for the base revision::

  mode   corner          setup wns   hold wns
  func   ss_100C_1v60        0.313      0.287
  func   tt_025C_1v80        2.818      0.138
  func   ff_n40C_1v95        3.561      0.039
  shift  ss_100C_1v60       17.527      0.309
  shift  ff_n40C_1v95       18.664      0.039

The gating lines give at least +3.335 ns of setup and +0.235 ns of hold at
every gate, in both modes, at every corner, in the route and ECO stages and
the views. Both recursion result files end with RECURSION EQUIVALENT. The
ECO revision's list of changed GDS layers (``make eco-mask-layers``)
reads::

  mask list: met1.drawing 68/20, via.drawing 68/44, met2.drawing 69/20, via2.drawing 69/44,
  met3.drawing 70/20, via3.drawing 70/44, met4.drawing 71/20
  verdict: PASS, 7 of 53 compared layers differ, all at or above met1

Base sign-off
-------------

``signoff run signoff/tdec.toml -D build=build/flow -j 8 --out
build/signoff/tdec`` ended::

  PASS  equiv        6 of 6 items passed, 285 s
  PASS  slack        42 of 42 items passed, 382 s
  PASS  routing      6 of 6 items passed, 1003 s
  PASS  power        3 of 3 items passed, 1035 s
  PASS  gatesim      24 of 24 items passed, 1046 s
  PASS  ir           2 of 2 items passed, 1198 s
  PASS  mutants      2 of 2 items passed, 1426 s
  PASS  lvs          238 of 238 items passed, 2497 s
  PASS  drc          3 of 3 items passed, 2545 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... cell_area_um2=8.8249e+05 wire_length_um=3.5761e+06 power_mw=122.89
  period_ns=11.61 setup_slack_ns=0.31232 hold_slack_ns=0.039174 ...
  SIGNOFF PASS tdec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

DRC, LVS, the antenna check and the router's check pass with the 1,295
pads in place (routing: 0 of 79,453 signal nets open, 0 violations, 0
shorts). The static drop is 0.39% (7.05 mV) on ``vccd1`` and 0.39% on
``vssd1``, and the port skew at ss_100C_1v60 0.128 ns.

ECO sign-off
------------

``signoff run signoff/tdec_eco.toml -D build=build/eco -D base=build/flow
-j 6 --out build/signoff/tdec_eco`` ended::

  PASS  equiv        6 of 6 items passed, 398 s
  PASS  slack        42 of 42 items passed, 501 s
  PASS  frozen       10 of 10 items passed, 676 s
  PASS  power        3 of 3 items passed, 1158 s
  PASS  routing      6 of 6 items passed, 1278 s
  PASS  mutants      2 of 2 items passed, 2216 s
  PASS  lvs          238 of 238 items passed, 3052 s
  PASS  drc          3 of 3 items passed, 3063 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=122.78 ... setup_slack_ns=0.31232 hold_slack_ns=0.039173
  cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=225
  SIGNOFF PASS tdec_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Every frozen item gave 0 changes: ports, clock_tree, pins, pin_order,
outline, base_layers, and the layers li1, mcon, met5 and via4. The command
counts 225 nets rerouted, the 127 nets that the ECO stage routed and the 98
pad nets that it merged into them. The goals of 0 cells added and 0 moved
passed, and no pending row is listed.

Project checks
--------------

``make signoff`` ended::

  pass  signoff-run
  pass  scan-check
  pass  xcheck
  pass  check-floorplan
  FAIL  clock-report
  pass  order-check
  pass  handoff-check
  pass  pad-check-demo
  pass  eco-signoff-run
  pass  eco-equivalence
  pass  eco-scan-check
  pass  eco-xcheck
  FAIL  eco-clock-report
  pass  eco-handoff-check
  pass  eco-mask-layers
  pass  eco-contacts-demo
  14 passed, 2 failed

The clock reports read, for the base revision and within 1 ps for the ECO
revision::

  ss_100C_1v60       16787   4.341   4.215   4.521   0.306 FAIL       0.321    0.132 PASS u_ext3.u_macro/clk1
  tt_025C_1v80       16787   2.404   2.309   2.499   0.190 PASS       0.200    0.085 PASS u_ext0.u_macro/clk1
  ff_n40C_1v95       16787   1.600   1.526   1.676   0.149 PASS       0.157    0.063 PASS u_ext0.u_macro/clk1

The register spread at ss_100C_1v60 misses the target of 0.3 ns by
0.006 ns (record Contacts on spare outputs gives the trials). The scan
shift ran through all 16 chains of both netlists (``scan: 16 chains, 1626
edges, 576 bits compared on each chain at its length``). Both hand-off
checks gave HANDOFF PASS, with the worst port margins +2.964 ns (setup,
ss_100C_1v60) and +0.080 ns (hold, ff_n40C_1v95) at ``scan_in`` in both,
and the single-pin nets without parasitics as notes: 1,372 in the base
set, 1,295 of them the pad nets, and 1,274 in the ECO set, whose 98 pad
nets were merged into the scaler's nets.
The pad check passed the base and failed the moved pad, and the ECO
stage's contact comparison and pin check failed on their bad inputs as
required (``PAD MOVE FOUND``, ``CONTACT CHANGE FOUND``, ``PIN CHECK
FOUND``).

Not run in the release run: the whole-netlist fault proofs; the ECO
scalers' site check ran on the working build of the same commit (both
scalers EQUIVALENT, the faulty copy NOT-EQUIVALENT at ``scaled[0]``), and
so did ``make eco-mask-layers-demo`` (exit 1 on the copy with a cell moved
and on the copy with a contact moved).
