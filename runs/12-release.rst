Release run 1.0
===============

The release run is ``make signoff`` once, on commit 7fc01d9, from a fresh
clone with an empty build folder (``build`` a link to a new folder under
``/var/cache``). It rebuilt both revisions to GDS with their hand-off sets,
ran the whole sign-off of each, and ran the project's own checks. Every step
passed, and both whole sign-off runs end with SIGNOFF PASS with the locked
limits as they stand, including the outline. It started at 09:30 UTC on
2026-12-20 and ended at 11:42 UTC (2 h 12 min).

Build
-----

The rebuilt layouts equal those of the working builds that the records
Timing correlation between the route stage, the views and sign-off and
Recursion equivalence and the equivalence checks on faulty copies were made
on: routed DEF sha256 ``b3ebaa25...`` (base) and
``02a55146...`` (ECO), netlists ``9d33b542...`` and ``2cc8d2dc...``. The
ECO stage added 81 cells, moved none, and left no router violation.

``make views`` and ``make eco`` printed, for each revision (the figures of
both are the same)::

  routed stage, func
  corner  setup wns  setup tns   hold wns   hold tns
  ss          0.019      0.000      0.543      0.000
  tt          3.889      0.000      0.232      0.000
  ff          4.262      0.000      0.117      0.000
  routed stage, shift
  ss         17.185      0.000      0.543      0.000
  tt         18.084      0.000      0.232      0.000
  ff         18.457      0.000      0.117      0.000
  views
  mode   corner          setup wns   hold wns
  func   ss_100C_1v60        0.186      0.322
  func   tt_025C_1v80        3.858      0.110
  func   ff_n40C_1v95        4.299      0.052
  shift  ss_100C_1v60       17.126      0.519
  shift  tt_025C_1v80       18.070      0.223
  shift  ff_n40C_1v95       18.505      0.115

Both recursion result files end with RECURSION EQUIVALENT.

Base sign-off
-------------

``signoff run signoff/tdec.toml -D build=build/flow -j 8 --out
build/signoff/tdec`` took 3,269 s and ended::

  PASS  rtl          7 of 7 items passed, 1220 s
        note: not a full proof: 13 of 49638 compare points rest on 20000 random cycles
  PASS  mutants      2 of 2 items passed, 1301 s
  PASS  drc          3 of 3 items passed, 3242 s
  PASS  lvs          236 of 236 items passed, 3269 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_latency_cycles=15193 bench_latency_spread_cycles=0 bench_block_interval_cycles=8192
    synth_cells=67870 die_area_um2=3.3326e+06 core_area_um2=3.293e+06 cell_area_um2=8.4756e+05
    wire_length_um=3.3625e+06 power_mw=151.16 period_ns=11.61 setup_slack_ns=0.18665
    hold_slack_ns=0.11524 timed_endpoints=66949 exceptions=7 excepted_endpoints=6 max_delays_ns=5
  SIGNOFF PASS tdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

ECO sign-off
------------

``signoff run signoff/tdec_eco.toml -D build=build/eco -D base=build/flow
-j 6 --out build/signoff/tdec_eco`` took 3,322 s and ended::

  PASS  rtl          7 of 7 items passed, 1820 s
        note: not a full proof: 12 of 49638 compare points rest on 20000 random cycles
  PASS  mutants      2 of 2 items passed, 2103 s
  PASS  drc          3 of 3 items passed, 3271 s
  PASS  lvs          236 of 236 items passed, 3322 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_latency_cycles=15193 bench_latency_spread_cycles=0 bench_block_interval_cycles=8192
    synth_cells=67510 die_area_um2=3.3326e+06 core_area_um2=3.293e+06 cell_area_um2=8.4803e+05
    wire_length_um=3.3663e+06 power_mw=150.99 period_ns=11.61 setup_slack_ns=0.18665
    hold_slack_ns=0.11582 timed_endpoints=66949 exceptions=7 excepted_endpoints=6 max_delays_ns=5
  SIGNOFF PASS tdec_eco: 31 passed; not applicable: rebuilt, levels, faults

The frozen check found no change in ports, clock tree, pins, pin order or
outline against the base layout, and the goals give 81 cells added and none
moved (limits 150 and 400).

Project checks
--------------

==========================  ===============================================
Step                        Result
==========================  ===============================================
scan-check                  SCAN PASS, 16 chains of the routed netlist
xcheck                      XCHECK PASS on the RTL and the routed netlist
check-floorplan             0 failed, die 3,332,566 um2 against 3,333,000
clock-report                CLOCK REPORT PASS: spread 0.264 ns at ss,
                            0.147 at tt, 0.105 at ff; SRAM pins at most
                            0.114 ns from the register mean
order-check                 12 passed, 0 failed
handoff-check               HANDOFF PASS, nothing left unopened
eco-equivalence             EQUIVALENT (exit 0), routed ECO netlist against its RTL
eco-scan-check              SCAN PASS, the same 16 chains
eco-xcheck                  XCHECK PASS on the RTL and the routed netlist
eco-clock-report            CLOCK REPORT PASS: spread 0.262 ns at ss, 0.147 at tt, 0.105 at ff
eco-handoff-check           HANDOFF PASS, RECURSION EQUIVALENT
==========================  ===============================================

Before and after
----------------

==================================  =================  =================
Figure                              Layout 0249507     Release layout
==================================  =================  =================
setup slack, func, ss (sign-off)    +0.170 ns          +0.187 ns
hold slack, ff (sign-off)           +0.104 ns          +0.115 ns
setup slack, route stage            +0.034 ns          +0.019 ns
setup slack, views' own timing      -0.032 ns          +0.186 ns
register clock spread, ss           0.245 ns           0.264 ns
cell area (sign-off)                846,811 um2        847,555 um2
power on the workload               151.1 mW           151.2 mW
IR drop                             0.51%              0.51%
==================================  =================  =================

The route stage's slack fell because it now repairs on the kit's maximum
rules with the router's extractor, which reads heavier than sign-off
(Timing correlation between the route stage, the views and sign-off). The register clock spread at ss grew from 0.245
to 0.264 ns with the route stage's different repair. Its cause was not
traced further, and it stays within the 0.3 ns target.

Not run
-------

The fault runs of the record Recursion equivalence and the equivalence
checks on faulty copies and the failing demonstrations of the hand-off
and floorplan checks were made on the same layouts before the release run,
and are not part of ``make signoff``. ``make ci`` ran separately on a clean
clone of the same commit (7 passed, 0 failed).
