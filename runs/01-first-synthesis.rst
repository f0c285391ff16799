Synthesis and the feedback length
=================================

Run: ``make synth`` at commit 15f82a9, on the RTL frozen at f76b0fa with
``FB_TAPS`` 48. The netlist is byte-identical in every build folder made
from this commit (sha256 ``60b1aa0c...``). The unit counts come from
``reports/synth_units.rpt``, written by the floorplan stage before any
cell is added, which counts the netlist by the first part of each instance
name.

Cells by unit
-------------

The planned counts are those of the architecture before any RTL. The plan
counted the byte packer with the scheduler and the clock gates with their
units.

==========================  ========  ============  ===========
Unit                        Planned   Synthesized   Area (um2)
==========================  ========  ============  ===========
inner SISO                  22,000    30,683        319,947
outer SISO                  10,000    19,739        197,489
equalizer                   9,000     10,200        114,522
scheduler and byte packer   2,000     6,102         51,376
interleaver                 3,000     377           4,743
ingress                     1,000     233           3,065
SRAM wrappers with macros   1,000     57            1,423,914
top, reset synchronizer               28            220
total                       48,000    67,419        2,115,277
==========================  ========  ============  ===========

The scheduler has 723 cells and the byte packer 5,379. The SRAM wrappers
hold the seven macros and 50 cells. The unit report ends::

  u_sym2                          7     203393.4
  total                       67419

Synthesis counted 16,455 registers. With ideal clocks and wires estimated by
fanout, before any repair, it reported a worst setup slack of -4.287 ns and
a total of -2,251.9 ns at ss_100C_1v60, which placement and repair closed
(Placement).

Feedback length
---------------

``FB_TAPS`` may be 48 to 96 in steps of eight, and was to be set after the
first synthesis to bring the block nearest 38,000 cells (review finding R6).
Each step of eight taps moves about 350 cells by the plan's estimate, so no
accepted length comes within 29,000 cells of the target, and the smallest,
48, comes nearest. Neither the function nor the window lengths were cut.

The two SISOs, the equalizer and the byte packer are above their planned
counts, mostly in window storage and the LLR trees. The ingress, the
interleaver and the wrappers are below theirs. The sign-off size check
passed on this netlist in the whole sign-off run (Whole sign-off of the
frozen RTL), and
the outline was derived from the synthesized area with scan flops
(specification, section Floorplan).

Not measured
------------

The synthesis that set ``FB_TAPS`` (commit ff5e3af) was made on an earlier
equalizer, which later commits made smaller. Its netlist and reports were
not kept, and no synthesis at the planned 64 taps was kept either, so the
350 cells a step is the plan's estimate and was not measured here.
