Release 1.2: both revisions from a fresh clone
==============================================

A fresh clone of commit 8a3a1b2, beside the checkout so that sign-off
compared the lock, with an empty build folder, ran the release target once,
uninterrupted::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

It rebuilt both revisions from the committed files, signed off all four
levels with the release bars, ran the project's own scripts on both
revisions and built both hand-off folders, and exited 0 after 43.2 minutes
on 15 cores (CI's run of the same commit overlapped its first seven
minutes)::

  SIGNOFF PASS cfr_pass: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS cfr_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS cfr_pass_eco: 31 passed; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS cfr_top_eco: 32 passed; not applicable: antenna, rebuilt
  own checks: 15 of 15 pass      (base revision)
  own checks: 15 of 15 pass      (ECO revision)

The record check passed at every level against ``runs/signoff.csv``, as did
the goals (logic power, setup and hold at every level; cells added, removed,
moved and resized at 0 for the ECO pass), the frozen check of both ECO levels
(at the pass: base layers, clock tree but for the eight round flops' clock
pins, ports, pins, pin order, outline, and the layers V6 to V9 and M7 to M9)
and the levels check of both tops. The ECO pass's faults check caught all
four of its faults: ties rounded downward (bench), a spare moved
(frozen), a used spare left on its tie (equivalence), and the release-only
round flop left off its chain (own scan check). ``signoff/pending`` does not
exist: nothing is open.

Compared with the README: the four final DEFs are byte for byte those of the
figures (the layouts of commit 4284378, record ``spare-cells``), and the four
GDS files hold the same geometry by KLayout's layout comparison. Every figure
in the four sign-off reports (87, 100, 92 and 105 figures) equals the one in
the reports behind the README, apart from ``rtl_simulation_s``, the
simulator's wall time. Both hand-off folders hold their 24 files and a list of
them with sizes and checksums; the spare lists of the ECO pass show 128 spares
used. Commit 8a3a1b2 differs from 4284378 in the records, documents, the gate
proofs, the own equivalence check of the ECO revision (which reads a copy of
the netlist with the round flops under their registers' names), a map file
that the ECO stage writes beside its layout, and the fault patches.

Two earlier release runs did not finish. The first, of commit f7742e2 in a
folder away from the checkout, gave SIGNOFF PASS at ``cfr_pass`` with the lock
check not applicable, and was stopped so that the lock would be compared. The
second, of the same commit beside the checkout, failed ``cfr_pass_eco``'s
faults check: the fault patch ``eco_spare_moved`` no longer applied, since the
ECO stage's register map had moved its context. Commit 8a3a1b2 mends the
patch; every fault patch was then tried with ``patch --dry-run`` and the ECO
pass's faults check passed alone before this run.

CI, ``.ci/run`` in a fresh clone of 8a3a1b2 with an empty HOME, passed all
five steps in 6.8 minutes alongside the release run (and in 6.6 minutes on
f7742e2).
