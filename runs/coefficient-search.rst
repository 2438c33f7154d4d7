Rounding sets: a complete coefficient search
============================================

At 0.8 ns with seed 1 the top bench's ``+test=pass_rules`` stopped on its own
stimulus before the design was compared::

  MISMATCH 1 at 26859.373 ns (core cycle 33574): bench: no coefficient gives the lane product residue
  ...
  BENCH FAIL: 8 mismatches in test pass_rules

The rounding sets had drawn the clipping scalar -32,725 + 25,643j. For the
near-tie aims the bench needs a coefficient whose I or Q product with the
scalar has bits 9:0 at 511 (negative) or 513 (positive). The search drew a
free component in -64 to 64 and solved for the fixed component in -512 to
511. Here I and Q are congruent modulo 1024 (both 43), so the fixed value
moves one step for each step of the free one and the product keeps the sign
of its dominant term. For this scalar every free value gave the wrong sign,
and the 400 draws all missed. The draw follows the random stream, which the
bus's wait states shift with the period, so the same run passed at 0.8888 ns.
The pass bench's search has the same form.

Fix
---

Both benches keep the random search and its draws as they were. Only where
all 400 draws miss, a complete search runs. It tries every 12-bit free
component and, for each, the four 12-bit fixed components that give the
residue, and keeps the coefficient of least magnitude so that the row stays
small. A solution exists for every scalar with an odd I component. Of the four
fixed values, two are 1024 or more in magnitude and of opposite signs, and
1024 |I| exceeds 64 x 32,768 whenever |I| > 2048, so the fixed term sets the
sign for any free value in -64 to 64. The rounding sets' scalars have |I| of
17,600 or more. With the free component at 0, an odd I is enough. The
function's comment gives the same argument.

``+coefficient_search=N`` makes the top bench run the search alone and stop.
It draws N scalars as the rounding sets do (threshold, odd peak, clipping
scalar) and asks for all eight aims with both signs of the near ties, then
does the same for 80 extreme scalars (I of ±1, ±32,767 and the smallest and
largest drawn magnitudes, against Q of 0, ±1, ±32,767, -32,768 and the drawn
extremes), then prints the scalar above. ``+coefficient_search_even`` adds
the same scalar with both components made even, for which no coefficient can
give an odd residue.

Runs
----

The benches were built with sign-off's simulator options (Verilator 5.046,
the command line of sign-off's bench check) from this commit and from the
release 1.3 commit 19c1ab2, and each run of each design's list was run at
``+period_ns=0.8`` and ``0.8888`` with ``+seed=1`` to ``+seed=8``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - runs
     - before (19c1ab2)
     - after
   * - top bench, 12 runs x 2 periods x 8 seeds
     - 191 of 192 pass; pass_rules at 0.8 ns, seed 1 fails on its own stimulus
     - 192 of 192 pass
   * - pass bench, 12 runs x 2 periods x 8 seeds
     - 192 of 192 pass
     - 192 of 192 pass
   * - logs of the runs that passed before
     - 
     - the same, line for line, but the simulator's wall time

So every run that passed before draws the same stimulus, and the standard
grade's bench figures stay as they are. No run failed by comparing the
design.

The search alone, seed 1::

  coefficient search: 1000000 drawn scalars, |I| 17663 to 30607, |Q| 17717 to 30595,
    16186 of 16000000 searches past the random draws
  coefficient search: 80 extreme scalars, 16298 searches past the random draws in all
  coefficient search: scalar (-32725, 25643) aim 4, near_negative 1: coefficient (-57, 74),
    product -32257, bits 9:0 511, complete search
  coefficient search: scalar (-32725, 25643) aim 5, near_negative 1: coefficient (57, -74),
    product 32257, bits 9:0 513, complete search
  ...
  BENCH PASS

Every search found a coefficient, in 8 seconds. One search in a thousand
needs the complete one. For the scalar above, the four near-tie aims of the
negative kind need it and get coefficients of magnitude 93, with products of
±32,257 (bits 9:0 at 511 and 513 with the right signs). The other twelve aims
come from the random draws.

With ``+coefficient_search_even`` the check is seen to fail::

  BENCH FAIL: 8 mismatches in test coefficient_search

The eight are the near-tie aims of the even scalar. Its tie aims (residue
512) still find coefficients, because 256 x 25,642 is 512 modulo 1024. Note
that the search does not reject an even I as such: with an odd Q the
complete search can still reach an odd residue through the free component,
and any coefficient it returns has been checked against the residue and sign.

Not checked
-----------

The simulator's own build of the top bench (not sign-off's) passed the
release 1.3 bench at 0.8 ns with seed 1 and failed it at 0.8 ns with seed 5
and at 0.8888 ns with seed 4. It reports a
clocked block that assigns with ``=`` what another block reads on the same
``hclk`` edge (the bench's bus cycle, called at each falling ``hclk`` edge),
and it orders those differently, so its random stream drifts from sign-off's.
The runs above therefore use sign-off's build. The bench is frozen apart from
this change and the invalid-swap test, so the race stays and is listed.
