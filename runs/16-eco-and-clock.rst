ECO limits and clock balance
============================

Release 1.1 left three misses (record Release run 1.1): the ECO revision's
whole sign-off failed on the electrical check, and at ss_100C_1v60 the
clock report read a register clock spread of 0.456 ns (target 0.3 ns) and
an SRAM clock pin 0.256 ns before the register mean (target 0.2 ns). This
record gives their causes, the fixes and the runs that judged them. The RTL,
the constraints and the floorplan are those of release 1.1.

ECO limits
----------

The ECO stage places the scaler's cells at the mean of their registers and
loads, repairs slew and capacitance on the placement's estimate, and routes
the changed nets. The estimate read the scaler's longest output net below
its routed load: the stage's own report and sign-off then found
``u_inner_siso.u_scale2._41_/Y`` at 46.7 fF and 1.64 ns at ss_100C_1v60
(limits 40.3 fF and 1.49 ns), and two interleaver pins on that net over
their slew limit of 1.5 ns.

``flow/eco.tcl`` (commit 8fdd215) now repairs a second time on the new
global routes, before detailed routing, and routes anew the wires of every
net that touches a cell added or resized there. On the routed layout of
release 1.1 the ECO stage logged::

  [INFO RSZ-0034] Found 1 slew violations.        (placement estimate)
  [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
  [INFO RSZ-0034] Found 5 slew violations.        (global routes)
  [INFO RSZ-0036] Found 1 capacitance violations.
  [INFO RSZ-0039] Resized 1 instances.
  [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
  second repair on the global routes: 6 cells added, 1 resized

and its change report read 84 cells and 10 fill cells added, 0 moved, 0
router violations. The stage's electrical report is empty. The ECO
revision's whole sign-off on that layout (``signoff run
signoff/tdec_eco.toml -D build=build/eco -D base=build/flow -j 6``, base
layout of release 1.1) ended::

  PASS  electrical   19 of 19 items passed, 454 s
  PASS  frozen       5 of 5 items passed, 787 s
  PASS  power        3 of 3 items passed, 1209 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tdec_eco: 31 passed; not applicable: rebuilt, levels, faults

On the base layout with the clock balance below, the same stage added 118
cells, 37 of them in the second repair: the global routes' estimate read
slew violations on nets that the ECO had not touched and whose routes have
none. Both repairs now act only on the nets that the ECO made or changed,
with every other net held untouched meanwhile (commit 97f3ce0), and the
stage logged::

  repair on 95 nets of the ECO, 77034 others held
  repair on 99 nets of the ECO, 77034 others held
  second repair on the global routes: 6 cells added, 1 resized

with 84 cells and 12 fill cells added, 0 moved, 0 router violations and an
empty electrical report.

The ECO stage's corner report now also has the gating lines of every
corner, and the stage fails on a gate without a timed enable, as the route
stage does.

Clock balance
-------------

Cause. The latest registers are the outer SISO's window rows. Each row's 48
registers lie along the east edge over about 1,000 um in y (row 6: x 2,203
to 2,292 um, y 215 to 1,221 um), so the tree builder puts three buffer
levels behind the row's gate: on the routed layout of release 1.1 the path
to ``u_outer_siso.g_alpha[6].alpha[28]`` took 0.36 ns through the gate
(``sdlclkp_4``), then 0.46, 0.64 and 0.43 ns through a ``clkbuf_16``, a
``clkbuf_4`` driving 83 fF at a slew of 0.39 ns, and a ``clkbuf_4`` leaf.
The balance step looked only at the highest node whose whole branch was
late, which here was the gate, already at its largest size; it then tried
to feed the gate from one level higher, which gains nothing because the
new buffer costs a stage. The SRAM clock pins were never balanced at all,
and the routed arrivals differ from the tree stage's trial global route
by up to 0.1 ns, differently for each branch.

Fixes (commit fe5bb73, with the hook of d96a4ef):

* a late branch whose top has the largest cell of its family is sped up
  inside: all nodes of the first level below it that can still be sized
  are sized up, one step a round;
* after the register rounds, an SRAM clock pin earlier than the window
  gets a ``clkbuf_1`` of its own at the pin, kept only if the pin comes
  closer to the register mean;
* the same balance runs again in the route stage on the routed layout,
  each round's changes placed, routed in detail and extracted by the
  router, with a window of 0.10 ns and at most 10 rounds.

Runs, each ``make`` of the whole layout from the synthesized netlist of
release 1.1 in its own build folder with the working tree of its time,
then ``make clock-report`` on the hand-off SPEF of each corner. The tree
stage's spread is on its trial global route, the route stage's on the
router's extraction, both at ss_100C_1v60; the clock report's figures are
spread / farthest SRAM pin from the mean, in ns.

===============================  =======  ========  ===============  ===============  ===============
Flow                             Tree     Route     ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
                                 stage    stage
===============================  =======  ========  ===============  ===============  ===============
release 1.1                      0.402    \-        0.456 / 0.256    0.238 / 0.140    0.152 / 0.089
sizing inside, SRAM pins         0.371    \-        0.378 / 0.143    0.208 / 0.089    0.145 / 0.050
as above, tree window 0.10 ns,   0.303    \-        0.431 / 0.122    0.241 / 0.075    0.153 / 0.046
24 rounds
sizing inside, SRAM pins, route  0.371    0.288     0.315 / 0.146    0.178 / 0.090    0.126 / 0.051
balance, window 0.12 ns, 6
rounds
as above, route window 0.10 ns,  0.371    0.286     0.289 / 0.140    0.170 / 0.087    0.129 / 0.049
10 rounds (commit fe5bb73)
===============================  =======  ========  ===============  ===============  ===============

The narrower window in the tree stage was left out: it met the target on
the trial global route, but the routed spread came out 0.13 ns wider, and
it added 1,329 more single-register delay buffers. The balance on the
routes closes that gap, since it measures what the routes give. The
router's extraction reads the spread about 0.03 ns narrower than the
kit's extractor of the hand-off SPEF and sign-off, hence the narrower
window there. With the last flow the route stage's balance ended at::

  round 1: mean 4.2947, from 4.1265 to 4.5198, spread 0.3933
    kept: 64 sized up, 0 lifted, 20 delayed, 302 pins delayed; 115 taken back
  ...
  SRAM round 1: u_ext0.u_macro/clk1 from 4.1642 to 4.3159, mean 4.2989, kept
  SRAM round 1: u_ext1.u_macro/clk0 from 4.1902 to 4.3412, mean 4.2989, kept
  SRAM round 1: u_ext3.u_macro/clk0 from 4.1372 to 4.3368, mean 4.2989, kept
  end: mean 4.2989, from 4.1711 to 4.4573, spread 0.2862
  router violations after the last edits: 0

Its cost: single-register delay buffers rose from 891 to 1,598, branch
delay buffers from 71 to 157, and 16 SRAM pin buffers were added. Sign-off's
power check on the layout of commit fe5bb73 (``signoff run
signoff/tdec.toml --only power``; routed DEF sha256 ``21daf0b0...``, the
same as the last row's) read 119.5 mW against 118.6 mW for release 1.1:
the clock tree rose from 14.26 to 15.21 mW and the rest moved by less than
0.05 mW (``flow/power_breakdown.py`` on both instance tables). The route
stage's worst setup slack went from +0.130 to +0.153 ns and its worst hold
slack (ff_n40C_1v95) from +0.091 to +0.068 ns; the gating checks stayed at
+4.20 ns setup and +0.28 ns hold or more.

The margin is thin: 0.011 ns under the spread target at ss_100C_1v60, on a
balance that only the routed extraction steers. The release layout's own
figures are in the record Release run 1.1.1.
