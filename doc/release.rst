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
