Clock balance on the kit's extraction
=====================================

The base revision of release 1.3 missed the clock report's register spread
at ss_100C_1v60: 0.306 ns against the target of 0.3 ns (record Release run
1.3). This record gives the layouts that closed it, built by ``make`` in
the working build folder with 8 threads. The RTL, constraints, outline,
macros, pins, spare cells and the contacts on spare outputs are those of
release 1.3; only the route stage's clock balance changed.

Cause
-----

The route stage balanced the routed tree on the router's own extraction,
which the clock report does not read: the report reads the hand-off SPEF
files, extracted by OpenRCX with the kit's rules, as sign-off extracts. On
the release 1.3 layout the balance ended at 0.328 ns on the router's
figures, and the clock report read 0.306 ns. The arrivals of every
register clock pin at ss_100C_1v60 on the OpenRCX SPEF of that layout were
written out by a script of this session (not kept) and grouped by driver:

* The 69 registers more than 0.14 ns after the mean all hang behind delay
  buffers that the tree stage's balance (on a trial global route) or the
  route stage's (on the router's extraction) had put in while their
  branches were early. The latest, ``u_outer_siso.g_store[0].row1[*]``,
  sat behind ``clock_delay7302``, a ``clkbuf_16`` that drives 11 registers
  and adds 0.25 ns, fed by a leaf buffer that drives nothing else, and
  behind single-pin ``clkbuf_1`` delays at 0.16 to 0.18 ns after the mean.
* The balance never took such a buffer out. A late branch could only be
  sized up, sized up inside or lifted, so for the branch of
  ``clock_delay7302`` each round could only size up the leaf buffer in
  front of it, which did not help; the balance's last round on the release
  1.3 layout took 1,753 such changes back and kept 16.

Change
------

After the balance on the router's extraction, the route stage runs the
balance once more in a mode of its own (``extracted`` in
``flow/clock_balance.tcl``). The router places and routes each round's
edits as before; the stage then writes a DEF, OpenRCX extracts the slow
corner from it with the hand-off views' script and rules, and the session
reads that SPEF for the slow corner before the round is judged. Its window
is 0.12 ns on both sides of the mean, and a round stands only if the
spread does not grow. Where late branches still carry the balance's own
delay buffers, a round only takes those out (the highest one of each late
branch, one branch of each parent, and every single-pin buffer); once such
a round keeps nothing, the rounds size, lift and delay as before.

Layouts
-------

Each row is one ``make route`` and ``make clock-report`` on the working
build, from the same global route as release 1.3:

=============================================  ===========  ==================================
Balance on the kit's extraction                ss spread    Rounds
=============================================  ===========  ==================================
none (release 1.3)                             0.306 ns     \-
buffers taken out in the same rounds as the    0.294 ns     13 buffers out in round 1; round 2
other changes, one branch of each parent                    taken back (spread 0.2934 against
                                                            0.2939, more time outside)
as above, single-pin buffers beside others     0.294 ns     61 out in round 1; round 2 taken
of the same parent                                          back in the same way
rounds of buffers only, then the other         0.272 ns     61, 15, 38 and 14 buffers out in
changes (commit e20f73b)                                    rounds 1 to 4; round 5: 3 sized
                                                            up, 1 delayed; 11 extractions
=============================================  ===========  ==================================

The clock report of the layout of commit e20f73b::

  corner         registers    mean     min     max  spread      late spread SRAM off      SRAM pin
  ss_100C_1v60       16787   4.336   4.221   4.494   0.272 PASS       0.286    0.136 PASS u_ext3.u_macro/clk1
  tt_025C_1v80       16787   2.402   2.309   2.492   0.183 PASS       0.192    0.088 PASS u_ext0.u_macro/clk1
  ff_n40C_1v95       16787   1.599   1.526   1.676   0.149 PASS       0.157    0.065 PASS u_ext0.u_macro/clk1
  CLOCK REPORT PASS

The latest register is now ``u_outer_siso.g_alpha[10].alpha[10]`` and the
earliest ``u_outer_siso.forward_address[0]``. The hand-off views of that
layout (``make views``) read setup +0.313 ns at ss_100C_1v60 and hold
+0.039 ns at ff_n40C_1v95, as in release 1.3 (+0.313 and +0.039); the
route stage's own report, on the router's extraction, reads +0.182 ns and
+0.065 ns. The stage's routed DEF has sha256 ``eb04eefd...``; it was made
twice, before and after a change of comments only, and the clock report
and the balance's report were the same both times.

The tt and ff spreads and the SRAM pins were not targeted by the change;
the balance times only the slow corner on OpenRCX.
