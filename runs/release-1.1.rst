Release 1.1: both revisions from a fresh clone
==============================================

A fresh clone of commit f1c1580, with an empty build folder, ran the release
target once, uninterrupted::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

It rebuilt both revisions from the committed files, signed off all four
levels with the release bars, ran the project's own scripts on both
revisions and built both hand-off folders, and exited 0 after 42.7 minutes
on 15 cores (CI's run of the same commit overlapped its first seven
minutes)::

  SIGNOFF PASS cfr_pass: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS cfr_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS cfr_pass_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS cfr_top_eco: 32 passed; not applicable: antenna, rebuilt
  own checks: 13 of 13 pass      (base revision)
  own checks: 13 of 13 pass      (ECO revision)

Against release 1.0's run (record ``release-1.0``) each level has one check
more: the design's faults, which are now declared. The release-only fault, a
round flop left off its scan chain, ran at ``cfr_pass_eco`` and was caught by
the own scan-shift check. The record check passed at every level (17, 19, 17
and 19 figures against ``runs/signoff.csv``), as did the goals of 1.1 (logic
power, setup and hold), the frozen check of both ECO levels and the levels
check of both tops. ``signoff/pending`` holds one project row, the pass's hold
buffers, which no check of sign-off judges.

Compared with the README: the four final DEFs are byte for byte those of the
figures (the layouts of commit 891f4aa, made in run ``power-recovery``), and
the four GDS files hold the same geometry by KLayout's layout comparison.
Every figure in the four sign-off reports (87, 100, 92 and 105 figures)
equals the one in the reports behind the README, apart from
``rtl_simulation_s``, the simulator's wall time. Both hand-off folders hold
their 22 views and a list of them with sizes and checksums. Commit f1c1580
differs from 891f4aa in the records, the tools' README and one change of the
top's detailed placement, which moves no cell on these layouts (it serves
CI's top on estimated pass views).

An earlier release run of commit 7c480d9 was stopped after ``cfr_pass`` had
given SIGNOFF PASS with the release bars, so that the release run would be of
the commit with the CI fix.

CI, ``.ci/run`` in a fresh clone of f1c1580 with an empty HOME, passed all
five steps in 6.7 minutes (alongside the release run); the run of 7c480d9
had failed the top's floorplan check on estimated views, which f1c1580 fixes.
