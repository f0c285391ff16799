ECO revision layout
===================

Run: ``make eco-synth``, ``make eco-route``, ``make eco-clock-report`` and
``make eco-equivalence`` in the build folder ``build/eco``, starting from the
base revision's routed database that ``make`` builds at commit 68aeae0
(routed DEF sha256 ``26a0a77f...``). The ECO stage wrote a routed DEF with
sha256 ``bfe838ec...``. The sign-off figures are from
``signoff run signoff/tdec_eco.toml --only design,logic,timing -j 6`` on that
layout.

Change
------

The revision scales the inner SISO's two extrinsic values by 3/4 between
the extrinsic registers ``u_inner_siso.u_llr.ext2`` and ``ext1`` and their
functional loads (specification, section ECO revision). The ECO stage
inserts two copies of the scaler's gates, ``u_inner_siso.u_scale2`` and
``u_inner_siso.u_scale1``, into the routed database. It finds the registers
by their RTL names and sorts each register's loads by pin and cell type. The
scan data input of the next flop in the chain stays on the register's
output, and every other load moves to the scaler's output. A repeater whose
loads are all functional moves whole. Two repeaters also drive a scan data
input (``rebuffer4357`` behind ``ext1[3]``, and the inverter pair
``rebuffer4358``, ``rebuffer4359`` behind ``ext1[4]``), so they stay, and
only their functional loads move.

The first scaler was synthesized without a timing target. It came out as a
ripple carry of six full adders (9 cells), and the path from the extrinsic
register to the page write registers missed setup by 0.525 ns at the slow
corner, each carry stage taking about 1 ns there. The scaler is now
synthesized for 2.5 ns between its ports, which gives 38 cells a copy.

Each scaler's cells start at the mean position of its registers and loads.
Fill is taken out 30 um to either side and four rows above and below that
point, every other placed cell is locked, and the detailed placement moves
only the new cells (at most 20 um). The small cells of the scaler then
drove the long wires to the page multiplexers with slews up to 2.98 ns, so
a design repair runs before routing. It found 4 slew and 2 capacitance
violations, all on the scalers' outputs, and inserted 5 buffers. The wires
of the 16 register outputs and of the repeater outputs whose loads moved
are destroyed, and the incremental global route and the detailed route
route the changed nets. Fill is placed again in the gaps.

Results
-------

From ``build/eco/reports/eco.changes.rpt``, ``eco.scaler.rpt`` and
``eco.corners.rpt``::

  cells       added  removed    moved  resized
  logic          81        0        0        0
  fill           34       99        0        8
  fill taken out around the new cells: 259
  router violations left: 0

  corner      setup       hold  worst setup path
  ss          5.190      1.840  u_inner_siso.u_llr.ext1[3]$_DFF_P_/Q -> u_interleaver.page_write_x1[5]$_DFF_P_/D
  tt          8.061      0.922  u_inner_siso.u_llr.ext1[3]$_DFF_P_/Q -> u_interleaver.page_write_x1[14]$_DFF_P_/D
  ff          9.210      0.542  u_inner_siso.u_llr.ext1[3]$_DFF_P_/Q -> u_interleaver.page_write_x1[14]$_DFF_P_/D

The 81 added logic cells are the 76 scaler cells and the 5 repair buffers.
No cell of the base revision moved or changed size.

====================================================  ===========  ===========
Figure (routed, extracted)                            Base         ECO
====================================================  ===========  ===========
extrinsic register to page write register, ss (ns)    7.228        5.190
setup WNS, ss / tt / ff (ns)                          0.034 /      0.034 /
                                                      3.902 /      3.902 /
                                                      4.271        4.271
hold WNS, ff (ns)                                     0.104        0.104
router violations                                     0            0
register clock spread, ss / tt / ff (ns)              0.245 /      0.245 /
                                                      0.136 /      0.136 /
                                                      0.098        0.099
largest SRAM clock pin offset, ss (ns)                -0.124       -0.124
====================================================  ===========  ===========

The base figures are from the base build's route reports and its clock
report. The review target for the ECO site (design review, R8) asked for at
least 3.5 ns of setup slack on the register to page write path before the
change. The base layout has 7.228 ns there, and 5.190 ns remain with the
scaler. The clock report on the ECO layout passes at every corner, and its
arrivals differ from the base by at most 0.4 ps, from the coupling of the
new wires.

Equivalence
-----------

``make eco-equivalence`` compares the routed ECO netlist with the
revision's RTL, with ``scan_en`` and ``test_mode`` held at 0. It proved them
equal (exit 0) in about a minute, with the 7 SRAM boxes compared at their
pins and the tap and fill cells of the netlist dropped.

On a copy of the routed netlist in which one load of ``u_scale2``
(``rebuffer61``, bit 0) was put back on the register's output, the same job
ended undecided after 14 minutes (exit 2), with no trace. Only exit 0
passes, so the fault fails the check, but it is not shown as a difference.

Sign-off
--------

The whole run, ``signoff run signoff/tdec_eco.toml --record -j 8 --out
build/signoff/tdec_eco``, on the ECO layout of commit 3aa21d1, took 51
minutes and ended::

  PASS  frozen       5 of 5 items passed, 740 s
  PASS  mutants      2 of 2 items passed, 1640 s
  PASS  lvs          236 of 236 items passed, 2530 s
  PASS  drc          3 of 3 items passed, 2570 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tdec_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==========================  ===========================  ==================
Figure                      Value                        Limit
==========================  ===========================  ==================
cells_added                 81                           150
cells_moved                 0                            400
cells_removed, resized      0, 0                         none
nets_rerouted               118                          none
setup slack, func, ss       +0.170 ns                    >= 0
hold slack, func, ff        +0.104 ns                    >= 0
setup slack, shift, ss      +17.13 ns                    >= 0
clock skew (sign-off)       0.263 ns                     none
static IR drop              0.51% (9.1 mV)               <= 3%
power on the workload       151.0 mW                     none
DRC markers, router         0, 0                         0
LVS                         236 of 236 items             pass
latency, spread, interval   15,193, 0, 8,192 cycles      18,432, 0, 8,192
coverage, lines, branches   99.0%, 97.5%                 90%
mutants (all, control)      28 of 30, 18 of 20           85%, 70%
==========================  ===========================  ==================

The testbench ran the revision's twelve runs from ``tests/cases_eco``, and
gate simulation ran them on the revision's synthesis and routed netlist.
The frozen check found no change to the ports, the clock tree, the pins,
their order or the outline against the base revision's routed DEF. It
counts the same cells as the ECO stage's report and leaves fill out. The
equivalence check compares the routed netlist with the revision's
synthesis, and the RTL check with the revision's RTL. As in the base
revision, 13 of 49,638 compare points of the RTL check (the equalizer's
feedback sums) rest on 20,000 random cycles. The scan shift simulation
through all 16 chains of the ECO netlist passed (``make eco-scan-check``,
``SCAN PASS``), with the chains of the base revision, and so did the
four-state reset check of the revision's RTL and routed netlist (``make
eco-xcheck``, ``XCHECK PASS`` twice).

Unchecked
---------

* Only the training blocks of runs ``workload`` and ``training`` give
  different bytes in the two revisions. Every data block of the twelve runs
  decodes without error in both, so the revision's bench tells the scaling
  apart only through those blocks (up to 218 differing bytes a run).
* The equivalence check of a faulty copy of the ECO netlist ended
  undecided after 14 minutes rather than with a difference.
* The views' own timing sessions give a worst setup slack of -0.032 ns at
  ss_100C_1v60 (``view_ss_100C_1v60.log``), the same figure as the base
  revision's views, against +0.170 ns from sign-off.
* The ECO stage repairs slew and capacitance but not timing. No setup or
  hold repair was needed on this layout, and a later ECO on a tighter path
  would need one.

After this run, run ``rate4`` was moved from 14 to 6 dB (commit 6e41d8b),
so that its data bytes differ between the revisions. The bench, coverage,
mutants and gate simulation of both revisions were run again on it with
``--only`` and passed, with the same four mutant survivors. The other
checks do not read the case files and were not run again.
