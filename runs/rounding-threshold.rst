Rounding tests above zero threshold
===================================

The pass bench's ``+test=rounding`` ran at T = 0 only. There a peak's
clipping scalar is the peak itself, so the bench could choose the scalars,
but rounding never met a scalar from the reciprocal square root except by
chance in the random runs. The test now runs a second phase: the first five
sets (ties, 511 and 513, both signs) are built again at a random threshold
from 3,000 to 9,000, with the scalars computed by the model's clipping
scalar, and only the near-zero vectors are sent. The saturation edges and the
largest product stay in the first phase, since they need full-scale scalars.
The bench draws each peak until both components of its scalar are odd, which
the tie coefficients and the residue search need. The first phase is
unchanged: its random draws and its note line are the same as before.

Runs on the benches of this change, with sign-off's checks on the layouts of
commit c038c0a (``signoff run --only``, each in its own folder)::

  NOTE rounding: fewest rows of one lane and kind 66 (ties) and 15 (511 and 513), fewest sums at one edge value in one component 36
  NOTE rounding at T = 4328: scalars of 33219 to 39381 in magnitude, fewest rows of one lane and kind 13 (ties) and 2 (511 and 513)

.. list-table::
   :header-rows: 1

   * - configuration
     - bench
     - coverage (lines, branches)
     - mutants (all, control)
     - netlist runs
   * - ``cfr_pass``
     - 15 of 15
     - 98.8%, 98.6%
     - 27 of 30, 20 of 20
     - 24 of 24
   * - ``cfr_pass_eco``
     - 15 of 15
     - 98.8%, 98.6%
     - 27 of 30, 20 of 20
     - 24 of 24

The survivors are the same three clamp mutants as before (run
``bench-mutants``). Against the wrong revision the test fails, as it did
before: with ``+eco`` on the base RTL, and without it on the ECO's RTL, each
with 40 mismatches.

Bad inputs
----------

Two scratch copies of the bench showed that the new phase fails when it
cannot make its aims. With peaks drawn so that the scalars above zero have
even components, the residue search finds no coefficient and the run fails
with 40 mismatches (``bench: no coefficient gives the lane product
residue``). With only the set of 0.5 coefficients sent above zero, the run
fails with 33 mismatches, 32 of them missed aims and the first of them::

  MISMATCH edge 1402: test did not reach its aim: positive product with bits 9:0 at 511, peak 0, even element, I, T = 4328

The whole sign-off ran on these benches later, in the release runs of
commits 07149ed and b744f9f (run ``release-1.0``), with the same note lines.

Top bench
---------

The top bench's ``+test=pass_rounding`` got the same phase (commit b744f9f).
After the sets at T = 0, the first five sets are built again at a random T
from 3,000 to 9,000, loaded as a new operator, and each pass alone takes
their near-zero vectors at that T. Every lane must again show ties that move
the DAC word and products at 511 and 513 on outputs of 1 and 2 modulo 4. The
peak draw, the set columns and the aim counts moved into the shared include,
and the runs at T = 0 print the same lines as before in both benches. In
``+test=pass_rules``, on both revisions, in the release run of b744f9f::

  cfr_top_tb: rounding at T = 6447, fewest rows of one lane and kind 9 (ties) and 6 (511 and 513)

With only one set sent above zero, a scratch copy fails with 33 mismatches,
32 of them missed aims, the first of them::

  MISMATCH 1 at 12919.373 ns (core cycle 14532): bench: no product with bits 9:0 at 511 on an output of 1 modulo 4, peak 0, even element, I, T = 8941
