Release 1.5: the one-peak derivative beside the eight levels of release 1.4
=============================================================================

Release 1.5 adds the one-peak derivative (``cfr_pass_p1``, ``cfr_top_p1`` and
their ECO revisions ``cfr_pass_p1_eco`` and ``cfr_top_p1_eco``, record
``p1-derivative``) to the eight levels of release 1.4, which stay as they
were. The sources now serve both products (``CFR_ONE_PEAK``), the benches read
``PEAKS`` as the design's choice, and the ECO stage chooses its spares by query
on the held wiring at every level.

Release run
-----------

A fresh clone of commit 0b62e8a, beside the checkout so that sign-off
compared the lock, with an empty build folder, ran the release target once,
uninterrupted::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

It exited 0 after 140.5 minutes (8,431 s) on 15 cores::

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
  SIGNOFF PASS cfr_pass_p1: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS cfr_top_p1: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS cfr_pass_p1_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS cfr_top_p1_eco: 32 passed; not applicable: antenna, rebuilt
  own checks: 15 of 15 pass      (one-peak derivative, base revision)
  own checks: 15 of 15 pass      (one-peak derivative, ECO revision)

All six hand-off folders (``build/handoff``, ``build/handoff_fast`` and
``build/handoff_p1``, each with ``base`` and ``eco``) hold their 24 files and
a list of them.

The record check passed against ``runs/signoff.csv`` at every level: the
eight levels of release 1.4 against their release 1.4 rows, which this release
did not record again, and the one-peak levels against the rows of the record
``p1-derivative``. The goals, frozen, levels and lock checks passed too, and
the faults checks of the three ECO passes caught all five of their faults.

The twelve final DEFs are byte for byte those of the record runs, and those of
the eight two-peak levels are release 1.4's::

  cffa2bc47fcfe44f...  cfr_pass          a4a371ef04d6c767...  cfr_top, cfr_top_eco
  30ccb80f7e5fbaa9...  cfr_pass_eco      830ae7b9130360c1...  cfr_pass_fast
  2afa533cb6ae8011...  cfr_top_fast, cfr_top_fast_eco
  d909415ce35e4f19...  cfr_pass_fast_eco
  572ebafead973403...  cfr_pass_p1       d831c4682e652fa1...  cfr_top_p1, cfr_top_p1_eco
  f3e50aa5dd7e1b07...  cfr_pass_p1_eco

The twelve GDS files hold the same geometry as the record runs' by KLayout's layout
comparison.

CI, ``.ci/run`` in a fresh clone of 0b62e8a with an empty HOME, passed all
eight steps (the one-peak bench runs and the one-peak pass's placement with
its stop checks and equivalence proof among them) in 557 s, alongside the
release run's first minutes.
