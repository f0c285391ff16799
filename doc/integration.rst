Integration notes
=================

``tdec`` is delivered as a hard macro in two revisions, the base revision and
the ECO revision ``tdec_eco``. Both have the same outline, pins, clock tree,
macros and cells, so one chip floorplan and one chip clock tree serve
either, and from release 1.3 the ECO revision differs only in the masks from
met1 up (`Revisions`_). The
behaviour at the ports is given in :doc:`interface`, and the figures below
name the run that made them (records in ``runs/``).

Hand-off set
------------

Each revision is handed off as one folder. ``make views`` writes the base
revision's set to ``build/flow/handoff/``, and ``make eco-views`` writes the
ECO revision's set, with the same file names, to ``build/eco/handoff/``.

==============================  ==========================================  ==============  ======
File                            View                                        Corner          Mode
==============================  ==========================================  ==============  ======
``tdec.gds``                    layout with the cells' and SRAMs' GDS       every           every
``tdec.lef``                    abstract with outline, pins, obstructions   every           every
``tdec.v``                      routed netlist, flat, with the scan chains  every           every
``tdec_func.sdc``               block constraints                           every           func
``tdec_shift.sdc``              block constraints                           every           shift
``tdec_ss_100C_1v60.lib``       timing model                                ss_100C_1v60    func
``tdec_tt_025C_1v80.lib``       timing model                                tt_025C_1v80    func
``tdec_ff_n40C_1v95.lib``       timing model                                ff_n40C_1v95    func
``tdec_ss_100C_1v60.spef``      parasitics, RC rules max                    ss_100C_1v60    every
``tdec_tt_025C_1v80.spef``      parasitics, RC rules nominal                tt_025C_1v80    every
``tdec_ff_n40C_1v95.spef``      parasitics, RC rules min                    ff_n40C_1v95    every
``recursion_equivalence.txt``   equivalence of the recursions               none            none
``SHA256SUMS``                  checksums of the files above                none            none
==============================  ==========================================  ==============  ======

The GDS is the routed layout merged with the kit's cell GDS and the SRAM
GDS. Its layer numbers are those of the platform's KLayout technology
(``sky130hd.lyt``). Pin shapes stand on datatype 16 and are copied to the
drawing datatype 20, so that the chip's wires meet real metal, and the pin
names are labels on datatype 5 (met2 69, met3 70, met5 72). The outline is
a rectangle on ``prBoundary`` 235/4. The GDS holds only layers of the
kit's layer map: the merge leaves out the placement blockages and the other
shapes that the DEF and LEF reader draws on layers of its own (design
review G1).

The timing models are extracted in mode ``func`` from the routed block, on
the SPEF of their corner and with ``tdec_func.sdc`` less its driving cells,
which the model would otherwise count into every arc. ``scan_en`` and
``test_mode`` are constant in that mode, so they have no arc, and the
models hold no timing of mode ``shift``. Chip timing of the shift mode uses
the netlist and the SPEF with ``tdec_shift.sdc``. ``rst_n`` has a setup arc
and no hold arc.

The SPEF files are extracted from the routed DEF by OpenRCX with the kit's
RC rules of their corner and the kit's cut resistances, which is how the
sign-off extracts them, so chip timing on them agrees with the block's
sign-off. A net on a single pin, such as an SRAM read output that nothing
reads, has no wire and no ``*D_NET`` entry (77 nets in the base revision).

The two SDC files are the block's own constraints. The committed ones count
the port budgets from the mean clock arrival at the block's registers,
which a helper of the sign-off command finds on the loaded layout. In the
hand-off copies that helper call is replaced by the register that it picks
over all three corners, ``u_outer_siso.decision_bit``, as
``-reference_pin`` on its clock pin, so they read in any SDC reader with the
netlist linked. For the chip they record the budgets of `Port timing`_.

Every figure of the SRAM paths rests on the SRAM's typical-only timing
view, derated by 10% at every corner, and so do the timing models at
ss_100C_1v60 and ff_n40C_1v95 on those paths. The power and the static IR
drop rest on 5 mW for each SRAM. These figures are estimates.

Placement and pins
------------------

The outline is 2,307.36 x 1,444.32 um (3.333 mm\ :sup:`2`) with its origin
at the lower left corner. The block should be placed with its west edge
towards the front end and its east edge towards the Reed-Solomon frame
decoder. Signals inside the block use met1 to met4, and its power grid uses
met4 and met5. The LEF obstructs li1 to met5 over the whole outline, so the
chip must not route over the block, and its wires reach the pins from
outside the outline.

The pins of releases 1.1, 1.1.1 and 1.2 are those of release 1.0, set from its routed DEF
(``flow/pins.tcl``), and the floorplan check finds every pin, the die and the
macros equal to that DEF's. The positions below are the pin centres in um
from the lower left corner, and the ECO revision keeps every pin.

=======  =======  =========================================  ==================================
Edge     Layer    Pins                                       Position
=======  =======  =========================================  ==================================
west     met3     ``in_data[9:0]``, ``in_valid``,            x = 0.40, y = 827.22 to 882.98
                  ``in_sync``, ``in_cfg``
east     met3     ``out_data[7:0]``, ``out_valid``,          x = 2,306.96, y = 730.66 to 853.06
                  ``out_start``, ``out_status``
south    met2     ``scan_in[15:0]``                          y = 0.24, x = 5.75 to 20.47
south    met2     ``scan_en``, ``scan_out[15:0]``,           y = 0.24, x = 640.55 to 657.11
                  ``test_mode``, ``rst_n``
south    met2     ``clk``                                    y = 0.24, x = 1,153.45
west,    met5     ``vccd1``, ``vssd1``                       ends of the 48 met5 straps
east
=======  =======  =========================================  ==================================

The met3 pins are 0.80 x 0.30 um and the met2 pins 0.14 x 0.48 um (``clk``
0.14 x 0.49 um). The south pins other than ``clk`` lie west of ``u_sym2``,
and ``clk`` enters in the gap between ``u_sym2`` and ``u_ext2``.

Supplies
--------

========  ==========================  ===========================================
Net       Voltage                     Pins
========  ==========================  ===========================================
vccd1     1.80 V (1.60 V at ss,       met5, both ends of 24 straps, 48 pin pieces
          1.95 V at ff)               of 6 x 3 um, each with a 1.6 x 3 um piece
vssd1     0 V                         met5, both ends of 24 straps, as vccd1
========  ==========================  ===========================================

The 48 met5 straps with pins are 3.0 um wide at a 60 um pitch, ``vccd1``
and ``vssd1`` in turn, from ``vssd1`` at y = 20.44 um to ``vccd1`` at y =
1,430.44 um. Below them the grid has met4 straps of 1.6 um at a 50 um
pitch and met1 rails, and the met5 straps join the SRAMs' met4 rings. The
chip's grid feeds the block only at the strap ends on the west and east
edges, as the static IR analysis assumes.

=========================================  ============  ============
Figure                                     Base          ECO
=========================================  ============  ============
static IR drop per rail, limit 3%          0.39%         0.39%
power on the workload, limit 128 mW        122.7 mW      122.6 mW
=========================================  ============  ============

The figures are from the whole sign-off runs on the release layouts
(Release run 1.3.1), routed DEF sha256 ``eb04eefd...`` (base) and
``154ae5fb...`` (ECO). Release 1.3 drew 122.9 mW and 122.8 mW, release 1.2
122.1 mW in both revisions,
release 1.1.1 119.5 mW and 119.4 mW, before the spare cells, release 1.0
151.2 mW and 151.0 mW.

The drop is taken with ideal supplies on the 96 met5 pin shapes of each
rail. The drop of the chip's grid up to these pins adds to the block's own,
and the two together must stay within the chip's budget.

Clock
-----

``clk`` is the only clock. It runs at 86.10 MHz (11.61 ns, eight times the
symbol rate) in mode ``func``, and the same port carries the scan clock
``scan_clk`` at 25 MHz (40 ns) in mode ``shift``. Both ports of every SRAM
are clocked by ``clk``. A trunk buffer takes the clock from the pin up the
gap between ``u_sym2`` and ``u_ext2`` to the root of the one tree, at the
centre of the band between the SRAM rows. The tree serves the registers,
through 329 clock gates for most of them, and the fourteen SRAM clock pins,
which are balanced to the registers' mean arrival.

The insertion delay is the mean arrival at the registers from the ``clk``
pin, which is driven as in the SDC, with the extracted parasitics and
without derates. The port budgets count from this mean, so the chip's clock
tree must balance it against the front end's and the frame decoder's
registers. The timing models give the tree's earliest and latest path from
the pin as ``min_clock_tree_path`` and ``max_clock_tree_path``.

==============  =========  ================  ==============  ================
Corner          Mean (ns)  Registers,        Farthest SRAM   Model tree path,
                           earliest and      pin from the    min and max (ns)
                           latest (ns)       mean (ns)
==============  =========  ================  ==============  ================
ss_100C_1v60    4.336      4.221, 4.494      +0.136          4.065, 4.337
tt_025C_1v80    2.402      2.309, 2.492      +0.088          2.224, 2.408
ff_n40C_1v95    1.599      1.526, 1.676      +0.065          1.471, 1.620
==============  =========  ================  ==============  ================

The first three columns are the base revision's clock report in the
release run (Release run 1.3.1), on the hand-off SPEF files, with the 81
spare flops among the registers. The ECO revision's report differs by at
most 1 ps. The model tree paths are the first entries of the rising
(``cell_rise``) tables of ``min_clock_tree_path`` and
``max_clock_tree_path`` in the base set's timing models. At ss_100C_1v60
the registers spread over 0.272 ns, within the block's own target of
0.3 ns (release 1.3: 0.306 ns, over it), and the farthest SRAM pin
(``u_ext3.u_macro/clk1``) lies 0.136 ns from the mean, within its target
of 0.2 ns.

Port timing
-----------

The budgets count from the mean clock arrival at the block's registers. The
clock uncertainty of the block is 0.35 ns for setup and 0.05 ns for hold,
and cell and net delays are derated by 5%.

========================  ========  ===========================================
Ports                     Mode      Budget
========================  ========  ===========================================
``in_*``                  func      input delay at most 5.2 ns, at least 0 ns
``out_*``                 func      output delay at most 4.6 ns, at least 0 ns,
                                    10 fF load
``scan_in``               func      as ``in_*``
``scan_out``              func      as ``out_*``
``rst_n``                 func      at most 5 ns to the reset synchronizer, no
                                    hold check
every input except        shift     input delay at most 10 ns, at least 0 ns
``clk``, ``rst_n``,
``scan_en``,
``test_mode``
every output              shift     output delay at most 10 ns, at least 0 ns,
                                    10 fF load
========================  ========  ===========================================

In both modes the inputs are driven by ``sky130_fd_sc_hd__buf_2``. The
scan ports carry no data in mode ``func`` and the functional ports none in
mode ``shift``, but each keeps a budget so that no endpoint is left
unconstrained.

=========================================  ==============  ==============
Slack in the block (ns)                    Base            ECO
=========================================  ==============  ==============
setup, func, ss_100C_1v60                  +0.312          +0.312
hold, func, ff_n40C_1v95                   +0.039          +0.039
setup, shift, ss_100C_1v60                 +17.53          +17.53
worst port margin of the timing models,    +2.992          +2.993
setup, func, ss_100C_1v60
worst port margin of the timing models,    +0.080          +0.080
hold, func, ff_n40C_1v95
=========================================  ==============  ==============

The slacks are from the whole sign-off runs on the release layouts (Release
run 1.3.1), and the port margins from the release run's hand-off checks of
both sets, all at ``scan_in``. The margins are low by up to the clock tree's spread
(`Hand-off check`_).

Reset and test
--------------

``rst_n`` may be asserted at any time without regard to the clock. Its
release is synchronized inside the block by two flops. The first input word
accepted after a reset is given in :doc:`interface`.

All 16,787 flops are scan flops in 16 chains, from ``scan_in[i]`` to
``scan_out[i]``: the 16,706 of the RTL and the 81 spare flops. Every chain
holds 1,049 flops except the chains on ports 4, 9 and 14, which hold 1,050,
so a load takes 1,050 shift cycles (42.0 us at 25 MHz). The lengths are
from the scan report of the base revision's layout of release 1.2
(``reports/scan_chains.rpt``), and the ECO revision keeps the same chains.
A spare flop's data input is tied low, so it captures 0. The 329 clock gates take ``scan_en`` as their test enable, so
every gated flop shifts.

==============  ===============  ======================================================
Port            Functional       Scan
==============  ===============  ======================================================
``test_mode``   0                1. The reset bypasses its synchronizer, so the tester
                                 controls the internal reset directly.
``scan_en``     0                1 to shift, 0 to capture. It also enables every clock
                                 gate, so that gated registers shift.
``rst_n``       reset            held high during shift
``clk``         86.10 MHz        ``scan_clk``, 25 MHz during shift
==============  ===============  ======================================================

Latency and rate
----------------

A block of 1,024 symbols arrives every 8,192 cycles when samples are eight
cycles apart. If a block's last sample is sampled at edge t, its first data
byte is sampled by the receiver at edge t + 15,193, data byte n at t +
15,193 + 8 n (rate 1/2) or t + 15,193 + 16 n (rate 1/4), and status byte j
at t + 15,193 + 1,024 + 8 j. The latency of 15,193 cycles is a constant of
the design (``LATENCY``). It holds for every block, at both rates and in
both revisions, and sign-off measures it with a spread of 0 cycles against
the limit of 18,432.

The frame decoder relies on this constant. ``tdec`` has no backpressure, so
the frame decoder must take every byte in the cycle in which ``out_valid``
is high. Because each packet follows its block's last sample by a fixed
time, the frame decoder can plan its own schedule from the front end's
block timing, and needs no handshake and no buffer against ``tdec``.
``out_start`` marks byte 0 of each packet and ``out_status`` the status
packets.

The front end may deliver samples 7, 8 or 9 cycles apart, as its timing
recovery jitters about a clock edge, within the rules of :doc:`interface`.
A block that ``tdec`` discards (spacing error, early ``in_sync`` or its
timing) is reported in the status packet of the next accepted block, and the
next good block is accepted, or after an early ``in_sync`` the one after it
(specification, Block acceptance).

Revisions
---------

The ECO revision scales the inner decoder's extrinsic values by 3/4
(specification, ECO revision). From release 1.2 on it is a metal-only
change of the base revision, made from the base revision's spare cells
(specification, Spare cells), so the two differ only inside the block. From
release 1.3 the base revision carries a contact on every spare pin that the
change can connect, and the ECO revision keeps every contact of the base,
so the two differ only in the masks from met1 up. Base wafers that are to
take the ECO revision must be held after the mcon contacts, before met1.
Release 1.2 needed new contacts and held the wafers after li1.

=========================================  ===========================  ===========================
Item                                       ECO against base             Run
=========================================  ===========================  ===========================
ports, pins and their order, outline,      unchanged                    ECO sign-off (frozen)
macros, clock tree, cells and their
places, fill, met5 and via4
cells added, removed, moved, resized       0, 0, 0, 0                   ECO stage of the release
                                                                        run, ECO sign-off
contacts (li1 to met1)                     all 288,695 of the base in   ECO stage and ECO sign-off
                                           place, none new              (frozen li1 and mcon)
nets with new wiring                       127 of 79,326, no other      ECO stage and ECO sign-off
                                           wire touched
GDS layers that differ (masks of the       met1, via, met2, via2,       ``make eco-mask-layers``
respin)                                    met3, via3, met4
extrinsic register to page write           +3.046 ns in the ECO         ECO stage
register, setup slack at ss                stage's report (+8.906 ns
                                           in the base)
other slack of the block, latency,         unchanged                    ECO sign-off, route and ECO
schedule, scan chains                                                   stage reports
decoded data                               fewer bit errors where five  specification, ECO revision
                                           iterations do not correct
                                           every block
=========================================  ===========================  ===========================

The list of changed GDS layers lies beside the ECO revision's hand-off set
as ``mask_layers.txt``, with the XOR area of each changed layer. It is
written by ``make eco-mask-layers``, which fails when a layer below met1
differs, mcon included, and it is not part of the set's ``SHA256SUMS``.

The changed paths run between registers, so the port arcs of the two
revisions' timing models differ only by the coupling of the new wires. The
frame decoder sees the same packets at the same times, with data bytes and
the status counts of weak and marginal decisions that may differ where the
channel leaves errors after five iterations.

Recursion equivalence
---------------------

``recursion_equivalence.txt`` holds the result of proving the recursion
modules ``tdec_inner_acs`` and ``tdec_outer_acs`` equal to their copies at
the RTL freeze (specification, RTL freeze), on the revision's RTL and on its
routed netlist. It lists the recursion register groups with a verdict for
each and ends with ``RECURSION EQUIVALENT`` or ``RECURSION FAIL``. ``make
recursion-equivalence`` writes it into the set of the build folder.

=========  =========================  ==========================================
Revision   Verdict                    Run
=========  =========================  ==========================================
base       ``RECURSION EQUIVALENT``   hand-off check of the base set in the
                                      release run of 1.3.1 (``eb04eefd...``)
ECO        ``RECURSION EQUIVALENT``   hand-off check of the ECO set in the
                                      release run of 1.3.1 (``154ae5fb...``)
=========  =========================  ==========================================

Hand-off check
--------------

``make handoff-check`` opens the base revision's set and ``make
eco-handoff-check`` the ECO revision's, as they lie. Neither makes any file
of the set, so a missing or stale file shows as a miss. The check
(``flow/handoff_check.py``) reports item by item and lists the files that
it opened and those that it did not.

* Set. Every file of the set is present and not empty, and every checksum
  in ``SHA256SUMS`` matches.
* LEF against GDS. The LEF outline equals the GDS boundary, and no GDS shape
  lies outside it. Every LEF pin has a label of its name on its layer inside
  its rectangle, and every pin rectangle is covered by a pin shape. Every
  routing layer that the GDS draws (li1 to met5) lies under LEF obstructions
  or pins. The layer numbers are read from the platform's KLayout
  technology.
* Liberty against SDC. In each timing model ``clk`` is a clock pin, and its
  minimum period and pulse width fit the clock of each mode. Every input
  with a budget in ``tdec_func.sdc`` has setup and hold arcs to ``clk``,
  and every output with a budget a rising-edge arc. The margins to the
  budgets of each SDC are taken at every clock slew of the model's tables,
  with the worst data slew and the SDC's output load.
* Netlist against SPEF. Every net of the netlist's top module on two pins
  or more has one ``*D_NET`` in each SPEF, no ``*D_NET`` names another net,
  and the ``*PORTS`` directions are those of the netlist. Nets on a single
  pin are listed apart.
* Ports. The port names and directions of the netlist, the LEF and each
  timing model agree, and the supply pins of the LEF are the ``pg_pin``
  groups of each timing model.
* Recursion equivalence. The file ends with ``RECURSION EQUIVALENT``.

The SDC files name one register's clock pin for the mean clock arrival,
and the check requires that register in the netlist. The timing models do
not give the arrival at that pin, so the margins take the model's latest
tree path where a later arrival is worse and its earliest where an earlier
one is worse. They are low by up to the tree's spread, and they leave out
the clock uncertainty. The SDC files are read with every command replaced
by a recorder, and a file that sources another file counts as a miss,
because a new user cannot read it.

The check prints ``HANDOFF PASS`` and exits 0 only when every item passed.
It exits 1 on a miss (``HANDOFF FAIL``) and 2 on a file or line that it
cannot read or on a crash (``HANDOFF ERROR``). ``make handoff-check-demo``
copies the base set to ``build/handoff-demo``, moves the LEF pin
``in_valid`` 5 um north and drops one net from the tt_025C_1v80 SPEF, and
requires exit 1 with both misses. It then garbles a line of the
ff_n40C_1v95 timing model and requires exit 2, and last it puts the
layout's placement blockages back into a copy of the GDS on layer 14/0,
which is no layer of the technology, and requires exit 1 with that miss.
Every layer of the GDS, in every cell, must be one of the kit's layer map
(``sky130A.lyp``).

=========  ==========================================  ===============================
Set        Result                                      Run
=========  ==========================================  ===============================
base       ``HANDOFF PASS``, nothing left unopened     ``make handoff-check`` in the
                                                       release run
ECO        ``HANDOFF PASS``, nothing left unopened     ``make eco-handoff-check`` in
                                                       the release run
=========  ==========================================  ===============================

The single-pin nets without parasitics are listed as notes: 1,372 in the
base set (77 of the logic and the 1,295 pad nets of the spare outputs) and
1,274 in the ECO set, whose 98 used pads joined the scaler's nets. Before the hand-off SDC files named their
reference register, both sets failed with two misses, because the SDC files
sourced the sign-off tool's helper.
