Runs
====

Four layouts decided things so far. The first was built by ``make`` at
commit 15f82a9 from the RTL frozen at f76b0fa (routed DEF sha256
``9ff0db34...``). The second was built by ``make`` at commit 0249507, after
the changes of review cases R9 to R12 and the clock balance step (routed
DEF sha256 ``26a0a77f...``). The third, the release layout, is built by
``make`` at commit 7fc01d9 (release 1.0), after the routed stages moved to
the kit's extraction rules (routed DEF sha256 ``b3ebaa25...``, ECO
``02a55146...``). The fourth, the layout of release 1.1, is built by
``make`` at commit 1ac4c31, with the clock gating and the pins of release
1.0 (routed DEF sha256 ``3d4f38b8...``, ECO ``3d3c6438...``). The fifth,
the layout of release 1.1.1, is built by ``make`` at commit 3b43880, with
the clock balance on the routes and the ECO stage's repair of its own nets
(routed DEF sha256 ``21daf0b0...``, ECO ``1399836c...``). The sixth, the
layout of release 1.2, is built by ``make`` at commit 51876a9, with the
spare cells and the metal-only ECO revision (routed DEF sha256
``90eb4066...``, ECO ``c9d6c62f...``). The seventh, the layout of release
1.3, is built by ``make`` at commit f2f2f77, with a contact on every spare
output and the ECO revision on the base's contacts (routed DEF sha256
``59a0a5ea...``, ECO ``dfaa8296...``). The eighth, the layout of release
1.3.1, is built by ``make`` at commit 4a665f3, with the route stage's clock
balance on the kit's extraction (routed DEF sha256 ``eb04eefd...``, ECO
``154ae5fb...``). The flow
rebuilds byte-identical results from the same commit, so the stage reports of any build folder made from it hold these
figures. Setup slack is at ss_100C_1v60 and hold slack the worst of the
three corners, both in mode ``func``.

Table of runs
-------------

Release 1.3.1 layout, commit 4a665f3:

==============  =================  ========  ==========  ========  =========  =====  ==========  ========
Run             Parasitics         WNS (ns)  TNS (ns)    Hold      Overflow   DRC    Area (mm2)  Record
                                                         (ns)      (tracks)
==============  =================  ========  ==========  ========  =========  =====  ==========  ========
route           router's, kit max  0.182     0.000       0.065     \-         0      2.333       22
views           OpenRCX            0.313     0.000       0.039     \-         \-     \-          23
sign-off        sign-off's own     0.3124    0.000       0.0392    \-         0      2.305       23
ECO sign-off    sign-off's own     0.3124    0.000       0.0392    \-         0      2.305       23
==============  =================  ========  ==========  ========  =========  =====  ==========  ========

The stages up to the global route equal those of release 1.3. The route
stage balances the clock tree once more on OpenRCX's slow corner and takes
out 128 delay buffers of the earlier balances.

Release 1.3 layout, commit f2f2f77:

==============  =================  ========  ==========  ========  =========  =====  ==========  ========
Run             Parasitics         WNS (ns)  TNS (ns)    Hold      Overflow   DRC    Area (mm2)  Record
                                                         (ns)      (tracks)
==============  =================  ========  ==========  ========  =========  =====  ==========  ========
synthesis       ideal, by fanout   -2.961    -2,157.6    \-        \-         \-     2.100       20
placement       placement          0.409     0.000       0.045     90         \-     2.275       20
clock tree      trial global       0.402     0.000       0.082     \-         \-     2.332       20
                route
global route    global routes      0.320     0.000       0.083     348        \-     2.327       20
route           router's, kit max  0.182     0.000       0.065     \-         0      2.334       20
views           OpenRCX            0.313     0.000       0.039     \-         \-     \-          20
sign-off        sign-off's own     0.3123    0.000       0.0392    \-         0      2.305       21
ECO stage       router's, kit max  0.182     0.000       0.065     \-         0      \-          20
ECO sign-off    sign-off's own     0.3123    0.000       0.0392    \-         0      2.305       21
==============  =================  ========  ==========  ========  =========  =====  ==========  ========

The synthesis and the stages up to the place stage's global placement
equal those of release 1.2. The place stage then moves the gathered
registers within their scan chains, the global route stage draws the
pads, and the route stage's clock balance has an early window of 0.06 ns.

Release 1.2 layout, commit 51876a9:

==============  =================  ========  ==========  ========  =========  =====  ==========  ========
Run             Parasitics         WNS (ns)  TNS (ns)    Hold      Overflow   DRC    Area (mm2)  Record
                                                         (ns)      (tracks)
==============  =================  ========  ==========  ========  =========  =====  ==========  ========
synthesis       ideal, by fanout   -2.961    -2,157.6    \-        \-         \-     2.100       19
placement       placement          0.409     0.000       0.045     92         \-     2.275       19
clock tree      trial global       0.426     0.000       0.066     \-         \-     2.331       19
                route
global route    global routes      0.386     0.000       0.071     344        \-     2.327       19
route           router's, kit max  0.209     0.000       0.063     \-         0      2.331       19
views           OpenRCX            0.378     0.000       0.065     \-         \-     \-          19
sign-off        sign-off's own     0.3783    0.000       0.0759    \-         0      2.303       19
ECO stage       router's, kit max  0.209     0.000       0.063     \-         0      \-          19
ECO sign-off    sign-off's own     0.3783    0.000       0.0759    \-         0      2.303       19
==============  =================  ========  ==========  ========  =========  =====  ==========  ========

The synthesis equals that of release 1.1.1. The spare cells are placed
from the scan stitching stage on, and the ECO stage changes no cell, so its
timing equals the route stage's within 2 ps.

Release 1.1.1 layout, commit 3b43880:

==============  =================  ========  ==========  ========  =========  =====  ==========  ========
Run             Parasitics         WNS (ns)  TNS (ns)    Hold      Overflow   DRC    Area (mm2)  Record
                                                         (ns)      (tracks)
==============  =================  ========  ==========  ========  =========  =====  ==========  ========
synthesis       ideal, by fanout   -2.961    -2,157.6    \-        \-         \-     2.100       17
placement       placement          0.353     0.000       0.044     86         \-     2.263       17
clock tree      trial global       0.357     0.000       0.071     \-         \-     2.308       17
                route
global route    global routes      0.167     0.000       0.068     266        \-     2.308       17
route           router's, kit max  0.153     0.000       0.068     \-         0      2.312       17
views           OpenRCX            0.230     0.000       0.061     \-         \-     \-          17
sign-off        sign-off's own     0.2291    0.000       0.0611    \-         0      2.284       17
ECO stage       router's, kit max  0.153     0.000       0.068     \-         0      \-          17
ECO sign-off    sign-off's own     0.2320    0.000       0.0609    \-         0      2.284       17
==============  =================  ========  ==========  ========  =========  =====  ==========  ========

The stages up to global route equal those of release 1.1 but for the clock
tree stage's sizing inside late branches and buffers at early SRAM pins;
the route stage runs the balance again on its extracted routes.

Release 1.1 layout, commit 1ac4c31:

==============  =================  ========  ==========  ========  =========  =====  ==========  ========
Run             Parasitics         WNS (ns)  TNS (ns)    Hold      Overflow   DRC    Area (mm2)  Record
                                                         (ns)      (tracks)
==============  =================  ========  ==========  ========  =========  =====  ==========  ========
synthesis       ideal, by fanout   -2.961    -2,157.6    \-        \-         \-     2.100       15
placement       placement          0.353     0.000       0.044     86         \-     2.263       15
clock tree      trial global       0.357     0.000       0.064     \-         \-     2.308       15
                route
global route    global routes      0.142     0.000       0.076     271        \-     2.309       15
route           router's, kit max  0.130     0.000       0.091     \-         0      2.309       15
views           OpenRCX            0.173     0.000       0.088     \-         \-     \-          15
sign-off        sign-off's own     0.1724    0.000       0.0880    \-         0      2.281       15
ECO stage       router's, kit max  0.132     0.000       0.091     \-         0      \-          15
ECO sign-off    sign-off's own     0.1737    0.000       0.0886    \-         0      2.281       15
==============  =================  ========  ==========  ========  =========  =====  ==========  ========

Release 1.0 layout, commit 7fc01d9:

==============  =================  ========  ==========  ========  =========  =====  ==========  ========
Run             Parasitics         WNS (ns)  TNS (ns)    Hold      Overflow   DRC    Area (mm2)  Record
                                                         (ns)      (tracks)
==============  =================  ========  ==========  ========  =========  =====  ==========  ========
synthesis       ideal, by fanout   -3.429    -1,810.2    \-        \-         \-     2.118       06
placement       placement          0.312     0.000       0.122     134        \-     2.274       07
clock tree      trial global       0.133     0.000       0.078     \-         \-     2.297       07
                route
global route    global routes      0.166     0.000       0.102     160        \-     2.298       07
route           router's, kit max  0.019     0.000       0.117     \-         0      2.299       10
views           OpenRCX            0.186     0.000       0.052     \-         \-     \-          10
sign-off        sign-off's own     0.1866    0.000       0.1152    \-         0      2.270       12
ECO stage       router's, kit max  0.019     0.000       0.117     \-         0      \-          12
ECO sign-off    sign-off's own     0.1866    0.000       0.1158    \-         0      2.271       12
==============  =================  ========  ==========  ========  =========  =====  ==========  ========

The stages up to global route are those of the layout of commit 0249507,
from the same netlist and scripts. The views row is the hand-off views'
own timing session, whose hold figure is taken without the ports' driving
cell (10-timing-correlation).

Layout of commit 0249507:

==============  =================  ========  ==========  ========  =========  =====  ==========  ========
Run             Parasitics         WNS (ns)  TNS (ns)    Hold      Overflow   DRC    Area (mm2)  Record
                                                         (ns)      (tracks)
==============  =================  ========  ==========  ========  =========  =====  ==========  ========
synthesis       ideal, by fanout   -3.429    -1,810.2    \-        \-         \-     2.118       06
placement       placement          0.312     0.000       0.122     134        \-     2.274       07
clock tree      trial global       0.133     0.000       0.078     \-         \-     2.297       07
                route
global route    global routes      0.166     0.000       0.102     160        \-     2.298       07
route           extracted          0.034     0.000       0.104     \-         0      2.298       07
sign-off        sign-off's own     0.1698    0.000       0.1044    \-         0      2.270       08
==============  =================  ========  ==========  ========  =========  =====  ==========  ========

Layout of the frozen RTL, commit 15f82a9:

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
is its cell area (without taps, fill or decap) and the macros (1.423 mm2).
The die is 2,305.06 x 1,441.60 um (3.323 mm2) on the first layout and
2,307.36 x 1,444.32 um (3.333 mm2) on the other two, in every run from
the floorplan on. Overflow is the global router's count of tracks over
capacity with the flow's layer adjustments (``reports/*.overflow.rpt``), and
DRC the router's violations after detailed routing. The sign-off rows are
whole runs, with ``--record`` on the first two layouts. On the last two
layouts the clock tree's slack is from its trial global route, on which the balance step times the tree.

The stand-in trials of the flow, made before the RTL was complete, kept no
reports, so they are not listed.

Records
-------

======================  ==================================================
Record                  Content
======================  ==================================================
01-first-synthesis      cells by unit, the feedback length (R6)
02-mutants              coverage and mutants on the first full RTL
03-placement            timing, congestion, region densities (R7), inner
                        recursion (R1), page write path (R8)
04-route                clock tree and clock report, routing, antennas,
                        timing by corner, GDS and hand-off views
05-signoff              the whole sign-off run, SIGNOFF PASS with LVS and
                        no DRC marker
06-review-cases         runs for review cases R9 to R12 on the design before
                        and after its change, the symbol order check,
                        mutants
07-clock-skew           the register clock spread at the slow corner, the
                        clock balance step
08-signoff              the whole sign-off run of the present layout
09-eco                  the ECO revision: stage, equivalence, whole
                        sign-off run
10-timing-correlation   the route stage, the views and sign-off side by
                        side, the extraction fix (F1)
11-equivalence-faults   recursion equivalence of both revisions, the
                        recursion and ECO checks on faulty copies
12-release              release 1.0: ``make signoff`` from a fresh clone,
                        both whole sign-off runs and the project's checks
13-power-breakdown      power of release 1.0 by kind, unit and register
                        group, with each group's share of the clock tree
14-power-recovery       the clock gating steps, each on a routed layout
                        with sign-off's power check; the clock tree fixes
15-release-1.1          release 1.1: ``make signoff`` from a fresh clone,
                        the sign-off record renewed, both whole sign-off
                        runs and the project's checks
16-eco-and-clock        the ECO stage's repair of its own nets, the clock
                        balance inside late branches, at SRAM pins and on
                        the routes, with the clock report of each variant
17-release-1.1.1        release 1.1.1: ``make signoff`` from a fresh
                        clone, both whole sign-off runs and the project's
                        checks, the fault runs
18-spare-cells          spare cells in the base, the clock balance's late
                        window, the metal-only ECO revision and its
                        frozen check
19-release-1.2          release 1.2: ``make signoff`` from a fresh clone,
                        both whole sign-off runs and the project's checks,
                        the fault runs and the mask list's failing case
20-contacts             contacts on spare outputs, the scan order at the
                        ECO site, the ECO stage on held contacts and its
                        faults on the way, the clock balance trials
21-release-1.3          release 1.3: ``make signoff`` from a fresh clone,
                        both whole sign-off runs and the project's checks
22-clock-extracted      the cause of release 1.3's clock spread and the
                        route stage's balance on the kit's extraction, with
                        the variants tried
23-release-1.3.1        release 1.3.1: ``make signoff`` from a fresh
                        clone, both whole sign-off runs and the project's
                        checks, the fault runs
24-reset-density        the four-state reset check through the first
                        block's packets and the floorplan check on each
                        region's density, on the release 1.3.1 layouts,
                        with their failing cases
======================  ==================================================

``layout.png`` and ``placement.png`` are made by ``make run-pictures`` from
the pictures of the route and placement stages.

Open misses
-----------

On the release 1.3.1 layouts, none: both whole sign-offs give SIGNOFF
PASS with no pending row, and the project's checks pass, the clock report
included (0.272 ns of register spread at ss_100C_1v60). The release 1.3
layouts missed that spread (0.306 ns). The open weaknesses are listed in
the release notes (``doc/release.rst``).
