Top placement on estimated pass views
=====================================

The first top run went from synthesis to detailed placement before the pass
was routed. The pass views were written from the placed pass
(``make top-estimate``: an abstract LEF and one Liberty view per corner, each
corner in a session of its own, from the pass constraints without their
driving cells). Every figure below rests on those views and is an estimate.
The placed pass has no clock tree, so its clock pin loads 1,444 fF in that
view and its arcs carry no insertion delay.

Synthesis and floorplan
-----------------------

Synthesis gave 5,349 cells, 1,064 of them registers, for 772 um2 of the top's
own cells. The specification plans 12,000 cells for the top. The input stage
holds most of it (3,374 cells, 497 um2), then the registers (677 cells,
118 um2).

The floorplan put the six passes in a row at (13.104, 8.640) um with channels
of 8.004 um, the 8 um of the plan rounded up so that every pass origin stands
on the M5 pitch. The die is 467.802 x 154.170 um. The input stage took the
12 um strip west of the row, the output stage the 6 um strip east of it, and
the register band the 10.26 um north band, each by the pull of its pins
alone. Taps reached every row piece in the channels (3,593 rows, none without
a tap).

Constraint faults found on the way
----------------------------------

The first synthesis reported the clock missed by 1,851 ps. The path ran from
``scan_en``, whose budget against ``hclk`` (1.6 ns) was taken to the passes'
``scan_en`` pins on ``core_clk``::

  Endpoint u_pass5/scan_en, slack -1997.5718
  Startpoint scan_en, rising edge of hclk
   1600.0000  1600.0000   input delay and latency

The flow times the shift paths at the functional periods, where the two clocks
share no edge. The constraints now cut the path from one clock's budget on
``scan_en`` to the other clock's flops, in the flow only. Sign-off holds
``scan_en`` at 0 in ``func`` and runs both clocks at 10 ns in ``shift``.

The same run showed that a maximum delay from an input counts the input delay
too. ``hresetn`` into its ``core_clk`` synchronizer missed 888.8 ps by 903 ps,
so its bound is now 1.8 ns plus one core period (2,688.8 ps).

The crossing exceptions first matched nothing in synthesis, which still has
the modules and names registers ``u_bridge_fabric/request*``, while the flat
netlist has ``u_bridge_fabric.request*``. The constraints now try the dot and
then the slash.

Early sign-off
--------------

The first ``signoff run signoff/cfr_top.toml --early build/cfr_top/3_place.def``
failed on ``sdc``::

  fail input_delay/shift: ... tile_data[0], tile_data[10], tile_data[11] and 64 more:
       no [[timing.port]] gives input_ns
  fail driver/shift: hresetn: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

The specification's budgets are locked for ``func`` only. The configuration now
gives the same budgets in ``shift`` and an entry for ``hresetn``. The second
run passed lock, placement, constrained, exceptions and sdc (SIGNOFF PARTIAL).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (SS, placed, estimated views)
     - before the fixes
     - after
   * - synthesis estimate, core_clk
     - missed by 1,851 ps
     - met by 2 ps
   * - early sign-off
     - FAIL (sdc, 3 items)
     - PARTIAL, all run checks pass
   * - placed cells, cell area
     -
     - 7,915, 1,086 um2
   * - WNS, TNS core_clk
     -
     - +4.8 ps, 0
   * - WNS, TNS hclk
     -
     - +1,646.9 ps, 0
   * - hold WNS
     -
     - +17.8 ps

Not checked here: crossings (see the crossings run), flat timing, power and
drop.
