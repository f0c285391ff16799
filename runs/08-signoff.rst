Whole sign-off of the present layout
====================================

Run: ``signoff run signoff/tdec.toml --record -j 8 --out build/signoff/tdec``
on the layout that ``make`` builds at commit 0249507 (routed DEF sha256
``26a0a77f...``), with the RTL of the review cases R9 to R12. It took 56
minutes and ended::

  PASS  mutants      2 of 2 items passed, 1566 s
  PASS  lvs          236 of 236 items passed, 3228 s
  PASS  drc          3 of 3 items passed, 3358 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks ran on the same build folder and passed: the scan
shift simulation through all 16 chains (``SCAN PASS``), the four-state
reset check on the RTL and the routed netlist (``XCHECK PASS`` twice), the
floorplan check, the clock report (``CLOCK REPORT PASS``, 07-clock-skew) and
the symbol order check (``order-check: 12 passed, 0 failed``).

==========================  ===========================  ==================
Figure                      Value                        Limit
==========================  ===========================  ==================
setup slack, func, ss       +0.170 ns                    >= 0
hold slack, func, ff        +0.104 ns                    >= 0
setup slack, shift, ss      +17.13 ns                    >= 0
clock skew (sign-off)       0.265 ns                     none
clock slew at registers     126 ps                       <= 150 ps
port skew                   0.116 ns                     300 ps or 2%
power on the workload       151.1 mW (SRAMs 57.7 mW)     none
static IR drop              0.51% (9.1 mV)               <= 3%
synthesized cells           67,870                       <= 114,000
die                         2,307.36 x 1,444.32 um       none
DRC markers, router         0, 0                         0
LVS                         236 of 236 items             pass
latency, spread, interval   15,193, 0, 8,192 cycles      18,432, 0, 8,192
coverage, lines, branches   99.3%, 97.9%                 90%
mutants (all, control)      28 of 30, 18 of 20           85%, 70%
==========================  ===========================  ==================

Against the layout of the frozen RTL (05-signoff), setup slack fell from
0.277 to 0.170 ns, mostly from the clock balance step, whose timing repair
now works on a trial global route. Hold rose from 0.088 to 0.104 ns, and the
sign-off clock skew fell from 0.333 to 0.265 ns.

What the run left out or estimated, from its notes:

* Paths through the SRAMs, their power and so the IR drop are estimates,
  because the SRAM has only a typical timing view (derated by 10%) and its
  power is the 5 mW per macro of the limits.
* Equivalence and the RTL comparison hold ``scan_en`` and ``test_mode`` at 0.
  Shift is covered by the scan shift simulation, and the reset bypass in
  ``test_mode`` is not proved.
* 16 of 49,638 compare points of the RTL comparison, in the equalizer's
  feedback sums, rest on 20,000 random cycles rather than a proof.
* Static IR drop is taken with ideal supplies on the 96 met5 pin shapes of
  each rail.
* Power counts no glitches, and DRC did not check density.
* Four mutants survived, each shown unobservable by reading the RTL, not by
  the command's proof (06-review-cases and 02-mutants).

After this run, run ``rate4`` was moved from 14 to 6 dB (commit 6e41d8b),
so that its data bytes differ between the revisions. The bench, coverage,
mutants and gate simulation of both revisions were run again on it with
``--only`` and passed, with the same four mutant survivors. The other
checks do not read the case files and were not run again.
