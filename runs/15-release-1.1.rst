Release run 1.1
===============

The release run is ``make signoff`` once, on commit 1ac4c31, from a fresh
clone with an empty build folder (``build`` a link to a new folder under
``/var/cache``). It rebuilt both revisions to GDS with their hand-off sets,
ran the whole sign-off of each and the project's own checks. It started at
16:38 UTC on 2026-12-20 and ended at 17:39 UTC.

Two things in it failed besides the known clock miss, and the ECO
revision's whole sign-off then failed on one more check. The base revision's
whole sign-off ended SIGNOFF FAIL on the record check alone, because the
committed ``runs/signoff.csv`` still held release 1.0's figures (power
151.1 mW, 67,870 cells), and the release changes these on purpose. All other
29 checks passed. The ECO revision's whole sign-off was stopped at its start
once that cause was known, since it would have failed the same way. The
record of both revisions was then renewed on the release layouts with
``signoff run ... --only size,constrained,routing,power --record`` and
committed (205086b), and the whole sign-off of each revision was run again
on the release run's build folder from a checkout of that commit. The
layouts, netlists and hand-off sets are those that the release run built;
only the record file differs.

Build
-----

The release run's routed DEF equals that of the working build of the same
commit (sha256 ``3d4f38b8...``); the ECO revision's is ``3d3c6438...``. The
ECO stage added 78 cells and 10 fill cells, moved none, and left no router
violation.

``make views`` and ``make eco`` printed, for the base revision (the ECO
revision's figures differ by at most 2 ps)::

  routed stage, func
  corner  setup wns  setup tns   hold wns   hold tns
  ss          0.130      0.000      0.308      0.000
  tt          3.250      0.000      0.154      0.000
  ff          3.833      0.000      0.091      0.000
  gating func ss setup 4.346 hold 0.967 gates 329 untimed 0
  gating func tt setup 7.549 hold 0.485 gates 329 untimed 0
  gating func ff setup 8.798 hold 0.293 gates 329 untimed 0
  routed stage, shift
  ss         17.983      0.000      0.449      0.000
  tt         18.603      0.000      0.193      0.000
  ff         18.788      0.000      0.091      0.000
  gating shift ss setup 32.736 hold 0.967 gates 329 untimed 0
  views
  mode   corner          setup wns   hold wns
  func   ss_100C_1v60        0.173      0.276
  func   tt_025C_1v80        3.302      0.136
  func   ff_n40C_1v95        3.886      0.088
  shift  ss_100C_1v60       17.986      0.431
  shift  tt_025C_1v80       18.606      0.190
  shift  ff_n40C_1v95       18.808      0.089

The views' gating lines give at least +4.450 ns of setup and +0.275 ns of
hold at every gate, in both modes and at every corner. Both recursion
result files end with RECURSION EQUIVALENT (2,064 of 2,064 recursion
register bits proved on each routed netlist).

Base sign-off
-------------

In the release run, ``signoff run signoff/tdec.toml -D build=build/flow
-j 8 --out build/signoff/tdec`` ended::

  FAIL  record       14 of 18 items passed, 0 s
        fail power_mw: 118.59, recorded as 151.14 (within 3.02)
        fail synth_cells: 63456, recorded as 67870 (within 1.36e+03)
        fail timed_endpoints: 68606, recorded as 66949 (within 1.34e+03)
        fail wire_length_um: 3.5123e+06, recorded as 3.3612e+06 (within 6.72e+04)
  SIGNOFF FAIL tdec (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The same command on the same build folder, from a checkout of 205086b,
took 2,974 s (17:52 to 18:42 UTC) and ended::

  PASS  rtl          7 of 7 items passed, 1636 s
        note: not a full proof: 13 of 50361 compare points rest on 20000 random cycles
  PASS  mutants      2 of 2 items passed, 1661 s
  PASS  lvs          230 of 230 items passed, 2871 s
  PASS  drc          3 of 3 items passed, 2974 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_latency_cycles=15193 bench_latency_spread_cycles=0 bench_block_interval_cycles=8192
    synth_cells=63456 die_area_um2=3.3326e+06 core_area_um2=3.293e+06 cell_area_um2=8.578e+05
    wire_length_um=3.5123e+06 power_mw=118.59 period_ns=11.61 setup_slack_ns=0.17238
    hold_slack_ns=0.088035 timed_endpoints=68606 exceptions=7 excepted_endpoints=6 max_delays_ns=5
  SIGNOFF PASS tdec: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals include the power of at most 128 mW (118.6 mW) and the outline.
Mutants: 28 of 30 caught over all modules (93%) and 17 of 20 in control
logic (85%), survivors 4, 10, 93, 98 and 108 (release notes).

ECO sign-off
------------

``signoff run signoff/tdec_eco.toml -D build=build/eco -D base=build/flow
-j 6 --out build/signoff/tdec_eco``, from a checkout of 205086b on the
release run's build folder, took 3,331 s (18:42 to 19:37 UTC) and ended::

  FAIL  electrical   15 of 19 items passed, 460 s
        fail slew/func/ss_100C_1v60: 3 pins over; worst u_inner_siso.u_scale2._41_/Y 1.642 ns (at most 1.49), u_interleaver._291_/B2 1.642 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_inner_siso.u_scale2._41_/Y 46.67 fF (at most 40.29)
  PASS  frozen       5 of 5 items passed, 662 s
  PASS  mutants      2 of 2 items passed, 2583 s
  PASS  drc          3 of 3 items passed, 3179 s
  PASS  lvs          230 of 230 items passed, 3321 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... synth_cells=63940 ... power_mw=118.5 period_ns=11.61 setup_slack_ns=0.17368
    hold_slack_ns=0.088608 timed_endpoints=68606 ...
  SIGNOFF FAIL tdec_eco (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults

The same items fail in mode ``shift``. The failing net is the output of
one cell of the scaler that the ECO stage added, which drives the page
write data of the interleaver. The ECO stage routes the new cells but does
not repair the slew and capacitance limits of the nets that it adds; in
release 1.0 the same ECO passed this check. The frozen check found no change
in ports, clock tree, pins, pin order or outline, and the goals give 78
cells added and none moved (limits 150 and 400). The ECO revision is
therefore not signed off in release 1.1.

Project checks
--------------

==========================  ===============================================
Step                        Result
==========================  ===============================================
scan-check                  SCAN PASS, 16 chains of 1,044 and 1,045 flops
xcheck                      XCHECK PASS on the RTL and the routed netlist
check-floorplan             0 failed; die 3,332,566 um2, utilization 0.4489
clock-report                CLOCK REPORT FAIL: spread 0.456 ns at ss
                            (target 0.3), 0.238 at tt, 0.152 at ff; SRAM
                            pin ``u_ext0.u_macro/clk1`` 0.256 ns early at ss
                            (target 0.2), 0.140 at tt, 0.089 at ff
order-check                 12 passed, 0 failed
handoff-check               HANDOFF PASS, nothing left unopened
eco-equivalence             EQUIVALENT (exit 0), routed ECO netlist against
                            its RTL
eco-scan-check              SCAN PASS, the same 16 chains
eco-xcheck                  XCHECK PASS on the RTL and the routed netlist
eco-clock-report            CLOCK REPORT FAIL: spread 0.455 ns at ss, SRAM
                            pin 0.256 ns early at ss; tt and ff pass
eco-handoff-check           HANDOFF PASS, RECURSION EQUIVALENT
==========================  ===============================================

After the release run, on its build folder: ``make check-floorplan
OUTLINE_REFERENCE=<release 1.0's routed DEF>`` passed with the die, 7 of 7
macros and 62 of 62 pins equal to release 1.0, and ``make
handoff-check-demo`` gave exit 1 for the moved pin and the dropped net,
exit 2 for the garbled Liberty line, and exit 1 for the GDS with the
placement blockages back on layer 14/0.

Power
-----

From ``flow/power_breakdown.py`` on sign-off's instance tables of release
1.0 and of this run (base revision)::

  ========================  =========  ========  =========
  Kind                      Before mW  After mW  Change mW
  ========================  =========  ========  =========
  registers                 51.10      27.13     -23.97
  clock tree                22.52      14.26     -8.26
  combinational             17.73      17.29     -0.44
  other buffers             2.08       2.19      +0.11
  fill, taps and diodes     -0.00      -0.00     -0.00
  SRAM (Liberty)            22.73      22.73     -0.00
  SRAM (limits' allowance)  35.00      35.00     +0.00
  total                     151.16     118.59    -32.57
  ========================  =========  ========  =========

  =============  ================  ===============  =========  ========  =========
  Unit           Registers before  Registers after  Before mW  After mW  Change mW
  =============  ================  ===============  =========  ========  =========
  u_inner_siso   7122              7229             50.04      22.83     -27.21
  u_equalizer    2990              2990             17.32      17.06     -0.26
  u_outer_siso   4774              4776             12.99      10.37     -2.62
  top level      0                 0                4.10       4.68      +0.57
  u_ext1         8                 8                3.32       3.33      +0.01
  u_ext3         8                 8                3.33       3.33      +0.01
  u_ext0         8                 8                3.33       3.32      -0.01
  u_ext2         8                 8                3.33       3.32      -0.01
  u_sym2         6                 6                3.29       3.31      +0.01
  u_sym0         6                 6                3.30       3.30      +0.01
  u_sym1         6                 6                3.31       3.30      -0.01
  u_byte_packer  1068              1200             5.60       2.30      -3.29
  u_scheduler    203               203              1.18       1.29      +0.11
  u_interleaver  146               146              1.04       1.16      +0.12
  u_ingress      110               110              0.67       0.69      +0.01
  u_reset_sync   2                 2                0.01       0.01      +0.00
  =============  ================  ===============  =========  ========  =========

  ====================================  ================  ===============  =========  ========  =========
  Register group                        Registers before  Registers after  Before mW  After mW  Change mW
  ====================================  ================  ===============  =========  ========  =========
  u_inner_siso.alpha_entry[][]          3072              0                15.84      0.00      -15.84
  u_inner_siso.history[]                1408              0                8.04       0.00      -8.04
  u_byte_packer.store[][]               1024              0                5.33       0.00      -5.33
  u_equalizer.u_feedback.ring[][][]     768               768              3.80       3.77      -0.03
  u_inner_siso.u_llr.level1[]           448               448              2.90       1.74      -1.16
  u_inner_siso.u_llr.total[]            416               416              2.82       1.83      -0.99
  u_equalizer.u_feedforward.ring[][][]  384               384              2.07       2.02      -0.05
  u_inner_siso.u_llr.level2[]           224               224              1.48       0.89      -0.58
  u_outer_siso.u_llr.pair_reg[]         168               168              1.09       0.61      -0.48
  u_inner_siso.warm_branch[]            144               144              1.01       0.67      -0.34
  u_inner_siso.backward_branch[]        144               144              1.00       0.61      -0.39
  u_inner_siso.forward_branch[]         144               144              1.00       0.65      -0.35
  u_byte_packer.row_write[]             0                 128              0.00       1.03      +1.03
  u_inner_siso.g_alpha_row[].entry[]    0                 3072             0.00       0.97      +0.97
  u_inner_siso.g_history_row[].word[]   0                 1408             0.00       0.84      +0.84
  u_byte_packer.g_store[].byte_bits[]   0                 1024             0.00       0.83      +0.83
  ====================================  ================  ===============  =========  ========  =========

Before and after
----------------

==================================  =================  =================
Figure                              Release 1.0        Release 1.1
==================================  =================  =================
power on the workload               151.2 mW           118.6 mW
setup slack, func, ss (sign-off)    +0.187 ns          +0.172 ns
hold slack, ff (sign-off)           +0.115 ns          +0.088 ns
setup slack, route stage            +0.019 ns          +0.130 ns
register clock spread, ss           0.264 ns           0.456 ns
SRAM pin farthest from the mean     0.114 ns           0.256 ns
synthesized cells                   67,870             63,456
cell area (sign-off)                847,555 um2        857,798 um2
IR drop                             0.51% (9.1 mV)     0.39% (6.9 mV)
==================================  =================  =================

The cell area grew although the synthesized cells fell, because the clock
network grew from 1,840 buffers and 101 gates to 3,948 buffers (891 of them
in front of single early registers) and 329 gates.

Not run
-------

The recursion and ECO fault runs of release 1.0 were not repeated on these
layouts. ``make ci`` ran separately on a clean clone of commit 205086b:
7 passed, 0 failed, with an empty ``HOME`` (``.ci/run``).
