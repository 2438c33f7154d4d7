Both levels: sign-off of the base revision under the outline goals
==================================================================

The locked limits gained a goal on ``die_area_um2`` at each level, the
outline that the specification's 54% utilization gives: at most 9,200 um2 for
``cfr_pass`` and 72,800 um2 for ``cfr_top``. The base revision's layouts did
not change. ``make layouts`` rebuilt them from the scripts of commit
ff640ea to the DEFs of commit bca2b46, and both levels ran the whole sign-off
with ``--record`` and then with ``--release``, one at a time, with the
benches of commit b1cf04a::

  signoff run signoff/cfr_pass.toml --release --out build/signoff/cfr_pass -j 8
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... die_area_um2=9115.8 core_area_um2=8683.9 cell_area_um2=3659.9 ...
           setup_slack_ns=0.024087 hold_slack_ns=0.012893 ...
  SIGNOFF PASS cfr_pass: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  signoff run signoff/cfr_top.toml --release --out build/signoff/cfr_top -j 10
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... die_area_um2=72121 core_area_um2=70782 cell_area_um2=1181 ...
           setup_slack_ns=0.028423 hold_slack_ns=0.013306 ...
  SIGNOFF PASS cfr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record runs wrote the same figures as before, so ``runs/signoff.csv`` is
unchanged. The pass's release run took 9.3 minutes on 8 jobs and the top's
18.1 minutes on 10.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - limit
     - ``cfr_pass``
     - ``cfr_top``
   * - die area
     - 9,200 and 72,800 um2
     - 9,115.8 um2
     - 72,121 um2
   * - setup at SS, hold at FF
     - 0
     - +24.1, +12.9 ps
     - +28.4, +13.3 ps

The cell-plan row of ``signoff/pending`` was dropped in the same change. The
locked ``cells`` of each level is a ceiling of twice its estimate, and no
measured figure misses it. The paths that bind each level are given in the
final records ``pass-final`` and ``top-final``, section "What binds".
