=============
Release notes
=============

Release 1.3.1
=============

Release 1.3.1 of ``tdec`` is commit 4a665f3 (tag ``release-1.3.1``). It is
release 1.3 with the route stage's clock balance judged on the parasitics
that the clock report and sign-off read, which brings the register clock
spread at ss_100C_1v60 from 0.306 ns to 0.272 ns, within its target of
0.3 ns. The function, the latency of 15,193 cycles, the constraints, the
outline, the macros, the pins, the spare cells' types, counts and places,
the contacts on spare outputs, the ECO revision's change and the locked
limits are those of release 1.3. Release 1.3 (f2f2f77) stays at its own
commit and was not built again for this release; its base layout differs
from 1.3.1's in the clock tree, so base wafers of 1.3 take the ECO of 1.3
and base wafers of 1.3.1 the ECO of 1.3.1.

Both revisions are signed off: the whole sign-off of each on the release
layouts gives SIGNOFF PASS with the locked limits, the power goal
included, and no pending row. The ECO revision's frozen check passes with
li1 and mcon frozen beside base_layers, clock_tree, pins, pin_order,
outline, ports, met5 and via4, with 0 cells added and 0 moved, and its
respin is met1 to met4 and via to via3, seven masks. All 16 steps of
``make signoff`` pass, the clock reports of both revisions included.

What changed from 1.3
---------------------

* Clock balance on the kit's extraction. After the balance on the
  router's own extraction, the route stage balances the routed tree once
  more on the slow corner's parasitics from OpenRCX, which the clock
  report and sign-off read: the router places and routes each round's
  edits, OpenRCX extracts a DEF of the session, and the round is judged on
  those arrivals (specification, Clock tree). Late branches first lose
  delay buffers that the earlier balances had put in on the estimates of
  their time: 128 such buffers came out in four rounds, and a fifth sized
  up three buffers and delayed one branch (record Clock balance on the
  kit's extraction).
* As a result the base has 128 fewer clock buffers; cells, contacts (254
  fewer, 288,695) and wiring change only around them. The ECO revision is
  made from the new base as in 1.3.

Layouts
-------

==========  ==========================  ==========================  ===========
Revision    Routed DEF sha256           Routed netlist sha256       Sign-off
==========  ==========================  ==========================  ===========
base        ``eb04eefd...``             ``3ad33411...``             SIGNOFF PASS
ECO         ``154ae5fb...``             ``2acf7e1a...``             SIGNOFF PASS
==========  ==========================  ==========================  ===========

The working build of the same commit gave the same routed DEFs and
netlists as the release run.

=====================================  ==============  ==============
Figure                                 1.3             1.3.1
=====================================  ==============  ==============
register clock spread at ss            0.306 ns        0.272 ns
register clock spread at tt / ff       0.190 / 0.149   0.183 / 0.149
                                       ns              ns
power, base / ECO                      122.9 / 122.8   122.7 / 122.6
                                       mW              mW
clock tree power (base)                18.0 mW         17.8 mW
setup slack at ss_100C_1v60            +0.312 ns       +0.312 ns
hold slack (ff_n40C_1v95)              +0.039 ns       +0.039 ns
ECO: cells added / moved               0 / 0           0 / 0
ECO: contacts added / moved            0 / 0           0 / 0
ECO: masks of the respin               7 (met1 to      7 (met1 to
                                       met4)           met4)
ECO: extrinsic to page write, setup    +3.054 /        +3.046 /
at ss / tt / ff                        +6.861 /        +6.862 /
                                       +8.501 ns       +8.498 ns
=====================================  ==============  ==============

Misses and open items
---------------------

The release run took 1 h 35 min, and all 16 of its steps passed. The
sign-off command gave its ``lock`` check as not applicable in the release
clone, which lies outside the project's folder.

* The balance on the kit's extraction times only the slow corner; the tt
  and ff spreads (0.183 and 0.149 ns) come out of it unaimed, with room to
  spare. Each of its rounds extracts the whole layout once or more (11
  extractions in this release, under a minute each); the route stage took
  13 minutes in the release run.
* The hold slack at ff_n40C_1v95 stays at +0.039 ns, as in 1.3, from a
  spare flop's output into the equalizer's ring.
* The ECO revision's extrinsic-to-page-write paths keep +3.046 ns of setup
  slack at ss_100C_1v60, below the 4 ns of the plan.
* Carried from 1.3: the tie nets that lose pins in the ECO revision are
  routed again with their remaining contacts held; one spare
  (``spare_g011_o21ai_1_7``) is left out of the ECO because its input
  contacts lie 0.12 um apart; antennas on the changed nets are bridged
  after the route session. Carried from 1.2: mutant survivors 4, 10, 93,
  98 and 108 judged by reading only; RTL compare points on random cycles;
  test-mode paths not proved; cells 63,456 against the estimate of 38,000;
  typical-only SRAM timing and power; DRC without density and with SRAM
  black boxes; glitch power left out of the power figure.

Run and not run
---------------

Run at the release commit: the release run above, and ``.ci/run`` from a
clean clone with an empty ``HOME`` (``make ci``: 7 passed, 0 failed,
558 s), and again on commit 175c204, after the release documents and the
renewed record (7 passed, 0 failed, 521 s). Run on the working build of the same commit, whose routed DEFs
and netlists equal the release run's: ``make eco-mask-layers-demo`` (exit
1 on a GDS with one cell moved and on one with one contact moved, as
required), the ECO fault check (both scalers EQUIVALENT, the faulty copy
NOT-EQUIVALENT at ``scaled[0]``, and the whole faulty netlist
INCONCLUSIVE after 801 s, so not passed), and the recursion fault check
(the RTL proof finds the changed operand in ``tdec_inner_acs`` and the
check fails; the netlist proof on it ended INCONCLUSIVE after 828 s). The
sign-off record in ``runs/signoff.csv`` held release 1.3's figures during
the release run, whose figures lay within its 2% (record check passed);
after the run it was renewed from the release layouts (``signoff run ...
--only size,constrained,routing,power,placement,slack --record`` of each
revision in the release clone). Not run: a
metal-only ECO on base wafers of another process lot, any timing of the
block inside a chip, a gate-level simulation with back-annotated delays, a
current-density check, and any measurement of silicon.

Release 1.3
===========

Release 1.3 of ``tdec`` is commit f2f2f77 (tag ``release-1.3``). It is
release 1.2 with a contact on every spare output of the base revision and
the ECO revision rebuilt so that it keeps every contact of the base, for
base wafers held after the mcon contacts, before met1. The respin of the
ECO revision is then met1 to met4 and via to via3, seven masks in place of
eight. The function, the latency of 15,193 cycles, the constraints, the
outline, the macros, the pins, the spare cells' types, counts and places
and the locked limits are those of release 1.2. Releases 1.2 (51876a9) and
1.1.1 (3b43880) stay at their own commits and were not built again for
this release.

Both revisions are signed off: the whole sign-off of each on the release
layouts gives SIGNOFF PASS with the locked limits, the power goal included,
and no pending row. The ECO revision's frozen check passes with li1 and
mcon frozen beside base_layers, clock_tree, pins, pin_order, outline,
ports, met5 and via4, with 0 cells added and 0 moved. The project's own
checks pass but one: the clock report's register spread at ss_100C_1v60 is
0.306 ns in both revisions, 0.006 ns over its target of 0.3 ns, so ``make
signoff`` ends with the two clock-report steps failed.

What changed from 1.2
---------------------

* Contacts on spare outputs. Each of the 1,295 open li1 outputs of the
  spare cells (spare gates, and the unused HI output of each spare tie)
  carries an ``L1M1_PR_C`` contact, whose met1 is a 0.29 um pad, as fixed
  special wiring of a net that has only that pin, drawn in the global route
  stage on an inner met1 track and checked to lie inside its pin in that
  stage and again after the route stage's repairs (specification, Contacts
  on spare outputs).
* ECO revision. Each li1 pin of a changed net is reached only through the
  contact that the base has on it: in the route session the pin leaves the
  net and a met1 terminal over its contact takes its place. The stage fails
  on an li1 pin without a base contact and on any contact that differs
  from the base's in count or place. Antennas on the changed nets are
  repaired by bridges to a higher layer. 0 cells added or moved, 0
  contacts added or moved, 127 nets routed again.
* The sign-off configuration of the ECO revision freezes li1 and mcon with
  base_layers, clock_tree, pins, pin_order, outline, ports, met5 and via4.
  The pending row of release 1.2, which listed the li1 item as a fault of
  the sign-off command, is gone.
* The list of changed GDS layers fails when any layer below met1 differs,
  mcon included, and is shown failing on a copy with one contact moved as
  well as on one with a cell moved.
* Scan order at the ECO site. The extrinsic registers that the place stage
  gathers now form one run in each chain, so each drives the next one's
  scan input beside it; no cell moves and every chain keeps its length.
  The ECO revision's extrinsic-to-page-write setup slack at ss_100C_1v60
  went from +1.998 ns (release 1.2) to +3.054 ns.
* The clock balance on the routes has an early window of 0.06 ns in place
  of 0.10 ns.

Layouts
-------

==========  ==========================  ==========================  ===========
Revision    Routed DEF sha256           Routed netlist sha256       Sign-off
==========  ==========================  ==========================  ===========
base        ``59a0a5ea...``             ``cd6ea41b...``             SIGNOFF PASS
ECO         ``dfaa8296...``             ``70a4092d...``             SIGNOFF PASS
==========  ==========================  ==========================  ===========

The working build of the same commit gave the same routed DEFs and
netlists as the release run.

=====================================  ==============  ==============
Figure                                 1.2             1.3
=====================================  ==============  ==============
power, base / ECO                      122.1 / 122.1   122.9 / 122.8
                                       mW              mW
setup slack at ss_100C_1v60            +0.378 ns       +0.312 ns
hold slack (ff_n40C_1v95)              +0.076 ns       +0.039 ns
ECO: cells added / moved               0 / 0           0 / 0
ECO: contacts added / moved            127 added       0 / 0
ECO: masks of the respin               8 (mcon to      7 (met1 to
                                       met4)           met4)
ECO: extrinsic to page write, setup    +1.998 ns       +3.054 ns
at ss
register clock spread at ss            0.294 ns        0.306 ns
=====================================  ==============  ==============

Misses and open items
---------------------

The release run took 2 h 03 min, and 14 of its 16 steps passed. The two
steps that failed are the clock reports of the two revisions (first item
below). The sign-off command gave its ``lock`` check as not applicable in
the release clone, which lies outside the project's folder.

* The clock report's register spread at ss_100C_1v60 misses its target:
  0.306 ns against 0.3 ns, in both revisions (tt 0.190 ns and ff 0.149 ns
  pass, and every SRAM clock pin is within 0.132 ns of the mean). The
  latest register (``u_outer_siso.g_store[0].row1[24]``) is 0.180 ns after
  the mean and the earliest 0.126 ns before it. On the first layout of
  this release the latest, behind a window row's clock gate, could not be
  brought earlier by the balance on the routes; an early window of 0.06 ns
  took the spread from 0.343 to 0.306 ns, and narrower windows did not
  help (record Contacts on spare outputs).
* The hold slack at ff_n40C_1v95 fell from +0.076 to +0.039 ns, because the
  balance now delays the earliest clock branches further.
* The ECO revision's extrinsic-to-page-write paths keep +3.054 ns of setup
  slack at ss_100C_1v60 (+1.998 ns in release 1.2), below the 4 ns of the
  plan. Six spare gates take 3.0 ns and the page-write side's repair
  buffers of the base most of the rest.
* The tie nets that lose pins in the ECO revision are routed again with
  their remaining contacts held, where the plan kept the rest of their
  wiring; only met1 and above change either way.
* One spare, ``spare_g011_o21ai_1_7``, has two input contacts 0.12 um
  apart on its tie route, closer than two nets may be, so a change can use
  it only with both inputs on one net. The ECO stage leaves it out.
* The route session of the ECO stage takes the li1 pins off their nets, so
  it cannot see antennas. The last session bridges them afterwards on the
  changed nets alone (6 bridges in this release) and fails on any left.
* The power rose by 0.8 mW against release 1.2 (122.9 against 122.1 mW),
  all of it in the clock tree (18.0 against 17.1 mW, sign-off's power
  figures), which the narrower balance window fills with more delay.
* Fault runs: the ECO scalers' site check passed on the working build
  (both scalers EQUIVALENT, the faulty copy NOT-EQUIVALENT at
  ``scaled[0]``); the whole-netlist fault proofs of the recursions and of
  the ECO were not run for this release.
* Open items carried from 1.2: mutant survivors 4, 10, 93, 98 and 108
  judged by reading only; RTL compare points on random cycles; test-mode
  paths not proved; cells 63,456 against the estimate of 38,000;
  typical-only SRAM timing and power; DRC without density and with SRAM
  black boxes; glitch power left out of the power figure.

Run and not run
---------------

Run at the release commit: the release run above. ``.ci/run`` ran from a
clean clone of commit feaeb9e with an empty ``HOME`` (``make ci``: 7
passed, 0 failed); the two commits after it up to the release commit
change only the sign-off record, a run record and the integration notes.
It passed again on commit b6cf698, after the release documents (7 passed,
0 failed, 562 s). ``signoff run ... --only lock`` of both revisions in the
project's folder passed (3 of 3 and 2 of 2 items).
Run on the working build of the same commit, whose routed DEFs and
netlists equal the release run's: the renewal of the record, ``make
eco-mask-layers-demo`` (exit 1 on a GDS with one cell moved and on one
with one contact moved, as required), the ECO scalers' site check and the
clock balance trials of the record Contacts on spare outputs. Not run: the
whole-netlist fault proofs, a metal-only ECO on base wafers of another
process lot, any timing of the block inside a chip, a gate-level
simulation with back-annotated delays, a current-density check, and any
measurement of silicon.

Release 1.2
===========

Release 1.2 of ``tdec`` is commit 51876a9 (tag ``release-1.2``). It is
release 1.1.1 with spare cells in the base revision and the ECO revision
rebuilt from them as a metal-only change, for base wafers held after li1.
The function, the latency of 15,193 cycles, the constraints, the outline,
the macros, the pins and the locked limits are those of release 1.1.1.
Commits after 51876a9 bring the documents and run records up to date with
the release run. Release 1.1.1 (3b43880) stays at its own commit and was not
built again for this release.

The base revision is signed off: its whole sign-off on the release layout
gives SIGNOFF PASS with the locked limits, power goal included, and the
project's own checks pass, the clock report included. The ECO revision is
not signed off. Its whole sign-off gives SIGNOFF OPEN: every check passes
but the frozen check's li1 item, which stands in ``signoff/pending`` as a
fault of the sign-off command (below). The project's comparison of the two
revisions' GDS, which stands in for that item, shows li1 and every layer
below mcon unchanged.

What changed from 1.1.1
-----------------------

* Spare cells. 81 groups of 16 cells on a 150 um grid, each with a scan
  flop, and a cluster of 177 cells at the gathered extrinsic registers,
  sized from the scaler that synthesis builds from the spare types alone
  (specification, Spare cells). 1,473 cells and 10,791 um\ :sup:`2` in all,
  1.2% of the cell area. The spare flops are on ``clk`` before the tree is
  built and stitched into the 16 scan chains.
* ECO revision. The scaler's 82 cells and 16 output buffers are taken from
  the cluster, and only the 131 changed nets are routed, with every other
  net held. No cell is added, removed, moved or resized. The masks of the
  respin are mcon, met1 to met4 and via to via3.
* The ECO revision's RTL change is the patch ``eco/extrinsic_scale.patch``,
  which make applies to a copy of ``rtl/``.
* The clock balance on the routes has a late window of 0.08 ns in place of
  0.10 ns, which took the register spread at ss_100C_1v60 from 0.301 ns to
  0.294 ns with the spares in place (record Spare cells and a metal-only
  ECO).
* The price: 2.6 mW more power (122.1 mW against 119.5 mW), of which
  1.9 mW are the clock tree's, and the extrinsic-to-page-write paths of the
  ECO revision keep 2.0 ns of setup slack at ss_100C_1v60, where the plan
  had about 4 ns.

Layouts
-------

==========  ==========================  ==========================  ===========
Revision    Routed DEF sha256           Routed netlist sha256       Sign-off
==========  ==========================  ==========================  ===========
base        ``90eb4066...``             ``e60a6269...``             SIGNOFF PASS
ECO         ``c9d6c62f...``             ``22f38be3...``             SIGNOFF OPEN
==========  ==========================  ==========================  ===========

The working build of the same commit gave the same routed DEFs and
netlists as the release run.

Misses and open items
---------------------

The release run took 2 h 27 min, and 13 of its 14 steps passed. The step
that failed is the ECO revision's whole sign-off, which ended SIGNOFF OPEN
on the one item below; its other 29 checks passed. The sign-off command
gave its ``lock`` check as not applicable in the release clone, which lies
outside the project's folder; ``signoff run ... --only lock`` of both
revisions in the project's folder passed.

* The ECO revision's frozen li1 item (``signoff/pending``). The sign-off
  command counts a via on its bottom and top layers, so each of the 127 new
  mcon contacts (``L1M1_PR``) at the spare outputs and at inputs whose
  contact moved counts as an li1 change. A contact's li1 shape is the
  contact's own 0.17 um square, inside the cell's li1 pin, and the
  project's GDS comparison finds the merged li1 geometry and every lower
  layer of the two revisions equal. No metal-only change that needs new
  contacts can pass this item, so it is listed as a fault of the command,
  and the ECO revision is not signed off.
* The extrinsic-to-page-write paths of the ECO revision keep +1.998 ns of
  setup slack at ss_100C_1v60 (+8.680 ns in the base). The plan had about
  4 ns. The extrinsic registers drive seven scaler inputs and a scan
  neighbour that their gathering at the cluster moved away from them.
* The clock report's margin at ss_100C_1v60 is thinner than in 1.1.1: a
  register spread of 0.294 ns against the target of 0.3 ns.
* The spares cost 2.6 mW (122.1 mW against 119.5 mW), more than the 0.4 mW
  that the plan gave the spare flops, because the clock tree grew by
  1.9 mW around the fixed spare cells.
* The whole-netlist fault proofs stay undecided: on the working build of
  the release commit the recursion fault job ended INCONCLUSIVE after
  910 s and the ECO fault job after 886 s, while the RTL proof and both
  scaler site checks found their faults (record Release run 1.2).
* Open items carried from 1.1.1: mutant survivors 4, 10, 93, 98 and 108
  judged by reading only; 12 RTL compare points on random cycles; test-mode
  paths not proved; cells 63,456 against the estimate of 38,000;
  typical-only SRAM timing and power; DRC without density and with SRAM
  black boxes; glitch power left out of the power figure.

Run and not run
---------------

Run at the release commit: the release run above. ``.ci/run`` ran from a
clean clone of commit 08df6f2 with an empty ``HOME`` (``make ci``: 7
passed, 0 failed); the two commits after it up to the release commit change
only documents, a run record and the sign-off record, which CI does not
compare. Run on the working build of the same commit, whose
routed DEFs and netlists equal the release run's: the renewal of the
record, the fault runs, ``make eco-mask-layers-demo`` (exit 1 on a GDS with
one cell moved, as required) and the clock balance trials of the record
Spare cells and a metal-only ECO. Not run: a metal-only ECO on base wafers
of another process lot, any timing of the block inside a chip, a
gate-level simulation with back-annotated delays, a current-density check,
and any measurement of silicon.


Release 1.1.1
=============

Release 1.2 above replaces this release for integration.

Release 1.1.1 of ``tdec`` is commit 3b43880 (tag ``release-1.1.1``). It
is release 1.1 with its three misses mended in the flow alone: the RTL,
the function, the latency of 15,193 cycles, the constraints, the outline,
the macros and the pins are those of release 1.1. It replaces release 1.1
for integration. Commits after 3b43880 bring the documents and run records
up to date with the release run, and mend the ECO fault run's site check
(commit 81412cb, below), which is no step of ``make signoff``. Releases
1.1 (205086b) and 1.0
(7fc01d9) stay at their own commits; neither was built again for this
release.

Both revisions are signed off. The release run, ``make signoff`` once from
a fresh clone of 3b43880 with an empty build folder, rebuilt both
revisions to GDS and their hand-off sets, and gave SIGNOFF PASS in the
whole sign-off of each, with the locked limits of release 1.1, power goal
included, and all of the project's own checks passed, the clock report
included (record Release run 1.1.1).

What changed from 1.1
---------------------

* ECO stage. The ECO stage repairs slew and capacitance a second time on
  the global routes of the nets that it changed, before detailed routing,
  and both of its repairs act on those nets alone. The scaler output that
  broke the limits in release 1.1 (46.7 fF and 1.64 ns at ss_100C_1v60)
  now has a buffer, and the ECO adds 84 cells and 12 fill cells and moves
  none. Its stage report has the gating lines of every corner.
* Clock balance. A late branch whose top already has the largest cell,
  such as a clock gate, is sized up inside; SRAM clock pins that arrive
  early get a buffer of their own; and the balance runs again in the route
  stage on the extracted routes. The register clock spread at
  ss_100C_1v60 fell from 0.456 to 0.289 ns (target 0.3 ns) and the
  farthest SRAM clock pin from 0.256 to 0.140 ns (target 0.2 ns) in the
  clock report (record ECO limits and clock balance).
* The price: 0.9 mW more power (119.5 mW; the clock tree +0.95 mW, the
  rest -0.05 mW), 707
  more single-register delay buffers, 86 more branch delay buffers and 16
  SRAM pin buffers, and hold slack at ff_n40C_1v95 down from +0.088 to
  +0.061 ns in sign-off, while setup slack at ss_100C_1v60 rose from +0.172
  to +0.229 ns.
* The sign-off record holds the figures of these layouts (power, cell
  area, wire length, slack).

Layouts
-------

==========  ==========================  ==========================  ===========
Revision    Routed DEF sha256           Routed netlist sha256       Sign-off
==========  ==========================  ==========================  ===========
base        ``21daf0b0...``             ``f9592b01...``             SIGNOFF PASS
ECO         ``1399836c...``             ``36461ac4...``             SIGNOFF PASS
==========  ==========================  ==========================  ===========

The working build of the same commit gave the same routed DEFs and
netlists as the release run.

Misses and open items
---------------------

No step of ``make signoff`` failed: 13 of 13 passed in 1 h 48 min. The
margin of the clock report at ss_100C_1v60 is thin: 0.289 ns against the
target of 0.3 ns. The sign-off command gave its ``lock`` check as not
applicable in the release clone, which lies outside the project's folder;
``signoff run ... --only lock`` of both revisions in the project's folder,
whose locked files equal those of 3b43880, passed.

One project check outside ``make signoff`` failed at the release commit:
the ECO fault run's site check (``make eco-equivalence-fault``) stopped on
the delivered ECO netlist, because the ECO stage's repair had put two
buffers between ``u_inner_siso.u_llr.ext1`` and the scaler ``u_scale1``
and the check took every input of a scaler to be a register bit. Commit
81412cb, after the release, lets such buffers join the scaler's cut-out
netlist; the run then found both scalers equal to their RTL and the faulty
copy different (record Release run 1.1.1). The delivered layouts and
hand-off sets do not depend on it.

The open items of release 1.1 stand, except these, which are closed:

* the ECO revision's electrical miss and the clock report's two misses,
  as above;
* the ECO stage report's missing gating line;
* the recursion and ECO fault runs, which ran again on the layouts of
  3b43880: the recursion check fails on the faulty frozen copy in its RTL
  proof, and the ECO site check on the inverted scaler output. On the whole
  netlist the equivalence checker again decided neither fault (INCONCLUSIVE
  after 841 s and 853 s).

Run and not run
---------------

Run at the release commit: the release run above, and ``.ci/run`` from a
clean clone of 3b43880 with an empty ``HOME`` (``make ci``: 7 passed, 0
failed). Run on the release run's build folder after it: the floorplan
check against release 1.0's routed DEF (die, 7 macros and 62 pins equal)
and ``make handoff-check-demo`` (exit 1, 2 and 1 as required). Run on the
working build of the same commit, whose routed DEFs and netlists equal the
release run's: the renewal of the record, the recursion and ECO fault runs,
and the clock balance variants and power checks of the record ECO limits
and clock balance. Not run: as for release 1.1, any timing of the block
inside a chip, a gate-level simulation with back-annotated delays, a
current-density check, and any measurement of silicon.

Release 1.1
===========

Release 1.1.1 above replaces this release for integration.

Release 1.1 of ``tdec`` is commit 205086b (tag ``release-1.1``). Its
release run built commit 1ac4c31, which differs from 205086b only in the
sign-off record of the figures (``runs/signoff.csv``). It lowers the power on the
testbench's workload from 151.2 mW to 118.6 mW (goal: at most 128 mW)
without changing the function, the latency of 15,193 cycles, the outline,
the macros or the pins, and it makes the ECO revision ``tdec_eco`` again on
the new base layout from the same scaler change. Commits after 205086b
only bring the documents and run records up to date with the release run.
Release 1.0 (commit 7fc01d9) still builds from its own commit.

The base revision is signed off: its whole sign-off on the release layout
gives SIGNOFF PASS with the locked limits of release 1.1, power goal
included. The ECO revision is not: its whole sign-off gives SIGNOFF FAIL on
the electrical check alone. One cell that the ECO stage added
(``u_inner_siso.u_scale2._41_``) drives 46.7 fF with a slew of 1.642 ns at
ss_100C_1v60, over its limits of 40.3 fF and 1.49 ns, and the pin that it
drives in the interleaver sees the same slew over its limit of 1.5 ns. The
ECO stage places and routes the scaler's cells but does not repair the
slew and capacitance limits of the nets that it adds. The other 30 checks
of the ECO run pass, including the power (118.5 mW), the frozen items and
the ECO's limits (78 cells added, none moved).

The release run, ``make signoff`` once from a fresh clone of 1ac4c31 with an
empty build folder, rebuilt both revisions to GDS and their hand-off sets
and ran the project's own checks. The base revision's whole sign-off in it
failed on its record check alone, because the committed record still held
the figures of release 1.0, and the ECO revision's was stopped for the same
cause. The record was renewed from the release layouts (205086b) and the
whole sign-off of each revision was run again on the release run's build
folder (record Release run 1.1).

What changed from 1.0
---------------------

* Clock gates on the decoders' storage (specification, Clock gating and
  power): row gates on the inner SISO's forward metric window (32) and on
  its input history (64, rebuilt as rows with 64-to-1 taps), byte-row gates
  on the byte packer's store (128), and idle gates on the step registers of
  both SISOs (4), 329 gates in all with those of release 1.0. Every new gate
  is a ``tdec_clock_gate`` with ``scan_en`` as its test enable and its
  enable from a flop on the free-running clock. The byte packer writes each
  decision one cycle later, behind its row's enable flop. 5,504 registers
  lost their hold multiplexers, and the synthesized cells fell from 67,870
  to 63,456.
* The outline, the macro placement and the pins of release 1.0 are held.
  The pins are set from release 1.0's routed DEF, because the pin placer
  follows the netlist and had moved 49 of 62 pins. The cells fill 44.9% of
  the area that macros and halos leave (45.8% in 1.0).
* Clock structure. Each gate is placed at the centre of its registers
  before the tree is built. The balance after the tree works on a window of
  0.12 ns, delays single early registers, keeps a round when the spread
  falls, and takes rounds back exactly in the router's trials. The tree's
  skew limit of 0 keeps the later repairs off the tree.
* Gating checks. Setup and hold at every gate's enable are reported by mode
  and corner in the route stage and the views, and an untimed gate fails
  the stage.
* GDS. The merge leaves out layers that the technology does not define, so
  the five placement blockages on layer 14/0 (and 33 shapes that the DEF
  and LEF reader drew on layer 4/5 in eleven cell views) are gone (design
  review G1). The hand-off check fails a GDS that holds such a layer.
* ``make power-check`` runs sign-off's power check alone and splits the
  power by kind, unit and register group (``flow/power_breakdown.py``).

Layouts
-------

==========  ==========================  ==========================  ===========
Revision    Routed DEF sha256           Routed netlist sha256       Sign-off
==========  ==========================  ==========================  ===========
base        ``3d4f38b8...``             ``85623b8e...``             SIGNOFF PASS
ECO         ``3d3c6438...``             ``9eee7017...``             SIGNOFF FAIL (electrical)
==========  ==========================  ==========================  ===========

The working build of commit 1ac4c31 gave the same routed DEF as the
release run.

Power
-----

=============================  ==========  ==========  ==========
Kind (mW)                      1.0         1.1 base    1.1 ECO
=============================  ==========  ==========  ==========
registers                      51.10       27.13       27.09
clock tree                     22.52       14.26       14.27
combinational                  17.73       17.29       17.22
other buffers                  2.08        2.19        2.19
SRAM (Liberty)                 22.73       22.73       22.73
SRAM (limits' allowance)       35.00       35.00       35.00
total                          151.16      118.59      118.50
=============================  ==========  ==========  ==========

The split is ``flow/power_breakdown.py`` on sign-off's instance table of
each run: release 1.0's release run, the base revision's whole sign-off on
the release layout, and the ECO revision's power check that renewed its
record (records Power breakdown of release 1.0 and Release run 1.1).

Misses and open items
---------------------

Misses of release 1.1, which fail ``make signoff`` as listed steps:

* ECO revision, electrical check: the slew and capacitance of one net that
  the ECO adds, as above. The fix is a repair of the limits of the added
  nets in the ECO stage, which was not made for this release.

* Register clock spread at ss_100C_1v60. The clock report gives 0.456 ns
  (ECO 0.455 ns) against the target of 0.3 ns, and the SRAM clock pin
  ``u_ext0.u_macro/clk1`` 0.256 ns early against the limit of 0.2 ns. At
  tt_025C_1v80 (0.238 ns, SRAM 0.140 ns) and ff_n40C_1v95 (0.152 ns, 0.089
  ns) both targets are met. The tree builder misjudges the delay behind the
  329 gates, and the balance step could not bring the latest branches (the
  outer SISO's window rows) closer (record Power recovery). Sign-off's own
  clock checks pass: port register skew 0.162 ns at most (limit 0.5 ns)
  and clock slew 131.9 ps (limit 150 ps).

Open items carried from 1.0 or new:

* Mutants. Of 30 mutants over all modules 28 are caught (93%), and of 20
  in control logic 17 (85%). Survivors 4, 10, 93 and 108 correspond to
  1.0's survivors and are unobservable at the ports by a reading of the RTL.
  Survivor 98 makes one bit of byte row 45 take every decision written to
  its row; the row's bits are written in a fixed order and that bit is
  written last, so it ends with its own decision, which is a reading of the
  RTL and not a proof.
* RTL equivalence. 13 of 50,361 compare points rest on 20,000 random cycles
  instead of a proof (``u_equalizer.u_feedback.group_sum``).
* Test mode. The equivalence checks hold ``test_mode`` and ``scan_en`` at
  0, so the reset bypass and the gates' test enables are covered by the
  scan shift simulation only, not proved.
* Fault tests on the whole netlist, the outer recursion's RTL proof by
  register names, the order check on the RTL only, the timing models of
  mode ``func`` only, the hand-off SDC's single reference register, DRC
  without metal density and with the SRAMs as black boxes, and glitch power
  are as in release 1.0 (below). The recursion and ECO fault runs were not
  repeated on the layouts of 1.1.
* The ECO stage's own report has no gating line; the ECO revision's views
  and sign-off time every gate.
* The testbench takes 40 s for its twelve runs with the gates in the RTL,
  about twice as long as before, which sign-off notes as slowing the gate
  simulation and mutants.
* Size. 63,456 cells against the requirements' estimate of about 38,000,
  within the size check of 1.5 times the planned 76,000.
* The plan's further means (the equalizer's rings as rows, the buffering
  below the gates, the SRAM ports in idle cycles) were not built, because
  the four steps met the goal.

Run and not run
---------------

Run at the release commits: the release run and the two whole sign-off
runs above, the renewal of the record (``--only
size,constrained,routing,power --record`` on both revisions), and
``.ci/run`` from a clean clone of 205086b with an empty ``HOME`` (``make
ci``: 7 passed, 0 failed). Run on the release run's build folder after it:
the floorplan check against release 1.0's routed DEF (die, 7 macros and 62
pins equal) and ``make handoff-check-demo`` (exit 1, 2 and 1 as required).
Run on working layouts before the release run: the power check of each
step and the clock tree variants of the record Power recovery.

Not run: the recursion and ECO fault runs on the layouts of 1.1, any timing
of the block inside a chip, a gate-level simulation with back-annotated
delays, a current-density check, and any measurement of silicon.

Release 1.0
===========

Release 1.0 of ``tdec`` is commit 7fc01d9. It holds two revisions of the
block: the base revision and the ECO revision ``tdec_eco``, which scales the
inner decoder's extrinsic values by 3/4 and is made on the base revision's
routed layout. Commits after 7fc01d9 only bring the documents and run
records up to date with the release run.

Both revisions are signed off. The release run, ``make signoff`` once from a
fresh clone of 7fc01d9 with an empty build folder, rebuilt both revisions to
GDS and their hand-off sets, and gave SIGNOFF PASS in the whole sign-off of
each, with the locked limits as they stand, including the outline. All 13
steps of the run passed, in 2 h 12 min. The run is recorded in Release run
1.0 (``runs/``).

Layouts
-------

==========  ==========================  ==========================  ===========
Revision    Routed DEF sha256           Routed netlist sha256       Sign-off
==========  ==========================  ==========================  ===========
base        ``b3ebaa25...``             ``9d33b542...``             SIGNOFF PASS
ECO         ``02a55146...``             ``2cc8d2dc...``             SIGNOFF PASS
==========  ==========================  ==========================  ===========

The flow rebuilds both layouts byte for byte from the same commit at the
committed thread counts (8 for the base revision, 6 for the ECO stage): the
release run's routed DEFs equal those of the working builds from which the
records in runs/ were taken.

Signed off
----------

The sign-off command's whole run judged function (the testbench with the
fixed latency of 15,193 cycles in both revisions, coverage, mutants, gate
simulation), logic (size, equivalence to the synthesized netlist and to the
RTL, structure, crossings), layout (placement, macros, grid, routing,
antennas, power, IR drop, DRC and LVS with the kit's decks), timing (both
modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 on its own
extraction) and the project's goals, including the die area of at most
3,333,000 um\ :sup:`2`. The ECO run also checked that the clock tree, ports,
pins, pin order and outline are those of the base layout, and the ECO's
limits of 150 added and 400 moved cells.

The project's own checks in the same run: scan shift through all 16 chains
of the routed netlist, the four-state reset check of the RTL and the routed
netlist, the floorplan check, the clock report at every corner, the symbol
order check on every test case, the equivalence of the routed ECO netlist
with its RTL, and the hand-off set check of both sets, which requires the
recursion equivalence result RECURSION EQUIVALENT (frozen recursions proved
equal to the present RTL and to the routed netlist).

Estimates
---------

The SRAM has a typical-only timing view. Paths that touch the SRAMs are
timed on it with a 10% derate at every corner, the power takes 5 mW for each
SRAM, and the IR drop rests on that power. These figures, and the timing
models' SRAM paths, are estimates: base power 151.2 mW, IR drop 0.51%
(9.1 mV).

Open items
----------

No item of the locked limits is pending, and ``signoff/`` has no pending
list. These weaknesses stay open:

* Mutants. Of 30 mutants over all modules 28 are caught (93%), and of 20 in
  control logic 18 (90%). The survivors 5, 11, 93 and 105 are unobservable at
  the ports by a reading of the RTL, which no proof has confirmed.
* RTL equivalence. 13 of 49,638 compare points of the base revision, and 12
  of the ECO revision, rest on 20,000 random cycles instead of a proof
  (``u_equalizer.u_feedback.group_sum``).
* Test mode. The equivalence checks hold ``test_mode`` and ``scan_en`` at 0,
  so the reset bypass in test mode is covered by the scan shift simulation
  only, not proved.
* Fault tests on the whole netlist. The equivalence checker decided neither
  a one-bit fault in the recursions nor one at a scaler's output on the whole
  netlist within 1,800 s; the recursion check fails on its RTL proof and the
  ECO check on its check of the scaler cells (record Recursion equivalence and the equivalence checks on faulty
  copies).
* The outer recursion's RTL proof pairs registers by name, so a correct
  retimed rewrite would fail it.
* Route-stage margin. The route stage repairs on the router's own extractor,
  which reads about 0.17 ns heavier than sign-off on the worst paths. The
  route stage's worst setup slack is +0.019 ns, and the sign-off margin of
  +0.187 ns rests on that difference.
* Size. The design has 67,870 cells against the requirements' estimate of
  about 38,000 (1.79 times), within the size check of 1.5 times the planned
  76,000 (specification, Size).
* ECO limits. The limits of 150 added and 400 moved cells are not in the
  locked limits; ``signoff/tdec_eco.toml`` carries them as goals.
* Order check. The symbol order check binds into the RTL's symbol buffers
  only, not into the netlist. The unit testbenches' references were written
  with the RTL.
* Timing models. They hold mode ``func`` only (``scan_en`` and
  ``test_mode`` have no arc), and their hold figures at ff_n40C_1v95 are
  taken without the ports' driving cell, so they read lower than sign-off
  (+0.052 against +0.115 ns).
* Hand-off SDC. The hand-off copies name one register's clock pin for the
  mean clock arrival (``u_outer_siso.g_alpha[13].alpha[0]``), chosen over
  all three corners; at a single corner its arrival is near the mean but not
  exactly on it.
* GDS. The top cell holds five placement blockages on layer 14/0, which is
  no layer of the technology. The DRC run did not check metal density, and
  DRC and LVS treat the kit's SRAMs as black boxes.
* Power. The activity comes from a simulation without cell delays, so glitch
  power is left out.

Run and not run
---------------

Run at the release commit: the release run above, and ``.ci/run`` from a
clean clone with an empty ``HOME`` (``make ci``: 7 steps passed, 0
failed). Run on the same layouts before the release run, from the working
tree of commits 8bbb955 and 7fc01d9: the recursion and ECO fault runs, the
failing demonstrations of the hand-off check (``make handoff-check-demo``)
and of the floorplan check's outline limit, and the timing comparison of
the record Timing correlation between the route stage, the views and
sign-off.

Not run: any timing of the block inside a chip, a gate-level simulation
with back-annotated delays, a current-density or electromigration check
(sign-off leaves it out, and its per-segment currents were not read), and
any measurement of silicon.
