Runs
====

Every layout figure below comes from ``make`` at commit 15f82a9, on the RTL
frozen at f76b0fa. The flow rebuilds byte-identical results from the same
commit (routed DEF sha256 ``9ff0db34...``), so the stage reports of any
build folder made from it hold these figures. Setup slack is at
ss_100C_1v60 and hold slack the worst of the three corners, both in mode
``func``.

Table of runs
-------------

==============  =================  ========  ==========  ========  =========  =====  ==========  ========
Run             Parasitics         WNS (ns)  TNS (ns)    Hold      Overflow   DRC    Area (mm2)  Record
                                                         (ns)      (tracks)
==============  =================  ========  ==========  ========  =========  =====  ==========  ========
synthesis       ideal, by fanout   -4.287    -2,251.9    \-        \-         \-     2.115       01
placement       placement          0.236     0.000       0.045     40         \-     2.267       03
clock tree      placement          0.263     0.000       0.078     \-         \-     2.296       04
global route    global routes      0.222     0.000       0.096     45         \-     2.309       04
route           extracted          0.152     0.000       0.100     \-         0      2.309       04
sign-off        sign-off's own     0.2765    0.000       0.0879    \-         0      2.281       05
==============  =================  ========  ==========  ========  =========  =====  ==========  ========

The flow's area is its design area with the macros and tap cells. Sign-off's
is its cell area (0.858 mm2, without taps, fill or decap) and the macros
(1.423 mm2). The die is 2,305.06 x 1,441.60 um (3.323 mm2) in every run
from the floorplan on. Overflow is the global router's count of tracks over
capacity with the flow's layer adjustments, and DRC the router's violations
after detailed routing. The sign-off row is the whole run with ``--record``,
which passed every check, LVS included, with no DRC marker.

The stand-in trials of the flow, made before the RTL was complete, kept no
reports, so they are not listed.

Records
-------

====================  ==================================================
Record                Content
====================  ==================================================
01-first-synthesis    cells by unit, the feedback length (R6)
02-mutants            coverage and mutants on the first full RTL
03-placement          timing, congestion, region densities (R7), inner
                      recursion (R1), page write path (R8)
04-route              clock tree and clock report, routing, antennas,
                      timing by corner, GDS and hand-off views
05-signoff            the whole sign-off run, SIGNOFF PASS with LVS and
                      no DRC marker
====================  ==================================================

``layout.png`` and ``placement.png`` are made by ``make run-pictures`` from
the pictures of the route and placement stages.

Open misses
-----------

* The register clock spread at ss_100C_1v60 is 0.319 ns in the clock
  report, over the target of 0.3 ns (Clock tree, routing and GDS). The
  layout is frozen for this revision, so ``make signoff`` fails on it.
