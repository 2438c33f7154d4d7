Release 1.0: both revisions from a fresh clone
==============================================

A fresh clone of commit b744f9f, with an empty build folder, ran the release
target once, uninterrupted, alone on the machine::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

It rebuilt both revisions from the committed files, signed off all four
levels with the release bars, ran the project's own scripts on both
revisions and built both hand-off folders, and exited 0 after 42.5 minutes
on 15 cores::

  SIGNOFF PASS cfr_pass: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cfr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS cfr_pass_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cfr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  own checks: 13 of 13 pass      (base revision)
  own checks: 13 of 13 pass      (ECO revision)

The record check passed at every level (16, 19, 16 and 19 figures against
``runs/signoff.csv``), as did the goals at every level, the frozen check of
both ECO levels and the levels check of both tops. The four final DEFs are
byte for byte those of the README's figures (the layouts of commit c038c0a),
and the four GDS files hold the same geometry, cell for cell, by KLayout's
layout comparison; their bytes differ only in the time stamps. Every figure
in the four sign-off reports equals the one in the reports behind the README,
apart from ``rtl_simulation_s``, the simulator's wall time. The base and ECO
hand-off folders each hold their 22 views and a list of 22 lines with sizes
and checksums. The rounding runs of both benches include the phase above zero
threshold (run ``rounding-threshold``)::

  NOTE rounding at T = 4328: scalars of 33219 to 39381 in magnitude, fewest rows of one lane and kind 13 (ties) and 2 (511 and 513)
  cfr_top_tb: rounding at T = 6447, fewest rows of one lane and kind 9 (ties) and 6 (511 and 513)

Commit b744f9f differs from the layouts' commit only in the benches, their
records and CI: the benches were made quick to compile (run
``bench-compile``), both rounding tests run again above zero threshold, the
top bench states its time scale, and the ECO copies of the benches run in
their base mode (run ``eco-bench-base``).

Three earlier release runs in this form passed or were stopped. A run of
commit e0ea791 was stopped during the top's sign-off, after ``cfr_pass`` had
given SIGNOFF PASS, so that the release run would be of the commit with the
new benches. Runs of commits 02b5efb and 07149ed passed in the same way,
every level and both sets of own checks, in 42.7 and 44.5 minutes, with the
same figures; the benches changed after each, so the run was repeated.

The first attempt
-----------------

A fresh clone of commit 212cc5d, with an empty build folder, ran the release
target::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

It rebuilt both revisions. The four final DEFs came out byte for byte equal
to those of the figures in the README (runs ``base-outline`` and
``eco-final``). The base revision passed at both levels with the release
bars, and the project's own scripts passed on it, 13 of 13::

  SIGNOFF PASS cfr_pass: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cfr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own checks: 13 of 13 pass

The two ECO sign-offs then stopped at once, every check with the same error::

  ERROR design       0 of 1 items passed, 0 s
        error run: design: there is no file build/eco/cfr_pass.json
  SIGNOFF FAIL cfr_pass_eco (not signed off): 1 passed; failed: design, bench, ...

The design descriptions of the patched copy were written only by the target
``eco-sources``, which ``make signoff`` reached later, through the own checks.
In a working folder they had always been there. The own checks of the ECO
revision then passed 12 of 13; ``ir_sum`` failed, as it should, because the
ECO sign-off reports had no IR result. The hand-off folders of both revisions
were built, 22 views each with their lists. The whole target took 57.6
minutes on 15 cores, while CI ran on another clone beside it.

Commit 3cd97d7 makes ``eco-layouts`` depend on ``eco-sources``. Pulled into
the same clone, the two ECO sign-offs and the IR sum ran again::

  signoff run signoff/cfr_pass_eco.toml --release --out build/signoff/cfr_pass_eco -j 14
  SIGNOFF PASS cfr_pass_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff run signoff/cfr_top_eco.toml --release --out build/signoff/cfr_top_eco -j 14
  SIGNOFF PASS cfr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  ir_sum PASS VDD 1.04 + 0.53 = 1.57%, VSS 1.00 + 0.50 = 1.50% against 3%

The two runs took 35.5 minutes on 14 jobs, with the record, frozen, levels
and goals checks passing and the figures of ``eco-final`` unchanged. So every
level of both revisions gives SIGNOFF PASS with the release bars, and the own
scripts pass on both, from one fresh clone, but that was not yet one
uninterrupted ``make signoff``. The run at the head of this record is.

CI (``.ci/run`` on another fresh clone of commit 212cc5d, with an empty HOME)
passed all five of its steps, the ECO revision's bench checks among them::

  ci: 5 passed, 0 failed
  real	37m38.831s

It ran beside the release target, so its 37.6 minutes say little about the
20-minute aim. Run alone on a fresh clone of commit c313db3, it passed again,
5 of 5, in 28.8 minutes on 15 cores, which missed the aim. The bench step,
with coverage and mutants of both levels and the new rounding tests, took 16
minutes, and the ECO's bench step 11, against 6.5 minutes for all of CI
before the rounding tests and the ECO step came in. Nearly all of it was the
benches' compile time. After the fix of run ``bench-compile``, CI alone on a
fresh clone of commit 02b5efb passed 5 of 5 in 6.7 minutes.
