Gate proof of the scalar units
==============================

The proof ``assembly`` of ``make gate-proof`` compares the gated peak finder,
scalar units and selection of release 1.1 with the RTL of release 1.0. On the
real multipliers it stayed undecided at the first clock edge, for 25 minutes
on z3 and 20 minutes on yices, so ``make gate-proof`` failed (record
``power-recovery``).

To find the cause we cut the cone down to one scalar unit against its 1.0
copy, in a harness outside the checkout, with the candidate flag made from a
free key. We checked one rising clock edge from a state that meets the
invariant and has the stage-5 flag set, so that the stage-5 registers of both
releases are equal outright. The stage-6 registers after that edge were still
open after 15 minutes on z3, and yices and ABC's ``bmc3`` had no answer after
about 4 minutes, when we stopped them. With only the scale and element
registers of stage 6 as the goal the check passed at once, and with one
16 x 17 bit product (``partial_low_i``) as the only goal z3 was still open
after 150 seconds. The solvers bit-blast both copies of a multiplier and do
not find that they agree, even when their operands are given as equal.

The fix makes every multiplication in the model an uninterpreted function of
its width. ``checks/gate_proof/uninterpreted_multiply.py`` rewrites the model
that Yosys writes and is passed to SymbiYosys as its SMT checker
(``--smtbmc``). The verification document ("Clock gates") says why the claim
stays the same. The one-edge check of a scalar unit then passed in under a
second, and the whole proof passed at depth 3 in 3 min 33 s and at depth 2
in 1 min 22 s. Depth 2 was kept. Because the abstraction could hide a wrong
gate on a multiplier stage, ``make gate-proof-bad`` got a fourth copy with the
stage-6 gate one cycle early, and every failing trace is now replayed on the
model with the real multipliers.

From the proof's log (``build/gate_proof/assembly.log``)::

   engine_0.basecase: uninterpreted multipliers: 4 of width 21, 28 of width 32
   engine_0.basecase: Status returned by engine for basecase: pass
   engine_0.induction: Status returned by engine for induction: pass
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

and from ``make gate-proof-bad``::

   failed assertion assembly_proof._witness_.check_1358 at assembly.sv:271.5-271.24 step 1
   gate-proof-bad stage6 PASS: the wrong gate was found (assembly, trace replayed with real multipliers)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - before
     - after
   * - one edge of one scalar unit, stage-6 registers
     - open after 15 minutes (z3)
     - PASS in under 1 s
   * - ``assembly``
     - undecided after 25 minutes (z3)
     - PASS in 1 min 16 s (depth 2)
   * - ``make gate-proof``
     - FAIL, 2 of 3 proofs
     - PASS, 3 of 3, in 1 min 23 s
   * - ``make gate-proof-bad``
     - 3 wrong gates found
     - 4 wrong gates found, each trace replayed with real multipliers, in 26 s

What the proofs leave out is unchanged. They start from any pair of states
that meets the invariant rather than from a reset, they hold ``scan_en`` at 0,
and the threshold stages of the framing are in none of them.
