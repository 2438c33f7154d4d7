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
