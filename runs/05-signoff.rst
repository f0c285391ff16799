Whole sign-off of the frozen RTL
================================

Run: ``signoff run signoff/tdec.toml --record -j 8`` on the layout that
``make`` builds from the RTL frozen at f76b0fa (the same routed DEF as the
route record). It took 48 minutes and ended::

  PASS  lvs          238 of 238 items passed, 2822 s
  PASS  drc          3 of 3 items passed, 2883 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS tdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

An earlier whole run on the same layout, without ``--record``, had passed
every check but ``record``, because ``runs/signoff.csv`` did not exist yet.
This run wrote it, so ``record`` was not applicable here and is judged from
the next run on.

==========================  ===========================  ==================
Figure                      Value                        Limit
==========================  ===========================  ==================
setup slack, func, ss       +0.277 ns                    >= 0
hold slack, func, ff        +0.088 ns                    >= 0
setup slack, shift, ss      +17.48 ns                    >= 0
clock slew at registers     109 ps (typical)             <= 150 ps
port skew                   0.147 ns                     300 ps or 2%
power on the workload       151.8 mW (SRAMs 57.7 mW)     none
static IR drop              0.51% (9.2 mV)               <= 3%
synthesized cells           67,412                       <= 114,000
DRC markers, router         0, 0                         0
LVS                         238 of 238 items             pass
latency, spread, interval   15,129, 0, 8,192 cycles      18,432, 0, 8,192
mutants (all, control)      28 of 30, 19 of 20           85%, 70%
==========================  ===========================  ==================

What the run left out or estimated, from its notes:

* Paths through the SRAMs, their power and so the IR drop are estimates,
  because the SRAM has only a typical timing view (derated by 10%) and its
  power is the 5 mW per macro of the limits.
* Equivalence and the RTL comparison hold ``scan_en`` and ``test_mode`` at 0.
  Shift is covered by the scan shift simulation (``make scan-check``), and
  the reset bypass in ``test_mode`` is not proved.
* 13 of 49,608 compare points of the RTL comparison, in the equalizer's
  feedback sums, rest on 20,000 random cycles rather than a proof.
* Power counts no glitches, and DRC did not check density.
* Three mutants survived; the mutant record says why no test can catch them.
