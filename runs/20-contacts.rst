Contacts on spare outputs and a metal-only ECO on held contacts
================================================================

In release 1.2 the ECO revision needed 127 new mcon contacts, at the spare
outputs that it used and at rewired inputs where the router chose another
access point than the base's tie route. Its respin needed the mcon mask,
and the sign-off command's frozen li1 item failed. From release 1.3 the
base revision carries a contact on every spare output, and the ECO
revision reaches every li1 pin through the contact that the base has on it
(specification, Contacts on spare outputs and Metal-only ECO). This record
gives the layouts made on the way, in the working build folder with 8
threads (6 for the ECO stage). The RTL, constraints, outline, macros, pins
and spare cells are those of release 1.2.

Pads on the base
----------------

The global route stage draws the pads after its last legalization. On the
base layout of commit feaeb9e its report reads::

  pads 1295, each an L1M1_PR_C contact on an inner track
    at the router's access point 307, at another track crossing 805, on a track off the crossings 183
  pad check: 1295 pads, 0 failures

and the route stage's check after the repairs on the routes
``pad check: 1295 pads, 0 failures``. The router's own access point left
the contact's li1 square overhanging the pin for 296 of the 1,295 outputs,
so the pad went to the nearest track crossing or track point where the
square lies inside the pin. A first version placed pads at the router's
access point on any track: 796 of them came on an outer track and needed
the lengthened pad, which blocks a neighbouring pin's contact on the same
track, so only the inner tracks are taken now. The router left no
violation with the pads in place. ``make pad-check-demo`` moves the pad of
``spare_g000_inv_1_0`` Y by 0.46 um west::

  pad check: 1295 pads, 1 failures
    spare_pad_spare_g000_inv_1_0_Y: contact at 78100 80665 outside pin spare_g000_inv_1_0 Y
  PAD MOVE FOUND: the check passes the base and fails the moved pad

The pads were first a contact ``L1M1_PR`` with a separate met1 square. The
ECO revision's whole sign-off on those layouts (commit 1818b5b) passed 29
checks, DRC, LVS and the frozen check with li1 and mcon among them, but
failed on routing::

  FAIL  routing      5 of 6 items passed, 1529 s
        fail rules/Metal_Spacing/met1: 276 in .../routing/violations.txt: spare_c_tie_0_low and spare_pad_spare_c_inv_1_10_Y at 1041.215 577.747 um, ...

DEF writes the separate square as a special path of width 0.29 um between
its edges, and the violations stand between pads and the tie routes beside
them, which the router had kept clear of the square as drawn. A checker
that extends a special path by half its width at each end reads the pad
0.58 um tall. The KLayout deck passed. The pad is now the one via
``L1M1_PR_C``, whose met1 is the square, with no separate shape.

Scan order at the ECO site
--------------------------

A first version took the 16 extrinsic registers out of their chains at the
scan stitch. That changed the global placement of the place stage, and the
gathering point and spare cluster moved from 1031.49 580.88 to 1012.10
576.69 um, away from their places of release 1.2. The move went after the
gathering in the place stage. There it failed first (``drives 0 scan
inputs``), because the timing-driven placement had put inverter pairs and
a ``bufinv_8`` on chain links, and it now follows the links through any
cell with one input and one output. Put in one chain as one run, the 16
registers left the chains between 1,035 and 1,065 flops, and the
floorplan check of CI failed on the scan balance. The registers of each
chain now form one run in that chain. The place stage's report reads::

  scan chain 3: 1 gathered registers as one run ahead of u_inner_siso.g_history_row\[12\].word\[6\]$_DFF_P_, 104.8 um from the gathering point
  scan chain 4: 15 gathered registers as one run ahead of u_inner_siso.g_history_row\[16\].word\[5\]$_DFF_P_, 210.4 um from the gathering point
  cluster at 1031.49 580.88: 16 registers gathered, 177 cells, 14 ties, farthest 26.8 um (limit 50.0)

A comparison of the routed DEF with release 1.2's finds all 1,473 spare
cells and all 62 pins in the same places. The chains hold 1,049 or 1,050
flops, as in release 1.2.

ECO revision
------------

The ECO stage was built up over four layouts, each of which showed one more
fault before or in the sign-off command:

* The pads of the spare outputs taken were first moved to the new nets as
  special wiring. The route session's DEF reader then made those 98 nets
  special, and the router left them open (``98 signal net(s) marked special
  stay as they are``), which also showed as 152 minimum-area violations on
  the lone terminals. The pads now go into the regular wiring of the new
  nets.
* The router left one met1 spacing violation between the contacts of A1
  and A2 of ``spare_c_o21ai_1_21``, 0.12 um apart, which the base tie route
  had joined as one net and the scaler put on two. A spare whose input
  contacts lie closer than the met1 spacing is now left out of the
  assignment. On the release 1.3 base this is one spare,
  ``spare_g011_o21ai_1_7``.
* With that spare left out, its two contacts stayed on the rerouted tie
  net and the router left a notch between them. Contacts of one net closer
  than the spacing are now held as one group, under one terminal, and the
  merge joins them with a met1 patch.
* The first whole sign-off of the ECO revision failed on one antenna
  (``u_inner_siso.u_scale2.scaled[0]`` on met3 at
  ``u_interleaver._290_/B2``, ratio 585.81 against 400). The route session
  cannot see the gates, since their pins stand off the nets there, and the
  last session had reported the violation without failing. That session
  now bridges antennas on the changed nets to a higher layer, with every
  other net under dont_touch, and fails on any violation left.

On the base of commit feaeb9e the stage reads::

  ECO: 463 base contacts held, 0 of them in groups, 98 pads merged, 0 met1 pins
  ECO: 98 spares taken, 127 nets changed
  463 contacts held as terminals
  [INFO GRT-0302] Inserted 6 jumpers for 6 nets.
  cells added    0
  cells removed  0
  cells moved    0
  cells resized  0
  nets changed   127 of 79453 (routed here 127)
  contacts in the base  288949
  contacts in the ECO   288949
  in the same place     288949
  gone from the base    0
  new in the ECO        0
  CONTACTS SAME

The router left no violation, and the antenna check after the bridges is
empty. Every scaler cell came from the cluster, 98 of the 1,473 spares,
with the same counts by type as in release 1.2.

``make eco-contacts-demo`` shows the stage's checks failing on bad input::

  moved: exit 1
  gone from the base    1
  new in the ECO        1
  dropped: exit 1
  gone from the base    1
  new in the ECO        0
  CONTACT CHANGE FOUND: the comparison fails on a moved and on a missing contact
  met1 pin spare_g000_fa_1_9 A: 0 contacts needed, passes
  li1 pin spare_g000_inv_1_0 A: 1 base contacts, passes
  li1 pin spare_g001_inv_1_0 A without its tie route: fails (li1 pin spare_g001_inv_1_0 A of net spare_g001_low has no contact in the base layout)
  PIN CHECK FOUND: met1 pin and contacted li1 pin pass, li1 pin without contact fails

The tie nets that lose pins are routed again with the contacts of their
remaining pins held, where the plan kept the rest of their wiring. The tie
routes run from pin to pin through the contacts, so cutting back the
branch of a removed pin would mostly cut the net as well, and only met1
and above change either way.

The extrinsic-to-page-write paths, from ``u_inner_siso.u_llr.ext*`` to
``u_interleaver.page_write_x*``, on the router's extraction
(``reports/eco.path_before.rpt`` and ``eco.path_after.rpt``):

==============  =============  =============  =============  =============
Corner          1.2 before     1.2 after      1.3 before     1.3 after
==============  =============  =============  =============  =============
ss_100C_1v60    8.680 ns       1.998 ns       8.906 ns       3.054 ns
tt_025C_1v80    9.940 ns       6.281 ns       10.072 ns      6.861 ns
ff_n40C_1v95    10.458 ns      8.164 ns       10.544 ns      8.501 ns
==============  =============  =============  =============  =============

Hold after the change is +1.539, +0.744 and +0.443 ns. The worst path
starts at ``ext1[2]``, whose output slew is now 0.49 ns (1.34 ns in release
1.2). Six spare gates take 3.0 ns, the ``buf_8`` output buffer 0.41 ns, and
the page-write side, with its repair buffers from the base and the
``a22o_1`` of the write multiplexer, 3.2 ns. The capture clock arrives
0.40 ns before the launch clock. The slack is 1.1 ns better than in release
1.2 and still below the plan's 4 ns. With all 16 registers as one run in
one chain (the unbalanced version) it was +2.844 ns.

The list of changed GDS layers on these layouts::

  mask list: met1.drawing 68/20, via.drawing 68/44, met2.drawing 69/20, via2.drawing 69/44, met3.drawing 70/20, via3.drawing 70/44, met4.drawing 71/20
  verdict: PASS, 7 of 53 compared layers differ, all at or above met1

Clock report
------------

The rebuilt base missed the clock report's register spread at
ss_100C_1v60: 0.343 ns with the balance on the routes as in release 1.2.
The latest register, ``u_outer_siso.g_alpha[19].alpha[31]`` behind its
window row's clock gate and a ``clkbuf_8`` that drives 0.155 pF, stayed
0.23 ns after the mean through all ten rounds, while the earliest were
left 0.12 ns before it. The early window went from 0.10 to 0.06 ns (commit
af6f487). Trials on the way:

==========================================  ==========  ==========  ==========
Balance on the routes, layout               ss spread   tt spread   ff spread
==========================================  ==========  ==========  ==========
release 1.2 (late 0.08, early 0.10)         0.294 ns    0.179 ns    0.131 ns
1.3, one run, late 0.08, early 0.10         0.343 ns    0.189 ns    0.136 ns
1.3, one run, late 0.08, early 0.06         0.304 ns    0.183 ns    0.142 ns
1.3, one run, late 0.08, early 0.04         0.306 ns    0.178 ns    0.138 ns
1.3, one run, late 0.06, early 0.04         0.364 ns    0.204 ns    0.152 ns
1.3, runs by chain, late 0.08, early 0.06   0.306 ns    0.190 ns    0.149 ns
==========================================  ==========  ==========  ==========

The last row is the release layout, where the latest register is
``u_outer_siso.g_store[0].row1[24]`` (0.180 ns after the mean) and the
earliest ``u_outer_siso.forward_branch[39]`` (0.126 ns before it). Its
spread at ss_100C_1v60 misses the target of 0.3 ns by 0.006 ns; tt and ff and every SRAM clock pin (0.132 ns
at ss, target 0.2 ns) pass. The balance's rounds are judged on the
router's extraction, where the same layout reads 0.328 ns at the end of
the route stage, and the narrower windows did not carry over in a steady
way, so no further setting was tried.
