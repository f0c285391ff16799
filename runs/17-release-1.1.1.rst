Release run 1.1.1
=================

The release run is ``make signoff`` once, on commit 3b43880, from a fresh
clone with an empty build folder (``build`` a link to a new folder under
``/var/cache``). It rebuilt both revisions to GDS with their hand-off sets,
ran the whole sign-off of each and the project's own checks. It started at
21:51 UTC on 2026-12-20 and ended at 23:39 UTC (1 h 48 min). All 13 steps passed.

The sign-off record had been renewed before the run, from the working build
of the same flow (commit 3b43880), so the record check compares the run
with these layouts' own figures. The clone lies outside the project's
folder, so the sign-off command found no lock to compare there and gave
``lock`` as not applicable; ``signoff run ... --only lock`` of both
revisions in the project's folder, whose locked files equal those of
3b43880, passed (3 of 3 and 2 of 2 items).

Build
-----

The release run's routed DEFs and netlists equal those of the working
build of the same commit: base DEF sha256 ``21daf0b0...``, netlist
``f9592b01...``; ECO DEF ``1399836c...``, netlist ``36461ac4...``. The ECO
stage added 84 cells and 12 fill cells, moved none, and left no router
violation and an empty electrical report.

The route stage's clock balance on the extracted routes ended::

  end: mean 4.2989, from 4.1711 to 4.4573, spread 0.2862
    earliest u_byte_packer.g_store[100].byte_bits[3]$_DFFE_PP_/CLK
    latest u_outer_siso.g_store[14].row0[5]$_DFF_P_/CLK
  router violations after the last edits: 0

``make views`` printed for the base revision::

  routed stage, func
  corner  setup wns  setup tns   hold wns   hold tns
  ss          0.153      0.000      0.315      0.000
  tt          3.252      0.000      0.158      0.000
  ff          3.834      0.000      0.068      0.000
  gating func ss setup 4.197 hold 0.984 gates 329 untimed 0
  gating func tt setup 7.504 hold 0.469 gates 329 untimed 0
  gating func ff setup 8.755 hold 0.280 gates 329 untimed 0
  routed stage, shift
  ss         17.769      0.000      0.422      0.000
  tt         18.532      0.000      0.160      0.000
  ff         18.780      0.000      0.068      0.000
  views
  mode   corner          setup wns   hold wns
  func   ss_100C_1v60        0.230      0.279
  func   tt_025C_1v80        3.314      0.139
  func   ff_n40C_1v95        3.893      0.061
  shift  ss_100C_1v60       17.779      0.386
  shift  tt_025C_1v80       18.528      0.146
  shift  ff_n40C_1v95       18.775      0.061

and ``make eco`` for the ECO revision the same figures within 9 ps in the
ECO stage and its views (views func ss_100C_1v60 +0.233 / +0.275 ns). The
gating lines give at least +4.197 ns of setup and +0.269 ns of hold at
every gate, in both modes, at every corner, in the route and ECO stages
and the views. Both recursion result files end with RECURSION EQUIVALENT.

Base sign-off
-------------

``signoff run signoff/tdec.toml -D build=build/flow -j 8 --out
build/signoff/tdec`` ended::

  PASS  electrical   19 of 19 items passed, 346 s
  PASS  slack        42 of 42 items passed, 358 s
  PASS  clocks       10 of 10 items passed, 500 s
  PASS  power        3 of 3 items passed, 958 s
  PASS  rtl          7 of 7 items passed, 1082 s
  PASS  ir           2 of 2 items passed, 1128 s
  PASS  mutants      2 of 2 items passed, 1447 s
  PASS  lvs          226 of 226 items passed, 2448 s
  PASS  drc          3 of 3 items passed, 2520 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... cell_area_um2=8.6083e+05 wire_length_um=3.517e+06 power_mw=119.5
    period_ns=11.61 setup_slack_ns=0.22912 hold_slack_ns=0.061082 ...
  SIGNOFF PASS tdec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

From its report: IR drop 0.39% (6.97 mV), coverage 99.2% of lines and
97.7% of branches, mutants 28 of 30 (93%) and 17 of 20 in control logic
(85%) with survivors 4, 10, 93, 98 and 108 as in release 1.1, setup slack
in mode ``shift`` +17.78 ns, port register skew 0.112 ns, clock slew
126.0 ps, 12 of 50,361 RTL compare points on random cycles.

ECO sign-off
------------

``signoff run signoff/tdec_eco.toml -D build=build/eco -D base=build/flow
-j 6 --out build/signoff/tdec_eco`` ended::

  PASS  electrical   19 of 19 items passed, 356 s
  PASS  slack        42 of 42 items passed, 372 s
  PASS  frozen       5 of 5 items passed, 534 s
  PASS  power        3 of 3 items passed, 848 s
  PASS  ir           2 of 2 items passed, 1174 s
  PASS  rtl          7 of 7 items passed, 1426 s
  PASS  mutants      2 of 2 items passed, 2050 s
  PASS  drc          3 of 3 items passed, 2760 s
  PASS  lvs          226 of 226 items passed, 2852 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tdec_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The electrical check, which failed in release 1.1, finds no pin over its
limit at any corner in either mode; its worst slew at ss_100C_1v60 is
0.738 ns at an SRAM address pin (limit 1.5 ns). The frozen check found no
change in ports, clock tree, pins, pin order or outline, and the goals give
84 cells added and none moved (limits 150 and 400) and 119.4 mW. From its
report: setup +0.232 ns, hold +0.061 ns (ff_n40C_1v95), shift setup
+17.79 ns, IR drop 0.39% (6.97 mV), coverage 98.9% and 97.3%, mutants 93%
and 85% with the same survivors.

Project checks
--------------

==========================  ===============================================
Step                        Result
==========================  ===============================================
scan-check                  SCAN PASS, 16 chains of 1,044 and 1,045 flops
xcheck                      XCHECK PASS on the RTL and the routed netlist
check-floorplan             0 failed; die 3,332,566 um2, utilization 0.4489
clock-report                CLOCK REPORT PASS: spread 0.289 ns at ss
                            (target 0.3), 0.170 at tt, 0.129 at ff; SRAM
                            pin farthest from the mean 0.140, 0.087 and
                            0.049 ns (target 0.2)
order-check                 12 passed, 0 failed
handoff-check               HANDOFF PASS, nothing left unopened
eco-equivalence             EQUIVALENT (exit 0), routed ECO netlist against
                            its RTL
eco-scan-check              SCAN PASS, the same 16 chains
eco-xcheck                  XCHECK PASS on the RTL and the routed netlist
eco-clock-report            CLOCK REPORT PASS: spread 0.289 ns at ss, SRAM
                            pin 0.144 ns; 0.170 / 0.089 at tt, 0.129 /
                            0.051 at ff
eco-handoff-check           HANDOFF PASS, RECURSION EQUIVALENT
==========================  ===============================================

The hand-off checks give port margins of the timing models of at least
+2.767 ns (setup, ss_100C_1v60, base; ECO +2.769 ns) and +0.121 ns (hold,
ff_n40C_1v95), both at ``scan_in``, and name
``u_inner_siso.g_alpha_row[20].entry[53]`` as the reference register of
the hand-off SDC files (release 1.1: ``u_outer_siso.decision_bit``).

After the release run, on its build folder: ``make check-floorplan
OUTLINE_REFERENCE=<release 1.0's routed DEF>`` passed with the die, 7 of 7
macros and 62 of 62 pins equal to release 1.0, and ``make
handoff-check-demo`` gave exit 1 for the moved pin and the dropped net,
exit 2 for the garbled Liberty line, and exit 1 for the GDS with the
placement blockages back on layer 14/0.

Power
-----

From ``flow/power_breakdown.py`` on sign-off's instance tables of the
release run of 1.1 and of this run (base revision; register groups: the
twelve that draw most)::

  ========================  =========  ========  =========
  Kind                      Before mW  After mW  Change mW
  ========================  =========  ========  =========
  registers                 27.13      27.10     -0.02
  clock tree                14.26      15.21     +0.95
  combinational             17.29      17.26     -0.04
  other buffers             2.19       2.20      +0.01
  fill, taps and diodes     -0.00      -0.00     -0.00
  SRAM (Liberty)            22.73      22.73     +0.00
  SRAM (limits' allowance)  35.00      35.00     +0.00
  total                     118.59     119.50    +0.90
  ========================  =========  ========  =========

  =============  ================  ===============  =========  ========  =========
  Unit           Registers before  Registers after  Before mW  After mW  Change mW
  =============  ================  ===============  =========  ========  =========
  u_inner_siso   7229              7229             22.83      23.22     +0.39
  u_equalizer    2990              2990             17.06      17.09     +0.04
  u_outer_siso   4776              4776             10.37      10.44     +0.08
  top level      0                 0                4.68       4.68      +0.00
  u_ext1         8                 8                3.33       3.35      +0.02
  u_ext3         8                 8                3.33       3.35      +0.02
  u_ext0         8                 8                3.32       3.33      +0.01
  u_ext2         8                 8                3.32       3.33      +0.01
  u_sym2         6                 6                3.31       3.31      +0.00
  u_sym1         6                 6                3.30       3.31      +0.01
  u_sym0         6                 6                3.30       3.30      +0.00
  u_byte_packer  1200              1200             2.30       2.36      +0.05
  u_scheduler    203               203              1.29       1.44      +0.14
  u_interleaver  146               146              1.16       1.28      +0.12
  u_ingress      110               110              0.69       0.70      +0.02
  u_reset_sync   2                 2                0.01       0.01      +0.00
  =============  ================  ===============  =========  ========  =========

  ====================================  ================  ===============  =========  ========  =========
  Register group                        Registers before  Registers after  Before mW  After mW  Change mW
  ====================================  ================  ===============  =========  ========  =========
  u_equalizer.u_feedback.ring[][][]     768               768              3.77       3.76      -0.00
  u_equalizer.u_feedforward.ring[][][]  384               384              2.02       2.02      -0.00
  u_inner_siso.u_llr.total[]            416               416              1.83       1.83      +0.00
  u_inner_siso.u_llr.level1[]           448               448              1.74       1.74      +0.01
  u_byte_packer.row_write[]             128               128              1.03       1.06      +0.02
  u_inner_siso.g_alpha_row[].entry[]    3072              3072             0.97       0.98      +0.01
  u_inner_siso.u_llr.level2[]           224               224              0.89       0.93      +0.03
  u_inner_siso.alpha[]                  96                96               0.85       0.85      -0.01
  u_inner_siso.g_history_row[].word[]   1408              1408             0.84       0.84      +0.00
  u_inner_siso.beta[]                   96                96               0.84       0.84      -0.00
  u_byte_packer.g_store[].byte_bits[]   1024              1024             0.83       0.84      +0.01
  u_equalizer.u_feedback.product[][]    114               114              0.78       0.78      -0.00
  ====================================  ================  ===============  =========  ========  =========

Before and after
----------------

==================================  =================  =================
Figure                              Release 1.1        Release 1.1.1
==================================  =================  =================
power on the workload               118.6 mW           119.5 mW
setup slack, func, ss (sign-off)    +0.172 ns          +0.229 ns
hold slack, ff (sign-off)           +0.088 ns          +0.061 ns
setup slack, route stage            +0.130 ns          +0.153 ns
register clock spread, ss           0.456 ns           0.289 ns
SRAM pin farthest from the mean     0.256 ns           0.140 ns
sign-off's port register skew       0.162 ns           0.112 ns
cell area (sign-off)                857,798 um2        860,831 um2
IR drop                             0.39% (6.9 mV)     0.39% (7.0 mV)
ECO cells added / moved             78 / 0             84 / 0
ECO electrical check                FAIL               PASS
==================================  =================  =================

Other runs on the same layouts
------------------------------

On the working build of commit 3b43880, whose layouts equal the release
run's:

* ``make -o build/flow/route.odb recursion-equivalence-fault``: the frozen
  inner recursion with one operand changed fails the RTL proof
  (``DIFFERENT`` for both values of ``BACKWARD``); the checker left the
  netlist proof undecided (INCONCLUSIVE, exit 2, 841 s); ``FAULT FOUND``.
* ``make -o build/eco/route.odb eco-equivalence-fault``: it failed. The
  site check of ``u_inner_siso.u_scale1`` stopped on an input net that is
  not a register bit, because the ECO stage's repair had put two buffers
  between ``u_inner_siso.u_llr.ext1`` and the scaler; the site check of
  ``u_scale2`` passed and its faulty copy gave NOT-EQUIVALENT; the whole
  faulty netlist was left undecided (INCONCLUSIVE, exit 2, 853 s), as in
  release 1.0. Commit 81412cb lets such buffers join the scaler's cut-out
  netlist, and the same target with ``ECO_FAULT_WHOLE=0`` then gave both
  scalers EQUIVALENT (``u_scale1`` with 40 cells, 2 of them these
  buffers), the faulty copy NOT-EQUIVALENT and ``FAULT FOUND``. The site
  check is not a step of ``make signoff``; at the release commit it fails
  on the delivered ECO netlist.
* ``.ci/run`` from a clean clone of 3b43880 with an empty ``HOME`` (``make
  ci``): 7 passed, 0 failed.
