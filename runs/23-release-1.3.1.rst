Release run 1.3.1
=================

The release run is ``make signoff`` once, on commit 4a665f3, from a fresh
clone with an empty build folder (``build`` a link to a new folder under
``/var/cache``). It rebuilt both revisions to GDS with their hand-off sets
and the ECO revision's list of changed GDS layers, ran the whole sign-off
of each and the project's own checks. It started at 15:07 UTC on
2026-12-21 and ended at 16:42 UTC (1 h 35 min). All 16 steps passed.

The sign-off record in ``runs/signoff.csv`` held release 1.3's figures
during the run, and the run's figures lay within its 2% (record check 18
of 18 items in both revisions). After the run the record was renewed
from the release layouts: ``signoff run signoff/tdec.toml -D
build=build/flow -j 8 --only size,constrained,routing,power,placement,slack
--record`` in the release clone, and the same for the ECO revision, wrote
10 figures each (power 122.706 and 122.587 mW, setup slack 0.312385 ns,
hold slack 0.039174 ns). The clone lies outside the project's
folder, so the sign-off command found no lock to compare there and gave
``lock`` as not applicable; ``signoff run ... --only lock`` of both
revisions in the project's folder, whose locked files equal those of
4a665f3, passed (3 of 3 and 2 of 2 items).

Build
-----

The release run's routed DEFs and netlists equal those of the working
build of the same commit: base DEF sha256 ``eb04eefd...``, netlist
``3ad33411...``; ECO DEF ``154ae5fb...``, netlist ``2acf7e1a...``. The
spare, pad and ECO steps reported the same as in release 1.3 but for the
contacts::

  groups 81, cells 1296
  cluster at 1031.49 580.88: 16 registers gathered, 177 cells, 14 ties, farthest 26.8 um (limit 50.0)
  pads 1295, each an L1M1_PR_C contact on an inner track
  pad check: 1295 pads, 0 failures
  ECO: 463 base contacts held, 0 of them in groups, 98 pads merged, 0 met1 pins
  cells added    0
  cells removed  0
  cells moved    0
  cells resized  0
  nets changed   127 of 79326 (routed here 127)
  contacts in the base  288695
  contacts in the ECO   288695
  in the same place     288695
  CONTACTS SAME

The ECO stage's extrinsic-to-page-write setup slack (reports
``eco.path_before.rpt`` on the base and ``eco.path_after.rpt`` on the ECO
revision, from ``u_inner_siso.u_llr.ext*`` to
``u_interleaver.page_write_x*``), against release 1.3's after the ECO:

============  ==========  ==========  ==============
Corner        before      after       1.3, after
============  ==========  ==========  ==============
ss_100C_1v60  +8.906 ns   +3.046 ns   +3.054 ns
tt_025C_1v80  +10.072 ns  +6.862 ns   +6.861 ns
ff_n40C_1v95  +10.544 ns  +8.498 ns   +8.501 ns
============  ==========  ==========  ==============

The ECO takes 98 of the 1,473 spare cells, as in release 1.3.

The route stage's two clock balances ended (reports
``route.balance.rpt`` and ``route.balance_extracted.rpt``)::

  end: mean 4.2913, from 4.1449 to 4.4732, spread 0.3282      (router's extraction)
  end: mean 4.3364, from 4.2212 to 4.4939, spread 0.2727      (OpenRCX, slow corner)
  extractions: 11

The route stage took 12.7 minutes (global route database at 15:09:38,
routed database at 15:22:21). ``make views`` printed for the base
revision::

  func   ss_100C_1v60        0.313      0.382
  func   tt_025C_1v80        2.817      0.138
  func   ff_n40C_1v95        3.560      0.039
  shift  ss_100C_1v60       17.527      0.382
  shift  ff_n40C_1v95       18.664      0.039

Both recursion result files end with RECURSION EQUIVALENT. The ECO
revision's list of changed GDS layers (``make eco-mask-layers``) reads::

  mask list: met1.drawing 68/20, via.drawing 68/44, met2.drawing 69/20, via2.drawing 69/44,
  met3.drawing 70/20, via3.drawing 70/44, met4.drawing 71/20
  verdict: PASS, 7 of 53 compared layers differ, all at or above met1

Base sign-off
-------------

``signoff run signoff/tdec.toml -D build=build/flow -j 8 --out
build/signoff/tdec`` ended::

  PASS  slack        42 of 42 items passed, 278 s
  PASS  clocks       10 of 10 items passed, 435 s
  PASS  routing      6 of 6 items passed, 606 s
  PASS  power        3 of 3 items passed, 677 s
  PASS  ir           2 of 2 items passed, 822 s
  PASS  mutants      2 of 2 items passed, 1037 s
  PASS  drc          3 of 3 items passed, 1864 s
  PASS  lvs          238 of 238 items passed, 1918 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... cell_area_um2=8.8186e+05 wire_length_um=3.5758e+06 power_mw=122.71
  period_ns=11.61 setup_slack_ns=0.31239 hold_slack_ns=0.039174 ...
  SIGNOFF PASS tdec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

DRC, LVS, the antenna check and the router's check pass (routing: 0 of
79,326 signal nets open, 0 violations, 0 shorts). The command's own clock
figures: register skew 0.2728 ns, port skew 0.108 ns at ss_100C_1v60. The
clock tree draws 17.8 mW of the 122.7 mW (release 1.3: 18.0 of 122.9). The
static drop is 0.39% (7.05 mV) on ``vccd1`` and 0.39% on ``vssd1``.
Coverage 99.2% of lines and 97.7% of branches; mutants 93% (all) and 85%
(control).

ECO sign-off
------------

``signoff run signoff/tdec_eco.toml -D build=build/eco -D base=build/flow
-j 6 --out build/signoff/tdec_eco`` ended::

  PASS  slack        42 of 42 items passed, 337 s
  PASS  frozen       10 of 10 items passed, 458 s
  PASS  routing      6 of 6 items passed, 648 s
  PASS  power        3 of 3 items passed, 867 s
  PASS  mutants      2 of 2 items passed, 1491 s
  PASS  drc          3 of 3 items passed, 1846 s
  PASS  lvs          238 of 238 items passed, 1953 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... power_mw=122.59 ... setup_slack_ns=0.312385 hold_slack_ns=0.039174
  cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=225
  SIGNOFF PASS tdec_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Every frozen item gave 0 changes: ports, clock_tree, pins, pin_order,
outline, base_layers, and the layers li1, mcon, met5 and via4. The command
counts 225 nets rerouted, the 127 nets that the ECO stage routed and the 98
pad nets that it merged into them. Coverage 98.9% of lines and 97.3% of
branches; mutants 97% (all, 29 of 30 caught against 28 of 30 in the base)
and 85% (control).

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
  pass  pad-check-demo
  pass  eco-signoff-run
  pass  eco-equivalence
  pass  eco-scan-check
  pass  eco-xcheck
  pass  eco-clock-report
  pass  eco-handoff-check
  pass  eco-mask-layers
  pass  eco-contacts-demo
  16 passed, 0 failed

The clock reports read, for the base revision::

  ss_100C_1v60       16787   4.336   4.221   4.494   0.272 PASS       0.286    0.136 PASS u_ext3.u_macro/clk1
  tt_025C_1v80       16787   2.402   2.309   2.492   0.183 PASS       0.192    0.088 PASS u_ext0.u_macro/clk1
  ff_n40C_1v95       16787   1.599   1.526   1.676   0.149 PASS       0.157    0.065 PASS u_ext0.u_macro/clk1

and for the ECO revision the same but a mean of 4.337 ns and a spread of
0.273 ns at ss_100C_1v60. The scan shift ran through all 16 chains of both
netlists (``scan: 16 chains, 1626 edges, 576 bits compared on each chain
at its length``). Both hand-off checks gave HANDOFF PASS, with the worst
port margins +2.992 ns (base) and +2.993 ns (ECO) of setup at
``scan_in[1]`` (ss_100C_1v60) and +0.080 ns of hold at ``scan_in[12]``
(ff_n40C_1v95), and the single-pin nets without parasitics as notes: 1,372
in the base set and 1,274 in the ECO set. The timing models' clock tree
paths are 4.065 to 4.337 ns (ss), 2.224 to 2.408 ns (tt) and 1.471 to
1.620 ns (ff). The pad check passed the base and failed the moved pad, and
the ECO stage's contact comparison and pin check failed on their bad
inputs as required (``PAD MOVE FOUND``, ``CONTACT CHANGE FOUND``, ``PIN
CHECK FOUND``).

Also run, on the working build of the same commit, whose routed DEFs and
netlists equal the release run's: ``make eco-mask-layers-demo`` (exit 1
on a GDS with one cell moved and on one with one contact moved);
``make eco-equivalence-fault`` (both scalers EQUIVALENT, the faulty copy
NOT-EQUIVALENT at ``scaled[0]``, and the whole faulty netlist INCONCLUSIVE
after 801 s: not passed, and no difference shown); ``make
recursion-equivalence-fault`` (the RTL proof shows the changed operand of
``tdec_inner_acs`` as DIFFERENT and the check fails; the netlist proof on
the faulty copy ended INCONCLUSIVE after 828 s). ``.ci/run`` passed on a
clean clone of 4a665f3 with an empty ``HOME`` (7 passed, 0 failed, 558 s).
