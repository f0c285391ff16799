Clock tree, routing and GDS
===========================

Run: ``make`` at commit 15f82a9, which builds the clock tree, routes, fills
and merges the GDS. The routed DEF has sha256 ``9ff0db34...`` in every build
folder made from this commit. The hand-off views and the clock report were
made with ``make views`` and ``make clock-report`` on the same layout,
rebuilt with a byte-identical routed DEF. Sign-off figures are from the
whole sign-off run (Whole sign-off of the frozen RTL).

.. image:: layout.png
   :width: 900

Clock tree
----------

One tree is built from the root buffer at the centre of the band, fed by a
trunk buffer from ``clk``. With parasitics estimated from the placement, the
tree stage's report gave the register arrivals at the slow corner below, and
the tree builder foretold that routing might add about 0.16 ns of skew::

  registers 16455, mean arrival 3.928 ns, from 3.828 to 4.050 (spread 0.222)
  SRAM clock pin                     arrival  off mean
  u_ext1.u_macro/clk1                  3.853    -0.076
  u_sym0.u_macro/clk1                  3.855    -0.073

The clock report reads the arrival at every register clock pin and at the 14
SRAM clock pins, at each corner in a session of its own, with the hand-off
SPEF of that corner. Arrivals are taken without derates (the mean of the
early and late arrival)::

  corner         registers    mean     min     max  spread      late spread SRAM off      SRAM pin
  ss_100C_1v60       16455   3.961   3.790   4.109   0.319 FAIL       0.335   -0.139 PASS u_sym0.u_macro/clk1
  tt_025C_1v80       16455   2.190   2.086   2.266   0.180 PASS       0.189   -0.073 PASS u_sym0.u_macro/clk1
  ff_n40C_1v95       16455   1.466   1.397   1.514   0.118 PASS       0.124   -0.050 PASS u_sym0.u_macro/clk1
  targets: register spread at most 0.3 ns, each of 14 SRAM clock pins within 0.2 ns of the register mean
  FAIL ss_100C_1v60: register spread 0.319 ns, target 0.3 ns
  CLOCK REPORT FAIL

=====================================  ==================  ==============
Figure at ss_100C_1v60                 After the tree      Routed
                                       (estimated)         (extracted)
=====================================  ==================  ==============
register clock arrival, mean (ns)      3.928               3.961
register spread (ns)                   0.222               0.319
largest SRAM pin offset (ns)           -0.076              -0.139
=====================================  ==================  ==============

Routing added about 0.1 ns to the spread, close to what the tree builder
foretold, and the register skew target of 0.3 ns is missed at the slow
corner by 0.019 ns. It is met at the typical and fast corners, and the SRAM
clock pins are within 0.2 ns of the register mean at every corner. The
layout is frozen for this revision, so the miss stands and ``make signoff``
fails on the clock report until a later layout meets it. Setup and hold are
met at every corner with this tree, and sign-off's own clock checks (tree,
slew and port skew) passed.

Sign-off gives ``clock_skew_ns`` = 0.333 ns for the same layout. Its help
states that the figure counts only the block's own registers, as the
register spread here does. It comes from sign-off's own sessions and
extraction (OpenROAD), while the clock report uses the router's extraction of
the hand-off SPEF and leaves the derates out. The spread of the late
arrivals, with the 5% late derate, is 0.335 ns in the same session, within
2 ps of sign-off's figure. Neither figure is the setup or hold skew between
launching and capturing pins, which the tree report gives as 1.961 ns
between a register and the clock pin of a clock gate, and which the timing
of each path already contains.

One further layout was tried with the tree builder's skew bound lowered from
0.25 to 0.15 ns (``clock_max_skew`` in the flow settings, built in a
separate folder). The routed spread at ss_100C_1v60 grew to 0.351 ns (tt
0.177, ff 0.111), with the latest sinks again the outer SISO's storage rows
behind their own clock gates (``g_store[*].row0``) and the earliest in the
byte packer. The bound is not what limits the spread: the gated storage rows
sit one gate deeper than the free-running flops, and the builder balances
gated against free branches only coarsely. The setting went back to 0.25 ns,
and the miss is listed in ``signoff/pending`` under ``clock_skew``. A fix
needs the gated branches balanced by hand (useful skew on the free branches,
or the row gates' sinks clustered apart), in a later layout.

The report was seen to fail on bad inputs: with a target of 0.01 ns
(``make clock-report CLOCK_REGISTER_SKEW=0.01 CLOCK_SRAM_OFFSET=0.01``) every
corner failed both targets, and run on copies of the reports, the summary
failed on a missing corner report (``no report``), on a line it could not
read (``unread line: worst_slack 0.1``) and on a report with 13 SRAM pins.

Routing
-------

Detailed routing on met1 to met4 reached no violations in its sixth
iteration, from 2,755 after the first (730, 249, 75 and 17 in between).
After the repairs on the routes the wire length is 3,384,190 um (met1
1,023,721, met2 1,137,675, met3 759,674, met4 463,120) with 678,526 vias, as
sign-off counts them. Antenna repair after detailed routing found 533 nets
over a rule and mended them with 536 jumpers and 54 diodes. Later rounds
mended 1, 13 and, after the repairs on the routes, 2 more nets, and
``check_antennas`` then found 0 net and 0 pin violations. Sign-off's
routing check found 0 of 77,534 signal nets open and 0 violations, and its
antenna check 0 nets over a rule.

Timing by corner
----------------

Slack in ns, in mode ``func``. The flow column is the route stage's own
report, the views column the session that wrote each corner's Liberty view
from the hand-off SPEF, and the last column the whole sign-off run.

==============  =======  =======  ========  =======  =======  ========
Corner          Setup                       Hold
--------------  --------------------------  --------------------------
\               flow     views    sign-off  flow     views    sign-off
==============  =======  =======  ========  =======  =======  ========
ss_100C_1v60    0.152    0.080    0.2765    0.337    0.348    0.3345
tt_025C_1v80    4.076    4.091    4.1095    0.165    0.162    0.1575
ff_n40C_1v95    4.377    4.425    4.4394    0.100    0.092    0.0879
==============  =======  =======  ========  =======  =======  ========

The router's extraction is about 0.2 ns more pessimistic than sign-off's on
the slow corner's worst paths (``u_inner_siso.alpha[74]`` and
``u_outer_siso.sum[54]``). Hold agrees within 15 ps at every corner.

GDS and hand-off views
----------------------

The GDS merge reads the routed DEF with the kit's cell and SRAM GDS and
copies the DEF's pin shapes onto the drawing datatype::

  build/flow/final/tdec.gds: top tdec, 406 cells

Sign-off's DRC (236 KLayout rules) found no marker and its LVS passed, with
the SRAMs checked as black boxes. ``make views`` writes the hand-off set into
``handoff/`` of the build folder: the GDS, a LEF abstract, the routed
netlist, both SDCs, and a SPEF and a Liberty view for each corner, with a
SHA256SUMS list.

Failed
------

* The register skew target of 0.3 ns is missed at ss_100C_1v60 (0.319 ns),
  as above, so ``make clock-report`` and ``make signoff`` fail.

Unchecked
---------

* The Liberty views and the LEF abstract were written, but no top level has
  read them, and no timing was run on them.
* The SRAMs are black boxes in DRC and LVS, and their timing views are
  typical only.
