Pass run: final sign-off of the base revision
=============================================

Both levels were rebuilt from a clean build folder with the flow's stage
scripts shared between the levels. The pass's DEF, GDS content and timing
views came out identical to those of ``pass-macro-grid``, and the whole
sign-off passed::

  signoff run signoff/cfr_pass.toml --record --out build/signoff/cfr_pass -j 14

  PASS  coverage     3 of 3 items passed, 34 s
  PASS  bench        14 of 14 items passed, 61 s
  PASS  slack        36 of 36 items passed, 84 s
  PASS  clocks       10 of 10 items passed, 219 s
  PASS  gatesim      22 of 22 items passed, 251 s
  PASS  mutants      2 of 2 items passed, 268 s
  PASS  drc          3 of 3 items passed, 283 s
  PASS  ir           2 of 2 items passed, 309 s
  figures: ... cell_area_um2=3659.9 power_mw=45.421 period_ns=0.8888
           setup_slack_ns=0.024087 hold_slack_ns=0.012893 ...
  SIGNOFF PASS cfr_pass: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 5.2 minutes on 14 jobs and wrote the pass's figures into
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - this run
   * - setup slack at SS, TT, FF (func)
     - +24.1, +128.4, +165.6 ps
   * - hold slack at SS, TT, FF
     - +28.7, +19.6, +12.9 ps
   * - setup slack in shift mode, SS
     - +5,657 ps
   * - clock latency, skew, worst clock slew
     - 155 ps at SS, 20 ps, 27.3 ps
   * - IR drop, VDD and VSS
     - 1.04%, 1.00% (limit 2%)
   * - power at SS, workload run
     - 45.42 mW, 34.85 mW of it in the macros
   * - coverage, lines and branches
     - 98.8%, 98.6%
   * - mutants, all and control
     - 27 of 30, 19 of 20
   * - cells after synthesis, routed
     - 22,707, 25,059

Four mutants survived. Three change the clamp of the scaled product in
``cfr_scalar_unit`` (lines 146 to 149), which no run reaches, and one keeps
``stat_bypass`` through a reset. Lines 146 to 149 are also the only lines and
branches that coverage misses.

What was not checked: the kit has no antenna rules and no LVS deck, so LVS
traced the GDS's metal to the cells' pins and extracted no device. The DRC
deck ran on 36 of the die's 98 windows and did not judge 15,419 markers in 12
rules that stock blocks also break. The memory macros are black boxes without
layout, and every figure through them rests on their typical-only views. The
proof of the final netlist against the RTL left 832 of 9,308 compare points
(lane products) to 20,000 random cycles. The placed netlist is proved equal to
the RTL in full by ``make pass-check``.
