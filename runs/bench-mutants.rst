Benches: tests for the surviving mutants
========================================

The whole sign-off runs ``pass-final`` and ``top-final`` passed with eight
surviving mutants. Each got a better test or an argument that no input can
catch it, and both levels were then signed off again on the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - survivor
     - what catches it now
   * - pass 106, ``reset_n`` stuck at 1 for ``stat_bypass``
     - every pass run now checks the reset values of ``stat_active_bank``
       (0), ``stat_bypass`` (1), the status pulses and the ``out_`` flags
       from the second edge that samples ``core_rst_n`` low. The mutant
       delays ``stat_bypass`` by one cycle and ``+test=reset`` catches it.
       The test also resets a few cycles after a swap into an uncommitted
       bank
   * - top 11, the ``scan_mode`` bypass of the core reset synchronizer
     - ``+test=scan_reset``: a ``core_rst_n`` pulse with ``scan_mode`` at 1
       must clear ``dac_valid`` from the first core edge, a read during it
       gets ERROR, and every register reads its reset value afterwards
   * - top 3, bit 0 of one lane product in pass 5
     - ``+test=pass_arithmetic``: coefficients put every lane's Q sum one
       below a carry out of its ten fraction bits and the output on a DAC
       rounding step, so that one unit in the lowest product bit reaches the
       DAC in either revision
   * - top 24, bit 15 of pass 0's held threshold
     - ``+test=pass_arithmetic``: thresholds of 32,768 and more with elements
       between the threshold less 32,768 and the threshold
   * - top 25, bit 5 of a peak key in pass 4
     - ``+test=pass_arithmetic``: 16 vectors a pass of three to six
       candidates whose squared magnitudes are equal or within 80
   * - pass 1, 15, 17, the clamp of ``scaled`` in ``cfr_scalar_unit``
     - none can. A candidate's key is its own squared magnitude m, above
       T squared, so the scaled product is 2 rho T v / sqrt(m) in units of
       the result, with |v| at most sqrt(m), T below sqrt(m) and rho, the
       table's error factor, at most 1.000387. Its size stays below 65,564,
       far inside the clamp at 262,143, and even with T and T squared out of
       step it stays below 131,122. A non-candidate has key 0 and gives 0

Sign-off takes at most 12 runs of a bench, and the top bench then had 14. The
runs ``+test=pass_rules`` and ``+test=held_writes`` now run two tests each.
With ``pass_settings`` ahead of ``pass_arithmetic`` the second test's aim
check failed (no vector corrected), because it relies on the state that
``start_up`` leaves, so ``pass_arithmetic`` runs first.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - pass mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 20 of 20
   * - top mutants, all and control
     - 26 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - pass coverage, lines and branches
     - 98.8%, 98.6%
     - 98.8%, 98.6%
   * - top coverage, lines and branches
     - 99.8%, 99.6%
     - 99.8%, 99.6%

The whole sign-off passed again at both levels on the same layouts, the top
twice: once with the first new tests (29 of 30 mutants caught) and once more
with the fixes below (30 of 30)::

  SIGNOFF PASS cfr_pass: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cfr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check now compares each run with ``runs/signoff.csv`` and passes.
The changed runs drew one new survivor at the top, mutant 14: the test enable
of pass 5's settings clock gate stuck at 1, so that the settings registers
load on every edge. A threshold write that lands inside a vector then splits
the vector between the old and the new value, and no run put elements between
the two thresholds after such a split. The test ``settings_split`` does, at
every pass and every offset of the vector grid, and it fails on that fault in
any of the six passes (``BENCH FAIL: 12 mismatches in test settings_split``
with the fault in pass 5). A draw of mutants with it caught 30 of 30 and 20 of
20, survivor 14 among them.

Two faults of the bench itself came out on the way. Inside one run,
``pass_settings`` followed ``pass_arithmetic``, whose marker had left bank 1
active, so its loads were refused and no vector was corrected: the test
passed while checking almost nothing. Both resets are now held between the
tests of one run, and ``pass_rules`` corrects 1,226 vectors, about the sum of
its three tests alone. And the top bench read its operator images without
noticing a missing file, because the two-state simulator reads missing words
as zeros: run from another folder, ``pass_settings`` passed with no vector
corrected. Each image's words are now counted, and a missing or short image
fails the run.

The new tests ran on the RTL in the bench check and on both netlists in the
whole sign-off. The argument for the clamp was also checked on 200,000 random
legal elements and thresholds with the RTL's arithmetic, where the scaled
product reached at most 65,537.

The top bench's two copies of its set-up lines (in ``r3_resets`` and
``scan_reset``) were folded into one task before the last whole sign-off of
the top.

With these benches, ``signoff run --release`` passed at both levels on the
same layouts::

  SIGNOFF PASS cfr_pass: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cfr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
