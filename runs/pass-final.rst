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

What binds
----------

This layout was built by ``make layouts`` with the scripts of commit bca2b46,
and the current scripts rebuild the same DEF. ``make closure-pass`` times it in
the router on the flow's own extraction (``6_final.spef``) in mode func, setup
at SS and hold at FF, and writes its tables to ``build/closure/pass`` in a few
seconds. Each corner has a session of its own, because a session that loads
both loses the FF arcs of the kit's XOR2 and XNOR2 cells and reads 12.5 ps of
hold. The constraints are read again behind the parasitics, as in the flat
timing check, so that the port budgets count from the extracted clock.

On the flow's extraction the pass has +17.5 ps of setup slack and +13.4 ps of
hold slack, as in the flat timing check, against sign-off's +24.1 and
+12.9 ps. Sign-off extracts the layout again with its own settings. With its
SS and FF parasitics (``build/signoff/cfr_pass/parasitics``) read into the
same router session instead, the pass reads +23.7 and +12.9 ps, so the
difference comes from the extraction and not from the timer.

Setup binds in the two multipliers of the scalar path (T x and (T x) r), where
most of the time goes to gates and full adders. On these paths the launch
clock arrives 23 to 30 ps after the capture clock, and pessimism removal gives
back about 20 ps of that. The four worst hold paths are scan hops, each a
flop's QN wired straight to the next SI. The fifth writes operator data into a
macro, whose 50 ps hold time comes from its typical-only view, so that figure
is an estimate.

.. list-table:: Setup at SS (ps). Clocks are launch, capture and the pessimism removed.
   :header-rows: 1
   :widths: 8 36 14 8 18 6 10

   * - slack
     - path
     - work
     - clk-Q
     - adders, gates, buffers
     - wire
     - clocks
   * - +17.5
     - ``u_framing.threshold[5]`` to ``u_scalar_even.product_q[22]``
     - T x
     - 49.4
     - 278.8, 429.0, 54.6
     - 6.2
     - 175.0, 145.5, 21.3
   * - +19.2
     - ``u_scalar_odd.root[6]`` to ``u_scalar_odd.partial_high_q[25]``
     - (T x) r
     - 49.4
     - 283.1, 420.6, 50.0
     - 4.7
     - 167.7, 141.5, 19.4
   * - +20.3
     - ``u_framing.threshold[5]`` to ``u_scalar_even.product_q[30]``
     - T x
     - 49.4
     - 278.8, 437.7, 43.1
     - 6.7
     - 175.0, 145.9, 21.3
   * - +22.0
     - ``u_framing.threshold[5]`` to ``u_scalar_even.product_q[25]``
     - T x
     - 49.4
     - 369.7, 348.0, 43.1
     - 6.4
     - 175.0, 145.8, 21.3
   * - +22.1
     - ``u_scalar_odd.root[2]`` to ``u_scalar_odd.partial_high_i[23]``
     - (T x) r
     - 48.0
     - 398.2, 289.5, 59.6
     - 9.2
     - 167.7, 144.9, 19.4

.. list-table:: Hold at FF (ps). Clocks are launch, capture and the pessimism removed.
   :header-rows: 1
   :widths: 8 40 8 10 6 18 10

   * - slack
     - path
     - clk-Q
     - buffers
     - wire
     - clocks
     - hold
   * - +13.4
     - ``g_peak[1].g_lane[1].u_lane.product_ii[7]`` to ``product_ii[9]``, SI
     - 30.6
     - none
     - 0.1
     - 94.7, 112.2, -15.1
     - 6.9
   * - +13.5
     - ``g_peak[0].g_lane[0].u_lane.product_ii[1]`` to
       ``g_peak[0].g_lane[1].u_lane.product_i[23]``, SI
     - 34.0
     - none
     - 0.2
     - 94.4, 108.2, -5.6
     - 4.5
   * - +13.6
     - ``u_delay_line.delayed_data[42]`` to ``u_scalar_select.peak1_scalar[27]``,
       SI
     - 38.3
     - none
     - 0.1
     - 90.4, 110.1, -5.6
     - 2.6
   * - +14.0
     - ``g_peak[0].g_lane[0].u_lane.product_qi[19]`` to
       ``u_scalar_select.peak0_scalar[22]``, SI
     - 42.7
     - none
     - 0.3
     - 91.2, 110.4, -5.6
     - 7.4
   * - +14.2 (estimate)
     - ``u_bank_control.load_data_reg[22]`` to ``wd_in[22]`` of
       ``g_peak[0].g_bank[0].u_op_ram``
     - 44.7
     - 13.5
     - 22.7
     - 95.0, 109.3, -5.6
     - 50.0

The ECO adds its rounding between the stage-19 lane products and the stage-20
results. The worst slack into their data pins is below. Lane (P, E) is
``g_peak[P].g_lane[E]`` and feeds components 2E and 2E+1, and stage 18 is the
worst of ``product_ii``, ``product_qq``, ``product_iq`` and ``product_qi``. The
scan inputs of all these registers hold at least 13.4 ps at FF.

.. list-table:: ECO point, worst setup at SS and hold at FF into the data pins (ps)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - registers
     - lane 0.0 or component 0
     - lane 0.1 or component 1
     - lane 1.0 or component 2
     - lane 1.1 or component 3
   * - stage 18 partial products
     - +23.2, +29.1
     - +24.6, +39.8
     - +23.3, +39.1
     - +30.1, +29.3
   * - stage 19 ``product_i``
     - +61.9, +37.8
     - +49.7, +38.5
     - +75.7, +35.7
     - +74.8, +37.3
   * - stage 19 ``product_q``
     - +73.7, +34.9
     - +107.9, +29.5
     - +48.2, +42.9
     - +73.4, +34.9
   * - stage 20 ``result``
     - +115.1, +35.9
     - +92.3, +37.1
     - +80.7, +31.1
     - +81.9, +36.5
   * - stage 21 ``out_data``
     - +379.6, +30.0
     - +365.7, +34.4
     - +354.5, +30.5
     - +382.1, +27.6

The ECO strip (x 42.510 to 45.534 um, y 8.640 to 125.375 um) is empty under its
hard blockage: 433 rows of 56 sites, 24,248 sites and 353.5 um2, with no cell,
tap or filler inside. The lanes' ``product_i[10]`` and ``product_q[10]`` flops
stand 8 to 20 um east of it on six clock leaves, and the 64 result flops on
four (leaves 34, 35, 37 and 51, such as ``clknet_leaf_34_core_clk``). Each of these
leaves is driven by a BUFx12f SLVT buffer and has 43 to 49 loads, where the 76
leaves have a median of 44 and at most 51. Six of the scan hops into or out of these 72 flops
pass a hold buffer. ``eco_room.txt`` lists every leaf, buffer place and scan
neighbour.

The database holds 851 hold buffers (``holdN``), 70.9 um2 in all. The
specification's 852 also counts the one that the setup repair at global route
inserted and then took back with the rest of that repair. Followed through the
buffers behind them, 251 end at scan inputs (18.9 um2), 221 at macro data and
address pins (17.7 um2), 346 on port paths (31.6 um2) and 33 at other flop
data pins (2.7 um2). 191 stand in the hold band in front of the macro pins,
286 within its x range over the whole core height, and none in the ECO strip.

Apart from the fifth hold path, none of the tabled paths starts or ends at a
macro. The macro class of the hold buffers rests on the hold checks of the
macros' typical-only views, so its count is an estimate as well.
