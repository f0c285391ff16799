Mutants and coverage on the first full RTL
==========================================

Run: ``signoff run signoff/tdec.toml --only coverage,mutants -j 3`` on the
RTL of the commit that added the four-state reset check, with the ten
testbench runs of ``tests/cases``.

=====================  ===========  =====
Check                  Result       Bar
=====================  ===========  =====
line and branch        pass         90%
coverage
mutants, all modules   28 of 30     85%
                       caught
mutants, control       19 of 20     70%
                       caught
=====================  ===========  =====

Three mutants survived. Each was read against the RTL to find an input
sequence that makes it change an output, and none exists, so no test can
catch them and the testbench was left as it is.

* ``tdec_outer_siso.sv``, window limit in ``period < windows`` raised by
  four. The extra input writes and warm-up steps fall after the last window
  of a pass. The backward recursion reads each input entry in the step that
  overwrites it, so it still sees the old value, and the next pass rewrites
  every entry before its first read. A side-by-side simulation of the
  original and mutated SISO over about 330 passes per seed (seeds 3, 5 and
  7) showed no difference on any output while its valid was high. This is a
  simulation, not a proof.
* ``tdec_scheduler.sv``, bit 2 of ``next_slot`` stuck at 0 in the discard
  count's slot select. The slot never exceeds 10, so the select differs
  only for slot values that cannot occur. A k-induction run of the scheduler
  alone (depth 4) proved the two invariants and the equality of the
  original and mutated enables. That proof was run once and is not part of
  the repository.
* ``tdec_dfe_feedforward.sv``, ``group_valid`` stuck at 1. The feedforward
  sum is read in the clock where it is complete. The mutant only adds in
  idle clocks after that read, and the next sequence's first group clears
  the sum. A side-by-side simulation over about 46,000 symbols per seed
  (seeds 3 and 8) showed no difference.

Mutants 0, 101 and 104 of the draw were replaced because the check proved
them equivalent.
