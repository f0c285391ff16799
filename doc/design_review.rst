Design review
=============

The architecture plan was reviewed before design work by reviewers who had
no part in it and saw only the requirements and the plan. Each finding below
was accepted and the plan was changed before the RTL was written. The last
column names the test or run in this repository that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An inner recursion step with two cascaded table-corrected max* levels
       needs about 13.9 ns at ss_100C_1v60 with derate and uncertainty,
       against the 11.61 ns period.
     - high
     - The inner recursion takes the plain maximum of four. The correction
       table stays in the outer recursion and in the pipelined LLR stages.
     - Placed and routed timing of the ``tdec_inner_acs`` paths at the slow
       corner (``runs/03-placement.rst``). Equivalence of any later
       restructuring with the frozen recursion modules (none made yet).
   * - R2
     - State metrics of about 10 bits wrap under MSB-clear rescaling when the
       inputs saturate (spread up to 1,270 at outer rate 1/4), so survivors
       are chosen wrongly on the strongest signals.
     - high
     - Metric widths are derived from the bound with saturated inputs
       (specification, section SISO algorithm): 12 bits in both SISOs.
     - Testbench run ``saturate`` at both rates, bit-exact against the model.
       The model asserts on every step that no metric leaves its range.
   * - R3
     - A nine-cycle sample gap makes a block end 8,193 cycles after the
       previous one. Restarting on anything but exactly 8,192 cycles then
       drops good blocks.
     - high
     - Each block's slots count from its own last sample. A complete block is
       accepted 8,192 to 8,320 cycles after the previous accepted block or
       when no block is in flight (later widened by R10 and R12). The
       equalizer starts its sequence on each sample.
     - Testbench run ``late``: nine-cycle gaps, blocks 1 and 128 cycles late
       at the fixed latency, and a block 129 cycles late that is discarded and
       flagged.
   * - R4
     - An extra ``in_sync`` at sample 600 ends a block after about 4,800
       cycles, which was then decoded with stale or undefined symbols and
       delivered unflagged.
     - medium
     - Only a block of 1,024 samples, each at least eight cycles after the one
       before, is scheduled. Any other is discarded and reported in status.
     - Testbench run ``earlysync``: an early ``in_sync`` in mid-stream and in
       the first block after reset.
   * - R5
     - The last soft symbols of a block are written with the next block's
       first samples. After a long pause they would still hold an older
       block's symbols.
     - medium
     - D covers the equalizer's cursor delay, and the equalizer flushes zero
       samples when no sample follows within 16 cycles (replaced by the rule
       of R11).
     - Testbench run ``pause``: a long pause after a block, and slow samples
       after a block's end, checked against the model.
   * - R6
     - Window storage was not counted. The SISOs alone need about 32,000 cells
       or more, and the block 48,000 to 53,000, against 38,000.
     - medium
     - Unit counts are recounted from storage. The first synthesis counts
       each unit, ``FB_TAPS`` is set to come nearest 38,000 cells, and the
       outline follows the measured area.
     - Cell count per unit from the first synthesis
       (``runs/01-first-synthesis.rst``) and the outline derived from it
       (specification, sections Size and Floorplan).
   * - R7
     - Logic can only use the band and the south-west corner, about
       0.88 mm\ :sup:`2`, which the cells fill to 73 to 76% after repair and
       the tree. The stated outline was 47.9%, not 46%.
     - medium
     - Cells may also use the edge channels. The outline is computed from the
       synthesized area, and the floorplan script reports each region's
       density with scan cells in place, at most 60% at placement.
     - Floorplan check in CI (``make check-floorplan``), which fails any
       region above 60% at placement and is seen to fail on a band at 74%
       (``make check-floorplan-demo``). Release 1.3.1's layout: at most
       59.5%, west of the north row (run record Reset and density
       checks). The placement record with region densities and
       congestion (``runs/03-placement.rst``).
   * - R8
     - Each inner extrinsic output forks to a north and a south page, so
       scaling beside the page multiplexers needs four scalers, about 160
       cells, above the ECO's limit of 150.
     - medium
     - The ECO site is the inner SISO's extrinsic register ahead of the fork,
       with at least 3.5 ns of setup slack from it to the farther page
       multiplexer.
     - Slack of those paths in the base revision
       (``runs/03-placement.rst``). The ECO run's cells_added and
       cells_moved figures follow with the ECO.

The reviewers also worked through these points and found no fault: the slot
arithmetic and buffer rotation (three symbol buffers, two page sets, 139
cycles of margin at the page hand-over), the use of the SRAM ports (never
more than one read and one write per macro and cycle), the SRAM read budget
(data valid about 6.4 ns after the edge), the address and write-data wires,
the port budgets, the latency estimate, static IR drop with feeds at the west
and east strap ends, the shift mode and the pin counts of the edges.

A second reading of the plan and the requirements, made after the RTL
freeze, gave the four cases below. Each held for the plan. The specification
settles them, and the design was changed where it failed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9
     - The plan maps all 1,024 symbols of a block to the outer code but does
       not say where the training sequences lie. Training symbols inside a
       data block would reach the outer trellis as code bits, and training
       between blocks would make the next block late.
     - medium
     - Training occupies whole blocks (specification, section Training
       sequence). A data block has no training position, and a training
       block is decoded on the same schedule and flagged in its status.
       The design already worked this way, and nothing changed.
     - Testbench run ``training``, whose data blocks, the first one right
       after a training block, decode with no bit error in the model and
       bit-exact in the design.
   * - R10
     - Timing-recovery jitter while the sampling instant drifts across a
       clock edge gives gaps of 9, 7, 9, 7 cycles. A seven-cycle gap dropped
       a sample, so about one good block in five was discarded in normal
       reception.
     - high
     - A sample seven cycles after the previous one is accepted while that
       one has started in the equalizer, and waits at most eight cycles in
       the holding register. Blocks may end from 8,184 cycles after the
       previous one, and D covers the wait.
     - Testbench run ``jitter``, from a timing-recovery model with drift and
       jitter. On the design before the change its blocks were discarded.
   * - R11
     - With the flush started 16 cycles after the latest sample, a pause of
       20 cycles right after a block's last sample put zero samples between
       the first samples of the next block, which was still accepted.
       Waiting for real samples instead needs a longer D than one cycle per
       cursor tap. A single sample after the block and then none was already
       handled, because the flush timer restarted with every sample.
     - medium
     - The flush starts only once a following sample misses the limit by
       which the next block could still be on time, and D grows from 128 to
       192 cycles (latency 15,193) to cover the later tail.
     - Testbench run ``tailgap`` and the symbol-order check (``make
       order-check``), which asserts that the inner SISO never reads a
       symbol word before the equalizer has written it for the block.
   * - R12
     - After one discarded block, the next good block ends about 16,384
       cycles after the last accepted one. It was neither in the window nor
       free of blocks in flight, so it was discarded too, and every isolated
       input error cost two blocks.
     - medium
     - A block is also accepted when it ends 14,745 cycles or more after the
       previous accepted block, so its slot 0 starts no earlier than that
       block's slot 9.
     - Testbench runs ``tailgap`` (boundary at 14,744 and 14,745 cycles) and
       ``jitter`` (a good block after one discarded for spacing).

Reviews of the signed-off layout, its hand-off views and the hand-off set of
release 1.0 gave the findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - On the same layout and paths, the worst setup slack at
       ss_100C_1v60 was +0.034 ns in the route stage's report, -0.032 ns
       in the hand-off views' own timing session (both revisions) and
       +0.170 ns by sign-off. An integrator timing the block from the
       delivered SPEF saw a failing path. The router's own extractor gives
       22% more ground capacitance than OpenRCX, which sign-off runs, on
       the same kit rules.
     - high
     - The views' SPEF is extracted by OpenRCX from the routed DEF with the
       corner's kit rules and cut resistances, as sign-off extracts it. The
       routed stages repair on the kit's maximum rules and cut resistances
       and keep their heavier extraction as margin. The shift mode is
       reported at the route stage and in the views.
     - ``make views`` and ``make eco``, which print every mode and corner
       of the routed stage and the views, and the sign-off runs; record
       Timing correlation between the route stage, the views and sign-off.
   * - G1
     - The hand-off GDS held five placement blockages as shapes on layer
       14/0, which is no layer of the technology. A chip's stream-in or DRC
       deck can reject a layer that it does not know.
     - medium
     - The GDS merge leaves placement blockages out, and the hand-off check
       fails a GDS that holds a layer outside the technology's layer map.
     - ``make handoff-check`` and ``make eco-handoff-check`` on both
       revisions, and ``make handoff-check-demo``, which shows the check
       failing on a GDS that still holds the blockages.

Release 1.1: power recovery
---------------------------

The plan for release 1.1 (clock gating of the decoders' storage, at most
128 mW on the workload) was reviewed by a reviewer who had no part in the
change and read the requirements and the plan's section on release 1.1.
The plan was changed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The goal needs 23.2 mW (151.2 to 128). The first three steps were
       counted at 25.4 mW gross, without the new gates' own clock load
       (224 leaves), the master latches of disabled rows that follow the
       data bus once the hold multiplexers are gone (up to 3.3 mW over
       4,480 flops), the history taps' multiplexers, and the tree trunk
       that still reaches every gate. Idle gating acts on at most a third
       of its group. The fallback of gates on the equalizer's rings saves
       nothing, because the rings load in every cycle.
     - high
     - Each step is counted net of its gates, enables, buses and
       multiplexers, and idle gating from the workload's idle cycles. The
       fallback is a rebuild of the rings as rows, the buffering below the
       gates, and the SRAM ports in idle cycles. A power check on a layout
       follows the first two steps.
     - Sign-off's power check on the layouts after the first steps and on
       the release layout, with the table by unit and register group
       before and after (record Power recovery).
   * - P2
     - With the history as 64 rows written in turn, the newest word moves
       one row per cycle and the forward tap, 2c + 1 words behind, steps
       down by one row per cycle through odd and even rows. A 32-to-1
       multiplexer on the former even positions reads row 8 where row 3 is
       meant (write row 10 to 11, c 3 to 4), so the first forward window
       gets wrong branch metrics.
     - medium
     - Both taps are 64-to-1, 22-bit multiplexers with registered selects
       (a down-counter, and the write row plus one), counted in area and
       power. The step is kept only with a net saving on a placed layout.
     - The testbench's twelve runs bit-exact, and the inner SISO's unit
       testbench on the rebuilt history.
   * - P3
     - Gating storage that must start from known values, with the rule that
       gated registers carry no reset, leaves it unknown after reset. The
       first block after a reset trains from unknown coefficients, the
       four-state check sees X and the output differs from the model.
     - medium
     - Gated storage that needs a known value after reset gets it by a
       write after reset from logic on the free-running clock, as the
       equalizer's coefficients do in release 1.0.
     - The testbench's run ``reset``, which resets the block in the middle
       of a block and then decodes two more, and the four-state reset check
       on RTL and routed netlist (``make xcheck``, ``make eco-xcheck``),
       which runs from reset through the first block's data and status
       packet and is seen to fail on RTL whose equalizer skips that write
       (``make xcheck-demo``). CI runs it on the RTL and its own stitched
       netlist (``make ci-xcheck``). Both revisions of release 1.3.1 pass
       with no unknown output (run record Reset and density checks).

The review found no fault in: reading and rewriting one window row in one
cycle, the backward tap's row being overwritten on the edge that samples it,
the timing of the gates (setup loses at most the gate's subtree delay, hold
at the fast corner gets easier), reset against latch-based gates, scan shift
with ``scan_en`` forcing every gate on, the latency (gating moves no cycle of
the schedule), the ECO's cell count, and the frozen recursions.

Release 1.2: spare cells and a metal-only ECO revision
------------------------------------------------------

The plan for release 1.2 (spare cells in the base revision, and the ECO
revision as a metal-only change made from them) was reviewed by a reviewer
who had no part in the change and read the requirements, the plan's section
on release 1.2 and the sign-off command's notes on frozen layers and
spares. The plan was changed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The smallest scaler from a group's types is a ripple of six full
       adders a copy, twelve for both. With one full adder a group they come
       from six or more groups along several hundred micrometres, and the
       carry crosses six groups: about 8 ns against about 7.2 ns of slack
       without any scaler.
     - high
     - Both copies are synthesized from the spare types at the 2.5 ns
       target of the release 1.1.1 scaler and counted by type. A cluster
       with those counts and half again lies within 50 um of the two
       extrinsic registers. The budget is taken from the ECO revision made
       on the release 1.2 base before the base is released.
     - The ECO stage's report of the extrinsic-to-page-write paths before
       and after the change at every corner, the whole sign-off of
       ``tdec_eco``, and the spare counts used against those placed
       (records Spare cells and a metal-only ECO, and Release run 1.2).
   * - M2
     - With spare groups dont_touch as a whole, each spare scan flop is
       dont_touch, and a dont_touch flop on the clock net stops the tree
       builder. Hanging the flops on leaf nets after the tree instead adds
       15 to 30 fF to balanced leaves, more than the 0.011 ns by which
       release 1.1.1 met the 0.3 ns register spread.
     - medium
     - Only the spare gates and tie cells are dont_touch. The spare flops
       are on ``clk`` before the tree is built, so the builder balances
       them, and the clock report's targets are closed on the release 1.2
       base.
     - ``make clock-report`` on the release 1.2 base, and the tree stage's
       log.
   * - M3
     - The mcon contact (li1 to met1) comes before met1. The base ties every
       spare input, so those pins have contacts, but the open spare outputs
       have none. The scaler uses about 30 spare outputs, each needing a new
       contact, so on wafers held before met1 the ECO cannot be built, and
       neither the frozen base layers nor met5 and via4 would show it.
     - medium
     - The wafers are held after li1, before mcon. The ECO revision's frozen
       layers include li1, so that any change below mcon fails, and the
       hand-off's list of changed layers names mcon among the new masks.
     - The ECO revision's frozen check, and the hand-off's list of changed
       GDS layers (``make eco-mask-layers``).

The reviewer reported these three findings and no others.

Release 1.3: base wafers held after the contacts
------------------------------------------------

The plan for release 1.3 (every pin that a metal-only change can connect
carries its contact in the base revision, and the base wafers are held
after mcon) was reviewed by a reviewer who had no part in the plan and read
the requirements, the plan with its section on release 1.3, the earlier
findings, the sign-off command's notes on the frozen check and the layout,
and the kit's LEF files. The plan was changed for each finding. The review
found no failing case in the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The ECO revision keeps each base contact as wiring of the changed
       net, but the router still reaches a pin at an access point of its
       own choice. A rewired ``xor2_1`` input whose tie route used the
       access point at x 1.65 um is reached from the west at x 0.55 um,
       with a new contact there, as some rewired inputs were in release
       1.2. The frozen items li1 and mcon fail, and the ECO cannot be built
       on wafers held after mcon. A pad drawn as a rectangle in the wiring
       of a regular net is also skipped by the detailed router, so other
       nets can be routed over it.
     - high
     - Before the ECO route, each li1 pin of a changed net is given one
       access point, at its base contact, and the base's via is held. Pads
       are fixed special wiring. The ECO stage fails on any difference in
       the count or place of contacts, before sign-off is run.
     - The ECO stage's contact comparison, and the frozen items li1 and
       mcon of the ECO revision's sign-off.
   * - C2
     - The inputs A, B and CIN of ``fa_1`` carry met1 of their own, over
       li1 with the cell's own contacts, so their tie routes reach them in
       met1 without a contact. If every pin of a changed net without a base
       contact failed the ECO stage, no change could use the full adder of
       a grid group. The release 1.2 scaler uses none.
     - medium
     - A pin with met1 of its own needs no contact and is reached in met1.
       Only an li1 pin without a base contact fails the stage.
     - The ECO stage's pin check, which ``make eco-contacts-demo`` shows
       passing a met1 pin and failing an li1 pin without a contact.
   * - C3
     - A pad drawn before a later legalization stays where it was when its
       cell moves by a site, and its li1 square can then land on another
       pin of the cell. An ``inv_1`` moved by 0.46 um puts the Y pad on A,
       which shorts the pad's net to the tie net. The spare cells are fixed
       when they are placed, so this arises only if that changes.
     - low
     - The spare cells are fixed at placement, the pads are drawn after the
       last legalization, and the li1 square of each pad is checked to lie
       inside its own pin.
     - The pad check in the global route and route stages (``make
       pad-check-demo``), and the base revision's LVS.
   * - C4
     - A 0.29 um square pad on an outermost met1 track of a row (0.51 or
       2.21 um above the row edge) comes within 0.125 um of the power rail,
       below the met1 spacing of 0.14 um.
     - low
     - Pads go on the inner tracks only. The plan's lengthened pad of
       0.37 x 0.23 um for the outer tracks is not needed, because every
       open output of the spare types has a place on an inner track, and
       the pad step fails on one that has none.
     - The base revision's DRC with the pads in place.

The reviewer reported these four findings and no others.
