Top run: final sign-off of the base revision
============================================

This is the top of ``top-scan-ring`` with its two fixes: the bound of
``core_rst_n`` in shift mode and the M7 straps in step with the passes. It
was built on the routed pass's views from ``pass-final``, and the whole
sign-off passed::

  signoff run signoff/cfr_top.toml --record --out build/signoff/cfr_top -j 14

  PASS  crossings    9 of 9 items passed, 61 s
  PASS  slack        42 of 42 items passed, 72 s
  PASS  bench        16 of 16 items passed, 198 s
  PASS  gatesim      24 of 24 items passed, 206 s
  PASS  mutants      2 of 2 items passed, 396 s
  PASS  ir           2 of 2 items passed, 423 s
  PASS  drc          3 of 3 items passed, 808 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: ... cell_area_um2=1181 power_mw=275.89 period_ns=0.8888
           setup_slack_ns=0.028423 hold_slack_ns=0.013306 ...
  SIGNOFF PASS cfr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run took 13.6 minutes on 14 jobs, most of it in DRC.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - this run
   * - setup slack at SS, TT, FF (func)
     - +28.4, +265.6, +319.8 ps
   * - hold slack at SS, TT, FF
     - +35.2, +22.7, +13.3 ps
   * - setup slack in shift mode, SS
     - +520.5 ps
   * - clock latency, skew, worst clock slew
     - 266 ps at SS, 8 ps, 20.6 ps
   * - IR drop, VDD and VSS
     - 0.53%, 0.50% (limit 1%)
   * - power at SS, workload run
     - 275.9 mW, with 45.42 mW for each pass
   * - coverage, lines and branches
     - 99.8%, 99.6%
   * - mutants, all and control
     - 26 of 30, 20 of 20
   * - cells after synthesis, routed
     - 5,330, 9,085

Four mutants survived: the lowest bit of one lane product in pass 5, the
``scan_mode`` bypass of the core reset synchronizer, bit 15 of pass 0's held
threshold, and bit 5 of a peak key in pass 4. Coverage misses one line and one
branch, in ``cfr_dac_stage`` line 36.

What was not checked: as at the pass, there are no antenna rules and no LVS
deck, and LVS traced the passes to their pins only. The DRC deck ran on 151 of
the die's 752 windows and did not judge 63,287 markers in 15 rules that stock
blocks also break. Timing reads the passes through their Liberty views; the
own script ``flat_timing`` times both levels together. The proof of the final
netlist left 9 of 4,208 compare points (input-stage products) to 20,000 random
cycles. The reset entry of ``core_rst_n`` in shift mode is taken on its
written reason and not searched.
