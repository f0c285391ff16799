Power recovery
==============

Release 1.1 puts the decoders' storage behind clock gates, in the order
of the specification's section Clock gating and power, and judges each
step by sign-off's power check on a routed layout. Each layout was built
by ``make`` from the RTL of the step with the flow of its time, and its
power checked with ``signoff run signoff/tdec.toml --only power`` (``make
power-check``), tt_025C_1v80, the testbench's ``workload`` run.

Steps
-----

=====================================  ==========  ========  =========================
Layout                                 Power (mW)  Change    Flow
=====================================  ==========  ========  =========================
release 1.0 (release run)              151.16                release 1.0
forward window row gates (286808c)     138.13      -13.03    release 1.0
history rows (c997576)                 131.17      -6.96     release 1.0
byte packer row gates (f674e90)        127.13      -4.04     gates at sink centres,
                                                             outline held
idle gating of both SISOs (7eac54c)    119.68      -7.45     as above
=====================================  ==========  ========  =========================

The history rows were kept, because the layout with them drew 7.0 mW less
than the one without, net of the 64 gates, 76 flops and 2,090 multiplexer
bits of the two taps. After the four steps the block was 8.3 mW under the
goal, so the plan's further means were not tried.

The layout of 7eac54c against release 1.0, from ``flow/power_breakdown.py``
with both runs' instance tables (sign-off's share-out of the clock tree over
the pins below it, as in Power breakdown of release 1.0)::

  Kind                      Before mW  After mW  Change mW
  registers                 51.10      27.26     -23.84
  clock tree                22.52      14.47     -8.05
  combinational             17.73      17.80     +0.07
  other buffers             2.08       2.43      +0.35
  SRAM (Liberty)            22.73      22.72     -0.00
  SRAM (limits' allowance)  35.00      35.00     +0.00
  total                     151.16     119.68    -31.48

  Unit           Before mW  After mW  Change mW
  u_inner_siso   50.04      23.00     -27.04
  u_equalizer    17.32      17.17     -0.14
  u_outer_siso   12.99      10.46     -2.53
  u_byte_packer  5.60       2.28      -3.32

The release layout's own tables are in the record Release run 1.1.

Clock tree
----------

The gates broke the register clock spread. With 329 gates, the tree
builder misjudges the delay behind each gate, so every gated branch comes
out early or late as a whole, in its own direction: the byte packer's rows
(8 registers a gate) early by up to 0.32 ns, the outer SISO's window rows
(48 registers behind two buffer levels) late by up to 0.27 ns. The idle
gates, each with hundreds of registers, raised the builder's skew from
266 to 333 ps. The clock report of the layout of 7eac54c read::

  corner         registers    mean     min     max  spread
  ss_100C_1v60       16706   4.444   4.120   4.712   0.592 FAIL
  tt_025C_1v80       16706   2.463   2.269   2.604   0.335 FAIL
  ff_n40C_1v95       16706   1.639   1.505   1.729   0.224 PASS

The balance step after the tree could not mend this. It worked on a window
of 0.03 and 0.05 ns around the mean, so that hundreds of branches changed
in each round, and it took a whole round back when the spread grew at all,
even where the time outside the window fell by a third. It could also not
reach a single early register whose driver served others in the window.

Fixes, tried on that layout from its placement, in the order tried
(spread at ss_100C_1v60; the tree stage's figure is on the trial global
route, the routed one from the clock report on OpenRCX parasitics):

==================================================  ==========  ======
Change                                              Tree stage  Routed
==================================================  ==========  ======
gates at the centre of their sinks, old balance     0.630       0.592
window of 0.12 ns, rounds kept when the spread      0.277       0.377
falls or grows by at most 0.03 ns while the time
outside the window falls, early single registers
delayed on their own pin
as above, with the tree's skew limit at 0, so that  0.277       0.358
the repairs after the tree keep it
as above, with each round in a trial of the         0.288       0.356
router, so that a round taken back leaves the
routes and parasitics exactly as they were
==================================================  ==========  ======

The last row is the flow of release 1.1. Other changes made things worse
and were left out:

* the balance after the repairs and the legalization of the tree stage
  instead of before them (0.300 at the tree stage, 0.402 routed);
* a second balance in the global route stage (0.331 there, 0.386 routed);
* the router's own option to copy clock gates (937 copies, 0.610 at the
  tree stage);
* gates copied by the flow where they drive more than 32 or 64 registers
  (0.341 and 0.666 at the tree stage);
* buffers put in front of each early gate before the balance (0.306 at the
  tree stage, with copies above 32 registers);
* the tree repair after the tree judged by skew alone (0.657 at the start
  of the balance, against 0.584);
* the router's repair of the routed tree by skew alone (its first round
  made no gain and was undone).

On that layout the routed spread at ss_100C_1v60 stayed 0.056 ns above
the target of 0.3 ns. The tree stage's balance reaches 0.288 ns on the trial global
route, but the routed tree comes out wider by about 0.07 ns in every
variant, and its tails are then spread over many groups, not one. The
spread at tt_025C_1v80 (0.220 ns) and ff_n40C_1v95 (0.165 ns) and the SRAM
clock pins (0.142 ns at most) met their targets. Sign-off's own clock
checks (port register skew at most 0.5 ns, clock slew) do not depend on
this target.

Pins
----

The hand-off check of the layout with all four steps compared the die,
the macros and the pins with the routed DEF of release 1.0 (``make
check-floorplan OUTLINE_REFERENCE=...``) and found 49 of 62 pins moved,
although the die and the macros were the same. The pin placer places each
side's pins by the netlist, and the gated RTL changed the netlist. The
floorplan now sets every pin from the shapes of release 1.0's routed DEF
(``flow/pins.tcl``, written by ``flow/pin_positions.py``), and the check
then found no pin moved. The layouts in the tables above were made before
this change; the release layout's own figures are in the record Release
run 1.1.

With the pins of release 1.0 the layout changed, and its clock came out
worse: the tree stage's balance ended at 0.402 ns and stopped there, because
the latest registers (the outer SISO's window rows, behind gates already at
the largest size) could neither be sized up nor fed from higher up, and the
clock report read::

  corner         registers    mean     min     max  spread      late spread SRAM off      SRAM pin
  ss_100C_1v60       16706   4.349   4.205   4.661   0.456 FAIL       0.479   -0.256 FAIL u_ext0.u_macro/clk1
  tt_025C_1v80       16706   2.412   2.328   2.566   0.238 PASS       0.250   -0.140 PASS u_ext0.u_macro/clk1
  ff_n40C_1v95       16706   1.603   1.539   1.691   0.152 PASS       0.160   -0.089 PASS u_ext0.u_macro/clk1

A window of 0.08 ns took the tree stage to 0.363 ns but gave 0.441 ns
routed, with the SRAM pin 0.279 ns early, and a window of 0.12 ns early
and 0.06 ns late gave 0.443 ns at the tree stage. Neither was taken, and
the register spread and the SRAM pin at ss_100C_1v60 stay open misses of
release 1.1.

What was not done
-----------------

Each step's layout was built once, at eight threads; the figures of a
step mix the step's RTL with the flow of its time, as the table shows. No
corner other than tt_025C_1v80 was computed for power.
