Integration notes
=================

``tdec`` is delivered as a hard macro with its GDS, LEF abstract, Liberty
timing views for the three corners, gate-level netlist, SPEF and the SDC of
both modes. ``make views`` writes them under ``build/flow/handoff/``. The
functional behaviour at the ports is given in :doc:`interface`.

The ECO revision ``tdec_eco`` has the same ports, outline, pins, clock tree
and macros, and its views come with ``make eco`` under
``build/eco/handoff/``. Its timing views differ only on the paths through
the extrinsic scalers, inside the block, so the chip's floorplan and clock
tree serve both revisions.

Placement and pins
------------------

The block is a rectangle with its inputs ``in_*`` on the west edge, its
outputs ``out_*`` on the east edge, and ``clk``, ``rst_n``, ``test_mode``,
``scan_en``, ``scan_in`` and ``scan_out`` on the south edge. Signal pins are
on met2 (south) and met3 (west and east). The block should be placed with its
west edge towards the front end and its east edge towards the Reed-Solomon
frame decoder. Signals inside the block use met1 to met4, and its power grid
uses met4 and met5, so the chip must not route over the block.

Supplies
--------

========  ========  =====================================================
Net       Voltage   Pins
========  ========  =====================================================
vccd1     1.8 V     met5 strap ends on the west and east edges
vssd1     0 V       met5 strap ends on the west and east edges
========  ========  =====================================================

The chip's grid joins the block at these strap ends. The block's own static
drop is measured from them at the workload's power, with 5 mW counted for
each SRAM. The drop of the chip's grid up to these pins adds to the block's
own, so the two together must stay within the chip's budget.

Clock and reset
---------------

``clk`` is the only clock. It runs at 86.10 MHz (eight times the symbol rate)
in functional operation and at 25 MHz for scan shift. Both ports of every SRAM
are clocked by ``clk``. The tree inside the block starts at the ``clk`` pin
between ``u_sym2`` and ``u_ext2``, and the Liberty views give its insertion
delay, which the chip's clock tree must balance against the front end's and
the frame decoder's registers.

``rst_n`` may be asserted at any time without regard to the clock. Its
release is synchronized inside the block by two flops, so it needs no timing
at the chip level beyond the bound in the SDC. The first input word accepted
after a reset is given in :doc:`interface`.

Port timing
-----------

The budgets count from the mean clock arrival at the block's registers.

=====================  ========  ============================================
Ports                  Mode      Budget
=====================  ========  ============================================
in_*                   func      input delay at most 5.2 ns, hold 0 ns,
                                 driven by sky130_fd_sc_hd__buf_2
out_*                  func      output delay at most 4.6 ns, hold 0 ns,
                                 10 fF load
scan_in                shift     input delay at most 10 ns
scan_out               shift     output delay at most 10 ns, 10 fF load
=====================  ========  ============================================

Test
----

All flops are scan flops in 16 chains, ``scan_in[i]`` to ``scan_out[i]``,
shifted with ``scan_en`` and ``test_mode`` high. ``scan_en`` also enables
every clock gate. ``test_mode`` bypasses the reset synchronizer, so that the
tester controls the reset directly. The chain lengths are listed in
``build/flow/reports/scan_chains.rpt`` after layout.

Latency and rate
----------------

A block of 1,024 symbols arrives every 8,192 cycles, and its first data byte
leaves exactly 15,193 cycles after its last sample, at both code rates. The
frame decoder can rely on this constant.

The front end may deliver samples 7, 8 or 9 cycles apart, as its timing
recovery jitters about a clock edge, within the rules of :doc:`interface`.
A block that ``tdec`` discards (spacing error, early ``in_sync`` or its
timing) is reported in the status packet of the next accepted block, and the
next good block is accepted.
