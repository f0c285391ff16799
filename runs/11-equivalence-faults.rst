Recursion equivalence and the equivalence checks on faulty copies
=================================================================

The hand-off sets now carry the recursions' equivalence results, and both
equivalence checks that the project writes around the recursions and the
ECO have been seen to fail on a faulty input. The recursion check fails in
its RTL proof, and the ECO check in its check of the scaler cells. On the
whole netlist the equivalence checker decided neither fault.

Runs
----

All runs are on the layouts of commit 8bbb955 (routed DEF sha256
``b3ebaa25...``, ECO ``02a55146...``), base netlist ``route.v`` sha256
``9d33b542...``, ECO ``2cc8d2dc...``.

* ``make recursion-equivalence`` and ``make eco-recursion-equivalence``,
  also run by ``make views`` and ``make eco``.
* ``make -o build/flow/route.odb recursion-equivalence-fault``: the frozen
  inner recursion with one operand changed (``ge13`` compares
  ``candidate[2]`` in place of ``candidate[1]``), 16 min 50 s.
* ``make -o build/eco/route.odb eco-equivalence-fault``: the ECO netlist
  with one ``sky130_fd_sc_hd__inv_1`` added on
  ``u_inner_siso.u_scale2.scaled[0]``, 17 min 9 s.

Recursion equivalence
---------------------

The result file (``recursion_equivalence.txt`` in each set) holds two proofs
for each revision. The present ``tdec_inner_acs`` and ``tdec_outer_acs``
are proved equal to the copies frozen at commit f76b0fa
(``tests/recursion/frozen``), for both values of ``BACKWARD`` that the
design uses, by Yosys: SAT on a miter for the inner recursion, which has no
state, and register correspondence with induction for the outer one. The
routed netlist is then proved equal to the revision's RTL with the frozen
copies in place of the present files.

========================  ====================  ====================
Proof                     Base                  ECO
========================  ====================  ====================
inner ACS, RTL            EQUAL (both values)   EQUAL (both values)
outer ACS, RTL            1,245 of 1,245        1,245 of 1,245
                          points, both values   points, both values
routed netlist            EQUIVALENT, 552 of    EQUIVALENT, 552 of
                          552 points, 27 s      552 points, 36 s
recursion registers       2,064 bits in 39      2,064 bits in 39
                          words                 words
verdict                   RECURSION EQUIVALENT  RECURSION EQUIVALENT
========================  ====================  ====================

The checker's report names only the compare points that differ, so the
recursion registers are found by name in the reference and the netlist and
counted as proven because the whole check is.

With the changed operand::

  tdec_inner_acs   BACKWARD=0  DIFFERENT   SAT on a miter, no state (yosys sat -prove)
  tdec_inner_acs   BACKWARD=1  DIFFERENT   SAT on a miter, no state (yosys sat -prove)
  checker verdict: INCONCLUSIVE (exit 2), 999 s
  RECURSION FAIL
  netlist proof: no difference shown, the checker did not decide
  FAULT FOUND: tdec_inner_acs differs in the RTL proof, and the check fails

A branch index changed in a copy of the backward outer recursion also
failed, by induction and by a counterexample four cycles from zero states.

ECO equivalence
---------------

The faulty ECO netlist was first given to the same job as ``make
eco-equivalence``. As in the earlier fault test (ECO revision layout), the
checker did not decide::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The inverted bit reaches a compare point only after the inner SISO has
written the scaled value back through its buffers, and the search found no
relation between the registers. Two more settings of the job, with the reset
named and with the reset mode, were also undecided after about 1,500 s.

``make eco-equivalence-fault`` therefore also cuts each scaler's 38 cells
out of the netlist and proves them against ``tdec_extrinsic_scale`` alone.
Both scalers of the ECO netlist are EQUIVALENT, and the faulty copy is not::

  Found difference for PO: scaled[0] (index 0)
  diagnosis: points that differ, with registers paired by name or behaviour (1): scaled[0]
  Verdict: NOT-EQUIVALENT (exit 1)
  FAULT FOUND: u_inner_siso.u_scale2.scaled[0]

Not done
--------

The checker has not decided a fault of one bit in the recursions or the
scalers on the whole netlist in 1,800 s, so the whole-netlist proofs are
shown to pass on the real netlists but not to fail on a faulty one. The
outer ACS's RTL proof pairs registers by name, so a retimed rewrite of it
would fail that proof even if it were correct.
