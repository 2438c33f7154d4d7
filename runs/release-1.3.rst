Release 1.3: both grades and both revisions from a fresh clone
==============================================================

A fresh clone of commit 3482df7, beside the checkout so that sign-off
compared the lock, with an empty build folder, ran the release target once,
uninterrupted::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

It built and signed off the standard grade and then the fast grade, each with
both revisions, the project's own scripts and the hand-off folders, in 93.2
minutes on 15 cores (CI's run of the same commit overlapped its first nine
minutes). It exited 2, because the two fast tops cannot pass the release bars
while their one locked-bench run fails::

  SIGNOFF PASS cfr_pass: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS cfr_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS cfr_pass_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS cfr_top_eco: 32 passed; not applicable: antenna, rebuilt
  own checks: 15 of 15 pass      (standard grade, base revision)
  own checks: 15 of 15 pass      (standard grade, ECO revision)
  SIGNOFF PASS cfr_pass_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF FAIL cfr_top_fast (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS cfr_pass_fast_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF FAIL cfr_top_fast_eco (not signed off): 28 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt
  own checks: 15 of 15 pass      (fast grade, base revision)
  own checks: 15 of 15 pass      (fast grade, ECO revision)

At a release nothing may be open, so the rows of ``signoff/pending`` count as
failures. The fast tops fail on exactly those rows: the top bench's
``+test=pass_rules`` at 0.8 ns, which fails on its own stimulus ("no
coefficient gives the lane product residue"), and the gate-level runs,
coverage and mutant checks that need it (record ``speed-grade``). Every other
check of the fast tops passed, the record, goals, levels and frozen checks
included. At the six other levels the record check passed against
``runs/signoff.csv``, as did the goals, the frozen checks of the four ECO
levels, the levels checks of the tops, and the faults checks: the ECO passes
of both grades caught all four of their faults (ties rounded downward, a
spare moved, a used spare left on its tie, and the release-only round flop
left off its chain).

Compared with the README: the eight final DEFs are byte for byte those of the
figures (the layouts of commit 022e4f5, record ``speed-grade``), and the
eight GDS files hold the same geometry by KLayout's layout comparison. Every
figure in the eight sign-off reports equals the one behind the README, apart
from ``rtl_simulation_s``, the simulator's wall time, and the standard tops'
``mutants_percent``: 93.3% (28 of 30) at the release, where the locked top
bench alone binds, against 96.7% (29 of 30) while working, where the extra
top bench also counts (record ``top-mutant-invalid-swap``). All four hand-off
folders (``build/handoff/base``, ``build/handoff/eco``,
``build/handoff_fast/base``, ``build/handoff_fast/eco``) hold their 24 files
and a list of them with sizes and checksums.

CI, ``.ci/run`` in a fresh clone of 3482df7 with an empty HOME, passed all six
steps, the fast pass's placement, stop checks, equivalence proof and early
sign-off among them, in 8.75 minutes alongside the release run.

All eight levels
----------------

The fast tops were held back by the top bench, not by the design. At 0.8 ns
with seed 1 the rounding sets of ``+test=pass_rules`` drew a clipping scalar
for which the coefficient search had no answer, and the run stopped before
the design was compared. Both benches now follow the random search with a
complete one where all its draws miss (record ``coefficient-search``).
Every run that passed before draws the same stimulus, and the fast tops' top
bench, its gate-level runs, coverage and mutants now run at 0.8 ns. The
invalid-swap test of the extra top bench became ``+test=invalid_swap`` in the
top bench, run as the last test of ``+test=held_writes`` (record
``top-mutant-invalid-swap``), so pass 0's inverted invalid-swap reset is
caught at a release as well. These two changes are the only ones in the
benches since 3482df7, each in its own commit (ba1227b and 4c80d39), and
``signoff/pending`` is gone.

Sign-off with ``--record`` then ran on each of the eight levels in turn at
commit 54e653a, on the layouts of 022e4f5, and every level gave SIGNOFF PASS.
No recorded figure changed. The checks that the bench changes reach:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - bench runs, gate-level runs
     - lines, branches
     - mutants, all
     - mutants, control
   * - ``cfr_pass``, ``cfr_pass_fast`` and their ECO levels
     - 12, 24
     - 98.9%, 98.5%
     - 27 of 30
     - 20 of 20
   * - ``cfr_top``, ``cfr_top_eco``
     - 12, 24
     - 99.8%, 99.6%
     - 29 of 30
     - 20 of 20
   * - ``cfr_top_fast``, ``cfr_top_fast_eco``
     - 12, 24
     - 99.8%, 99.6%
     - 29 of 30
     - 20 of 20

The one survivor at the top is ``read_enable_stage17`` stuck at 1 in pass 1,
which changes power only. The eight runs took 92.5 minutes one after the
other, 14 to 17 minutes for each top.

A fresh clone of commit 54e653a, beside the checkout, then ran the release
target once more with an empty build folder::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

It exited 0 after 92.1 minutes on 15 cores::

  SIGNOFF PASS cfr_pass: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS cfr_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS cfr_pass_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS cfr_top_eco: 32 passed; not applicable: antenna, rebuilt
  own checks: 15 of 15 pass      (standard grade, base revision)
  own checks: 15 of 15 pass      (standard grade, ECO revision)
  SIGNOFF PASS cfr_pass_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS cfr_top_fast: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS cfr_pass_fast_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS cfr_top_fast_eco: 32 passed; not applicable: antenna, rebuilt
  own checks: 15 of 15 pass      (fast grade, base revision)
  own checks: 15 of 15 pass      (fast grade, ECO revision)

The record, goals, frozen, levels and faults checks passed at every level
where they apply, and the ECO passes of both grades caught all four of their
faults. The eight final DEFs are byte for byte those of the runs with
``--record``, the eight GDS files hold the same geometry by KLayout's layout
comparison, and every sign-off figure is the same apart from
``rtl_simulation_s``. The tops' mutant share at the release is 29 of 30 at
both grades, by the top bench alone. All four hand-off folders were built,
each with its 24 views and spare lists and a list of them.

A first try of this run stopped at ``cfr_top`` when the build disk filled up
("No space left on device" in the DRC, mutant and fault checks), because
build folders of earlier releases and trials were still on it. They were
deleted, and the run above was started again from an empty folder.

CI, ``.ci/run`` in a fresh clone of 54e653a with an empty HOME, passed all six
steps in 8.8 minutes.
