Release 1.4: the ECO in five masks, all eight levels
====================================================

Release 1.4 changes one thing against release 1.3: the rounding ECO of both
grades is drawn on M1, V1, M2, V2 and M3 alone, on the unchanged base
revision (record ``eco-masks``). Release 1.3's ECO changed eleven masks, M1
to M6 and V1 to V5, which its README listed as a weakness; that item is
closed here. The RTL, benches (locked again, as they stand at release 1.3),
model, limits, constraints, base-revision stages and spare plan are release
1.3's.

Base revision
-------------

The base revision's build at commit 4eb0eef gives the final DEFs of release
1.3 byte for byte, by sha256 against the release 1.3 run's build::

  cffa2bc47fcfe44f...  cfr_pass/6_final.def
  a4a371ef04d6c767...  cfr_top/6_final.def
  830ae7b9130360c1...  cfr_pass_fast/6_final.def
  2afa533cb6ae8011...  cfr_top_fast/6_final.def

The ECO tops keep the base tops' DEFs as before. With ``eco_routing open``
the ECO's routing stage writes release 1.3's ECO pass DEF byte for byte at
both grades (514e9491... standard, c849f92a... fast), so the eleven-mask way
stays buildable for comparison.

Sign-off with ``--record``
--------------------------

Sign-off with ``--record`` ran on each of the eight levels in turn, the ECO
levels again at commit 4eb0eef after the segment split (the base levels ran
from commit fb8d35f on; the files that they read are the same)::

  SIGNOFF PASS cfr_pass: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS cfr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS cfr_pass_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS cfr_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS cfr_pass_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS cfr_top_eco: 31 passed; not applicable: antenna, rebuilt, record
  SIGNOFF PASS cfr_pass_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS cfr_top_fast_eco: 31 passed; not applicable: antenna, rebuilt, record

No figure of the four base levels changed in ``runs/signoff.csv``. The
figures of the ECO levels that changed, with release 1.3's in brackets:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - standard
     - fast
   * - ECO pass setup at SS, ps
     - +25.7 [+27.1]
     - +22.7 [+23.1]
   * - ECO pass hold at FF, ps
     - +6.5 [+6.5]
     - +9.9 [+9.9]
   * - ECO pass logic power, mW
     - 6.331 [6.328]
     - 7.412 [7.408]
   * - ECO pass signal wire, um
     - 139,129 [138,937]
     - 138,026 [137,817]
   * - ECO top hold at FF, ps
     - +8.4 [+8.4]
     - +13.0 [+13.0]
   * - ECO top power, mW
     - 250.65 [250.64]
     - 280.23 [280.21]

The faults checks of both ECO passes caught all four faults that run while
working (ties rounded downward, a spare moved, a used spare left on its tie,
and the routing let onto M4, which sign-off's frozen check caught). The goals
of both ECO passes (0 cells added, removed, moved and resized; setup) pass.
The first whole run of the fast ECO pass, before the segment split, failed its
parasitics check on one net (record ``eco-masks``).

The own checks of both ECO revisions pass 15 of 15 (``make own-checks-eco``
and ``make own-checks-eco GRADE=fast`` on the same layouts): flat setup +18.9
and +14.7 ps against +15 and +10, flat hold +4.4 and +10.0 ps, the full
equivalence proofs of both final netlists, the scan shift through 369 to 372
flops a chain, and the spare maps (128 and 132 spares used, every window
still holding a free spare of each generic type). ``make handoff`` and ``make
handoff GRADE=fast`` rebuilt the four hand-off folders.

Release run
-----------

A fresh clone of commit f33dae1, beside the checkout so that sign-off
compared the lock, with an empty build folder, ran the release target once,
uninterrupted::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

It exited 0 after 94.2 minutes on 15 cores (CI's run of the same commit
overlapped its first ten minutes)::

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

The record check passed against ``runs/signoff.csv`` at every level, as did
the goals, frozen, levels and lock checks. The faults checks of both ECO
passes caught all five of their faults, the release-only round flop left off
its chain and the routing let onto M4 among them. All four hand-off folders
(``build/handoff/base``, ``build/handoff/eco``, ``build/handoff_fast/base``,
``build/handoff_fast/eco``) hold their 24 files and a list of them.

Compared with the record runs: the eight final DEFs are byte for byte the
same (the four base DEFs are also release 1.3's), and the eight GDS files
hold the same geometry by KLayout's layout comparison; the ECO passes read
+25.7 and +22.7 ps of setup and +6.5 and +9.9 ps of hold, as recorded.

CI, ``.ci/run`` in a fresh clone of f33dae1 with an empty HOME, passed all six
steps in 9.6 minutes.
