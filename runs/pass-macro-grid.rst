Pass run: macro supply grid
===========================

This run added M5 straps at a 2.16 um pitch over every macro (see
``pass-macro-clock``) and rebuilt the pass from the power grid on. Placement
came out as before (+13.9 ps at SS with an ideal clock), because the new
straps lie over the macros only. It is the first layout of the pass that
passes every layout, timing and power check of sign-off::

   PASS  ir           2 of 2 items passed, 379 s
   PASS  drc          3 of 3 items passed, 396 s
   PASS  lvs          7 of 7 items passed, 86 s
   PASS  routing      6 of 6 items passed, 168 s
   PASS  clocks       10 of 10 items passed, 270 s
   PASS  slack        36 of 36 items passed, 97 s
   figures: ... cell_area_um2=3659.9 wire_length_um=1.3605e+05 power_mw=45.421 period_ns=0.8888
            setup_slack_ns=0.024087 hold_slack_ns=0.012893 ...
   SIGNOFF FAIL cfr_pass (not signed off): 27 passed; failed: mutants, record

The clock tree has 91 SLVT buffers and five macro clock buffers. Its latency
at SS is 155 ps on average, port registers lie within 6.3 ps of that mean at
SS, and the worst clock-pin slew at TT is 27.3 ps. Hold repair at the tree and
at global route added 852 buffers, 288 of them in the band in front of the
macro pins, and left 12.9 ps of hold slack at FF on a scan input
(``u_scalar_select.peak1_scalar[27]``). Global routing ended without overflow. Its tightest
place, at 105% of what the router fills with ease, is the pin edge of lane 1's
operator macros, and detailed routing cleared that in five rounds. The
``scan_en`` net reaches its 2,934 pins through a tree of 137 buffers. SLVT
cells are 18.7% of the 25,059 cells, and the cells fill 53.2% of the core less
the macros.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pass-macro-clock``
     - this run
   * - IR drop, VDD and VSS
     - 2.43%, 2.22%
     - 1.04%, 1.00%
   * - setup slack, SS
     - +19.6 ps
     - +24.1 ps
   * - hold slack, SS, TT, FF
     - +33.2, +21.9, +10.3 ps
     - +28.7, +19.6, +12.9 ps
   * - cell area (sign-off, without taps and fill)
     - 3,654.7 um2
     - 3,659.9 um2

Two checks still fail, and neither is in the layout. Mutants catch 24 of 30
(80%, at least 85%), which needs better tests in the pass bench. The record
check wants a row for ``cfr_pass`` in ``runs/signoff.csv``, written by a run
with ``--record``. Antenna rules are not checked, because the kit has none.
The DRC deck ran on 36 of the die's 98 windows and left out 15,419 markers in
the 12 rules that stock blocks also break. Every figure on a path through the
macros rests on their typical-only views and is an estimate.

A repeat of the whole run on the same layout, rebuilt from synthesis to an
identical DEF, passed every layout and timing check again. Bench, coverage,
mutants, gate simulation, power, IR drop and goals could not run there,
because the pass bench as it then stood did not compile in Verilator
(``clamp16``: declaration outside of class is not definition).
