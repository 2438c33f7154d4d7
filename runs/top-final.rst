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

What binds
----------

This layout was built by ``make layouts`` with the scripts of commit bca2b46,
on the pass views of ``pass-final``, and the current scripts rebuild the same
DEF. ``make closure-top`` times it in the router on the flow's own extraction
and the passes' Liberty views. ``make closure-flat`` times both levels flat,
with each pass's netlist and parasitics under its instance as the flat timing
check reads them. Both run like ``closure-pass``, in mode func with setup at SS
and hold at FF in sessions of their own, and write to ``build/closure/top`` and
``build/closure/flat``.

On the flow's extraction the top reads +21.3 ps of setup slack and +14.9 ps of
hold slack, against sign-off's +28.4 and +13.3 ps. With sign-off's own
parasitics in the same session the router reads +28.1 and +13.3 ps, so here
too the difference comes from the extraction. Setup binds in the second gain
stage, which sums the four 16 x 4 products of each component with the rounding
bias. Its launch flops are SDFHx1 of RVT or LVT, with 60 to 97 ps from clock to
output at SS, against 49 ps for the SLVT flops that launch the pass's worst
paths.

.. list-table:: Top setup at SS (ps). Clocks are launch, capture and the pessimism removed.
   :header-rows: 1
   :widths: 8 40 8 20 6 18

   * - slack
     - path (``u_input_stage``)
     - clk-Q
     - adders, gates, buffers
     - wire
     - clocks
   * - +21.3
     - ``product[0][0][5]`` to ``scaled[0][31]``
     - 96.5
     - 310.9, 312.3, 77.3
     - 4.7
     - 277.1, 241.2, 26.8
   * - +26.1
     - ``product[1][2][5]`` to ``scaled[1][31]``
     - 59.9
     - 415.1, 194.1, 127.1
     - 3.5
     - 278.1, 241.4, 30.6
   * - +26.6
     - ``product[1][2][5]`` to ``scaled[1][30]``
     - 59.9
     - 388.1, 219.6, 127.1
     - 3.5
     - 278.1, 241.4, 30.6
   * - +26.7
     - ``product[3][2][5]`` to ``scaled[3][28]``
     - 85.7
     - 448.1, 185.0, 72.8
     - 3.8
     - 278.3, 241.3, 30.6
   * - +26.9
     - ``product[3][2][5]`` to ``scaled[3][27]``
     - 85.7
     - 418.6, 215.8, 72.8
     - 3.7
     - 278.3, 241.1, 30.6

Hold binds on an AHB input against ``hclk``, on scan hops of the top's own
chains, and on the hop from ``scan_in[5]`` into pass 0. That last figure rests
on the pass's Liberty view, which puts a 64.6 ps hold time on the pin, so it
is an estimate. Timed flat, the same hop has 16.7 ps.

.. list-table:: Top hold at FF (ps)
   :header-rows: 1
   :widths: 8 46 10 14 6 16

   * - slack
     - path
     - clk-Q
     - gates, buffers
     - wire
     - hold
   * - +14.9
     - ``ahb_haddr[4]`` to ``u_ahb_slave.access_index[2]``, ``hclk``
     - port
     - 15.1, 16.3
     - 0.9
     - 3.2
   * - +14.9
     - ``u_input_stage.product[2][0][19]`` to ``product[2][2][11]``, SI
     - 32.4
     - none
     - 0.1
     - 6.4
   * - +15.1 (estimate)
     - ``scan_in[5]`` to ``u_pass0/scan_in[5]``
     - port
     - 0, 12.3
     - 0.3
     - 64.6
   * - +15.5
     - ``u_input_stage.product[1][0][5]`` to ``product[1][1][3]``, SI
     - 30.7
     - none
     - 0.0
     - 6.9
   * - +15.5
     - ``u_dac_stage.dac_data[52]`` to ``u_dac_stage.round_data[53]``, SI
     - 37.4
     - none
     - 0.1
     - 6.1

Flat, the worst paths are the pass's own, equal in every pass: +17.5 ps of
setup from ``u_framing.threshold[5]`` to ``u_scalar_even.product_q[22]`` and
+13.4 ps of hold on the hop from ``g_peak[1].g_lane[1].u_lane.product_ii[7]``
to ``product_ii[9]``. These are the figures of the flat timing check. The
passes' clocks arrive about 100 ps later than in the pass alone, and
pessimism removal makes up the difference, so each pass keeps its own slack.
The paths that cross a pass's pins have more room.

.. list-table:: Flat, worst paths across a pass boundary (ps)
   :header-rows: 1
   :widths: 12 50 38

   * - slack
     - path
     - time
   * - +105.5 setup
     - ``u_pass5/u_output_stage.out_data[50]`` to ``u_dac_stage.round_data[46]``
     - clk-Q 95.2, gates 474.8, buffers 100.8, hold buffers 25.7, wire 2.9
   * - +132.0 setup
     - ``u_pass0/u_bank_control.write_dropped`` to ``u_registers.status[2]``
     - clk-Q 81.8, gates 191.8, buffers 382.8, wire 18.0
   * - +16.7 hold
     - ``scan_in[5]`` to ``u_pass0/g_peak[1].g_lane[0].u_lane.product_qi[0]``,
       SI
     - buffers 32.2, hold buffers 23.8, wire 4.9, hold 9.3

No path in these tables starts or ends at a macro. Where flat timing meets
the operator and delay-line macros, it reads their typical-only views.
