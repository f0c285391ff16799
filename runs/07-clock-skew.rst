Register clock spread at the slow corner
========================================

The clock report missed its register spread target of 0.3 ns at
ss_100C_1v60 on the layout of the frozen RTL (0.319 ns, Clock tree, routing
and GDS). The RTL has changed since, and on the present netlist the flow as
committed misses it by far more. A clock balance step after the tree brings
the routed spread to 0.245 ns, and ``make clock-report`` passes at every
corner.

Runs
----

Both layouts were made from the same synthesized netlist (sha256
``f06b680d...``) with ``make views`` and ``make clock-report``, each in a
build folder of its own, with the router on 7 and 8 threads.

* Before: the flow as committed at commit 9964917.
* After: the working tree on top of commit aa76083, which holds the flow
  change below. Two build folders made from it gave byte-identical routed
  DEFs (sha256 ``26a0a77f...``).

Cause
-----

The arrival report of the committed flow was read pin by pin, against the
same pins timed on the extracted routes. With the placement estimate the
tree stage gives a spread of 0.206 ns, but routing then moves whole branches
by up to 0.26 ns against the rest of the tree. The latest routed registers
(``u_outer_siso.u_llr.tree[26]`` and its neighbours) sit below a chain of
upper-level nets that runs north through the 130 um strip east of
``u_ext1``. The estimate was 0.10 and 0.08 ns short on two of these nets,
and the error grew to 0.26 ns at the registers. The earliest routed
registers (``u_inner_siso.u_llr.level2[205]``) came out 0.07 ns earlier
than estimated. The tree builder had balanced against the estimate, so it
could not allow for either. The global routes foretell most of it: timed on
the global routes of the same tree, the spread is 0.405 ns against the
routed 0.422 ns, and the two registers above arrive 0.38 ns apart against
0.42 ns routed.

The gated storage rows of the outer SISO add to this, as recorded before.
On the tree of the frozen RTL their flops were spread over up to 250 um, so
leaf clusters of at most 60 um gave each gate two or three buffer levels
with leaves of one to three flops, and the latest gated branches arrived
0.12 ns after the register mean.

Fix
---

The flow change has two parts, both in the clock tree settings and the tree
stage.

* The largest leaf cluster span goes from 60 to 100 um, so that a gate with
  scattered flops gets fewer buffer levels. At the tree stage this alone
  took the spread from 0.206 to 0.173 ns (placement estimate, trial tree
  on the same placement). Its share of the routed result was not measured
  apart.
* A new step, ``flow/clock_balance.tcl``, runs right after the tree and
  before timing repair. It walks the clock network down from ``clk``, so it
  needs no instance names, and times it on a trial global route. Each round
  takes every branch whose registers all arrive more than 0.03 ns after the
  register mean and sizes up its top cell (clock buffers from ``clkbuf_1``
  to ``clkbuf_16``, clock gates from ``sdlclkp_1`` to ``sdlclkp_4``), or
  feeds it from one level higher through a buffer of its own. Every branch
  whose registers all arrive more than 0.05 ns before the mean gets one
  ``clkbuf_16`` behind its driver. One branch per parent is changed a
  round, the changed nets are routed again, and a change is taken back if
  its branch did not come closer to the window or went past the round's
  spread. A round stands only if less time lies outside the window and the
  spread grew by no more than 3 ps.

The trial global route only serves the timing. The global route stage
routes the design again from the tree stage's database. Timing repair in
the tree stage now runs on the trial route's parasitics, where it ran on the
placement estimate before, and the tree stage's setup slack at ss_100C_1v60
came out at 0.133 ns against 0.243 ns.

The step's report (``reports/cts.balance.rpt`` of the build folder), timed
on the global routes::

  round 1: mean 4.0366, from 3.8473 to 4.2053, spread 0.3580
    kept: 42 sized up, 0 lifted, 3 delayed; 35 taken back
  round 2: mean 4.0366, from 3.9263 to 4.1944, spread 0.2682
    kept: 33 sized up, 0 lifted, 0 delayed; 36 taken back
  round 3: mean 4.0362, from 3.9263 to 4.1944, spread 0.2682
    kept: 27 sized up, 0 lifted, 0 delayed; 38 taken back
  round 4: mean 4.0362, from 3.9263 to 4.1944, spread 0.2682
    kept: 22 sized up, 1 lifted, 0 delayed; 40 taken back
    spread 0.2725, outside the window 290.002 against 291.438, round taken back

Sizing did nearly all of the work. Only one lift and three delay buffers
were kept, and the latest branch (``u_outer_siso.g_alpha[7]``, behind its
own gate) stayed where it was from the second round on.

Results
-------

The clock report after the change::

  corner         registers    mean     min     max  spread      late spread SRAM off      SRAM pin
  ss_100C_1v60       16465   3.930   3.823   4.069   0.245 PASS       0.258   -0.124 PASS u_sym2.u_macro/clk1
  tt_025C_1v80       16465   2.173   2.112   2.248   0.136 PASS       0.143   -0.067 PASS u_sym0.u_macro/clk1
  ff_n40C_1v95       16465   1.452   1.403   1.501   0.098 PASS       0.103   -0.047 PASS u_sym0.u_macro/clk1
  CLOCK REPORT PASS

Register spread and the SRAM clock pin farthest from the register mean, in
ns, without derates:

==============  ==============  ==============  ==============  ==============
Corner          Spread                          SRAM pin offset
--------------  ------------------------------  ------------------------------
\               before          after           before          after
==============  ==============  ==============  ==============  ==============
ss_100C_1v60    0.422 FAIL      0.245           -0.144          -0.124
tt_025C_1v80    0.207           0.136           -0.074          -0.067
ff_n40C_1v95    0.126           0.098           -0.052          -0.047
==============  ==============  ==============  ==============  ==============

After the change the latest register at ss_100C_1v60 is
``u_inner_siso.alpha_entry[15][42]`` (4.069 ns) and the earliest
``u_equalizer.u_feedback.ring[0][5][15]`` (3.823 ns).

Slack at the route stage, from the flow's own report on its extraction, in
ns:

==============  ==============  ==============  ==============  ==============
Corner          Setup                           Hold
--------------  ------------------------------  ------------------------------
\               before          after           before          after
==============  ==============  ==============  ==============  ==============
ss_100C_1v60    0.101           0.034           0.476           0.488
tt_025C_1v80    4.385           3.902           0.204           0.219
ff_n40C_1v95    4.591           4.271           0.107           0.104
==============  ==============  ==============  ==============  ==============

Sign-off was run on the new layout for its slack, clock and electrical
checks alone (``signoff run signoff/tdec.toml -D build=... --only
slack,clocks,electrical``), and all three passed::

  PASS  electrical   19 of 19 items passed, 298 s
  PASS  slack        42 of 42 items passed, 301 s
  PASS  clocks       10 of 10 items passed, 521 s
  figures: period_ns=11.61 setup_slack_ns=0.16982 hold_slack_ns=0.10445

Its other figures for this layout are ``clock_skew_ns`` = 0.265 ns,
``clock_slew_ps`` = 125.6 and ``port_skew_ns`` = 0.116. The layout before
the change was not run through sign-off, so the table above has no sign-off
column.

Detailed routing ended with no violations in both layouts. The tree stage
made 1,799 clock buffers against 2,713 before, with path depths of 11 to 13
cells against 10 to 12.

Failed and unchecked
--------------------

* The setup slack at ss_100C_1v60 on the flow's extraction fell from 0.101
  to 0.034 ns. It is still met, but with little room (sign-off gives
  0.170 ns).
* The spread at ss_100C_1v60 is 0.245 ns, 5 ps under the aim of 0.25 ns.
  The margin to the target of 0.3 ns rests on how well the trial global
  route foretells the final routes. On this layout it foretold 0.269 ns.
* Only the slack, clock and electrical checks of sign-off were run. DRC,
  LVS, the logic checks and the rest were not run on the new layout.
* The tree stage takes longer. The step itself routes the whole design once
  and the changed nets once or twice a round.
* Two earlier tries are not in the table. One judged every change on its
  own with the placement estimate, and took several seconds a change on
  the full design, so its layout was stopped during the tree stage. On the
  tree of the frozen RTL that version moved the estimated spread only from
  0.222 to 0.215 ns. Trial trees with copies of the clock gates
  (0.210 ns), with ``clkbuf_16`` for every inner tree buffer (0.253 ns)
  and with leaf clusters of 140 um (0.163 ns) were built on the present
  placement and timed with the placement estimate, but not routed.
