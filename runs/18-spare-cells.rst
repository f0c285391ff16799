Spare cells and a metal-only ECO
================================

Release 1.1.1 adds 84 cells in its ECO revision, so that revision needs a
full mask set. From release 1.2 the base revision carries spare cells, and
the ECO revision is made from them in metal alone (specification, Spare
cells). This record gives the layouts that were made on the way, at the
commits named, in the working build folder with 8 threads (6 for the ECO
stage). The RTL, constraints, outline, macros and pins are those of
release 1.1.1.

Spare plan
----------

Synthesis of ``tdec_extrinsic_scale`` from the spare types alone, at the
2.5 ns target of ``flow/eco_scale.sdc``, gave 41 cells a copy and an
estimated 0.15 ns to spare. The cluster takes both copies with half again,
plus 12 ``buf_4``, 12 ``buf_8``, 16 ``diode_2`` and 14 tie cells. The place
stage's report (``reports/spares_cluster.rpt``) reads::

  cluster at 1034.08 576.90: 16 registers gathered, 177 cells, 14 ties, farthest 26.8 um (limit 50.0)

and the scan stitch stage's (``reports/spares_grid.rpt``) ``groups 81,
cells 1296``. With the spares the placed cells went from 74,245 to 75,744
and the cell area from 860,831 to 879,632 um\ :sup:`2`. The spares are 1,473
cells and 10,791 um\ :sup:`2` of it; the rest is the repairs' and the clock
tree's buffers around the fixed spare cells.

The first layout (before the last fix of commit 1e42c87) left the spare flops'
clock pins open, because the tie step took only signal pins. The
equivalence check of the stitched netlist rejected it (``open pin CLK has
no source``), and the tree had been built without them. The step now takes
clock pins too, and the flops are on ``clk`` when the tree is built.

Clock report
------------

On that layout the clock report read a register spread of 0.301 ns at
ss_100C_1v60 against the target of 0.3 ns, while the route stage's own
balance, on the router's extraction, ended at 0.257 ns. The latest
registers (``u_outer_siso.g_alpha[5]``, behind a ``sdlclkp_1`` gate and
three buffer levels along the east edge) were 0.178 ns after the mean in the
kit's extractor and 0.151 ns in the router's, so the balance's window of
0.10 ns on the late side did not reach far enough. A trial with the early
window at 0.08 ns left the spread at 0.302 ns; one with the late window at
0.08 ns gave 0.294 ns, and became the setting (commit b5e0a4a).

=============================  ===============  ===============  ===============
Clock report                   release 1.1.1    1.2, windows     1.2, late
                                                0.10 / 0.10      window 0.08
=============================  ===============  ===============  ===============
register spread, ss_100C_1v60  0.289 ns         0.301 ns         0.294 ns
register spread, tt_025C_1v80  0.170 ns         0.196 ns         0.179 ns
register spread, ff_n40C_1v95  0.129 ns         0.144 ns         0.131 ns
farthest SRAM pin, ss          0.140 ns         0.142 ns         0.123 ns
=============================  ===============  ===============  ===============

The target is met by 0.006 ns at ss_100C_1v60, a thinner margin than
release 1.1.1's 0.011 ns.

Base revision
-------------

On the layout of commit 1e42c87 (spread 0.301 ns) the whole sign-off of
the base passed each of the 26 checks that ran before it was stopped during
DRC for the clock fix, among them placement, equivalence, structure, slack,
electrical, power, gate simulation, routing, IR drop, RTL and mutants. On the layout of commit b5e0a4a the checks that the record
holds were run again with ``--record``::

  figures: synth_cells=63456 ... cell_area_um2=8.796e+05 ... power_mw=122.14
  period_ns=11.61 setup_slack_ns=0.3783 hold_slack_ns=0.075878

The power rose by 2.6 mW against release 1.1.1 (``make power-check`` with
the release 1.1.1 run as ``POWER_BEFORE``): 1.89 mW in the clock tree, 0.42
mW in registers, of which the 81 spare flops at the top level draw about
0.4 mW with their leaves, and 0.3 mW in logic.

========================  ==========  ==========  ========
Power (mW)                1.1.1       1.2         change
========================  ==========  ==========  ========
registers                 27.10       27.52       +0.42
clock tree                15.21       17.10       +1.89
combinational             17.26       17.55       +0.29
other buffers             2.20        2.25        +0.05
SRAMs                     57.73       57.73       0
total                     119.50      122.14      +2.65
========================  ==========  ==========  ========

ECO revision
------------

The ECO stage changed 131 nets and no cell::

  cells added    0
  cells removed  0
  cells moved    0
  cells resized  0
  nets changed   131 of 77143 (routed here 131)

Every scaler cell came from the cluster. The route session held 77,012
nets with 1,448,754 shapes as special wiring, and detailed routing of the
changed nets took 11 s with no violation left. The stage's antenna and electrical
reports are empty.

====================  ====  ======
Spare type            Used  Placed
====================  ====  ======
``o21ai_1``           20    111
``nand2_1``           16    105
``inv_1``             14    183
``a21oi_1``           10    96
``nor2_1``            10    96
``xnor2_1``           8     93
``xor2_1``            2     84
``buf_2``             2     84
``buf_4``             9     93
``buf_8``             7     12
``mux2_1``            0     81
``fa_1``              0     81
``diode_2``           0     178
====================  ====  ======

The extrinsic-to-page-write paths, from ``u_inner_siso.u_llr.ext*`` to
``u_interleaver.page_write_x*``, before and after the change, on the
router's extraction (``reports/eco.path_before.rpt`` and
``eco.path_after.rpt``):

==============  ==============  ==============  ==============
Corner          setup before    setup after     hold after
==============  ==============  ==============  ==============
ss_100C_1v60    8.680 ns        1.998 ns        1.549 ns
tt_025C_1v80    9.940 ns        6.281 ns        0.786 ns
ff_n40C_1v95    10.458 ns       8.164 ns        0.478 ns
==============  ==============  ==============  ==============

The change costs 6.7 ns at ss_100C_1v60, where the plan had 3 ns. The worst
path runs through six spare gates (3.1 ns), an output buffer (0.5 ns) and
the page-write side's repair buffers as before, but the extrinsic register
``ext1[2]`` (``sdfxtp_1``) now drives seven scaler inputs and its scan
neighbour with a slew of 1.34 ns and a delay of 1.68 ns. The gathering of
the registers after stitching moved them away from their chain neighbours,
which lengthens that net. The slack that is left, 2.0 ns, is positive at
every corner, and the block's worst slack is unchanged.

The ECO revision's whole sign-off (``signoff run signoff/tdec_eco.toml -D
build=build/eco -D base=build/flow -j 6 --record``, started before the
pending row was written) passed 29 checks, DRC and LVS among them, with
122.06 mW and +0.378 / +0.076 ns, and failed only on the frozen check's li1
item::

  pass base_layers: 0 changes
  fail layer/li1: 127 changes: _044_ (L1M1_PR new at 1041.21 589.05), ...
  pass layer/met5: 0 changes
  pass layer/via4: 0 changes
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=131

The check counts a via on its bottom and its top layer, so each new mcon
contact counts as an li1 change. The contact's li1 shape is the contact
itself, 0.17 um square, inside the cell's li1 pin, so the li1 mask does not
change. The item stands in ``signoff/pending`` with its reason, and the
project's comparison of the two GDS files stands in for it.
