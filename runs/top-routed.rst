Top from synthesis to GDS on the routed pass views
==================================================

Once the routed pass had written its views (abstract LEF and one Liberty view
per corner), we ran the whole top flow again on them, from synthesis to the
merged GDS (``make top-place top-check top-gds top-routed-image``, 79 s on four
threads). The passes are timed by those views, so every figure of the top
leaves out the paths inside a pass and rests on the memories' typical-only
models inside them. They are estimates until the top is timed flat.

Clock tree
----------

The tree of ``core_clk`` drives the six pass clock pins and 986 of the top's
own flops from the south pin. The pass views give an insertion delay of 130 to
183 ps at SS, so the tree reaches the pass pins early and the top's flops
late::

  63.7         network latency u_pass1/core_clk
        295.5 network latency u_input_stage.first_stage[3]$_DFF_P_/CLK

Sign-off puts the top's own registers 10.4 ps apart, and the builder's figure
of 177 ps counts the pass pins without their insertion.
``hclk`` has a two-level tree of five buffers over 78 flops (36 to 75 ps).
After the tree the flow's worst path was ``scan_en`` into
``u_pass0/scan_en``, a few ps short. The flow times shift paths at the
functional period with ``scan_en`` free; sign-off holds ``scan_en`` at 0 in
``func``, and global-route repair closed it anyway.

Routing and the final layout
----------------------------

Global routing needed 18 extra iterations for two gcell edges at the mouth of
the register band and ended without overflow, at 3.3% of the resources
(M7 at 0.4%). Detailed routing ended with no violation, and ``check_wiring``
found no fault. The stream nets cross each channel straight. The M7 straps
reach the M6 straps of every pass (150 VDD vias over ``u_pass2``), at the
78 nm cut pitch that the kit's rule deck needs.

Sign-off's timing and layout checks on the final DEF (``--only corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
placement, macros, grid, routing, antenna, structure, crossings``) all passed
but crossings:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - placed (flow, SS)
     - final (flow, SS and FF)
     - sign-off
   * - setup WNS core_clk
     - +15.3 ps
     - +37.9 ps
     - +44.4 ps (func, SS)
   * - setup TNS core_clk
     - 0
     - 0
     - 0
   * - setup WNS hclk
     - +1,639.4 ps
     - +1,622.1 ps
     -
   * - hold WNS
     - +15.3 ps
     - +12.7 ps
     - +12.0 ps (FF)
   * - cells, cell area
     - 8,007, 1,094 um2
     - 9,723, 1,210 um2
     -
   * - SLVT share
     - 9.1%
     - 16.4%
     -
   * - clock skew, port skew
     -
     -
     - 10.4 ps, 3.6 ps
   * - router violations
     -
     - 0
     -

The worst setup path is the gain multiplier of the input stage
(``u_input_stage.product[2][2][5]`` to ``u_input_stage.scaled[2][29]``), and
the worst hold path is ``scan_in[5]`` into ``u_pass0``. The tightest figure of
a pass is its own minimum period at its clock pin, met by 17.5 ps.

The layout checks found no router violation, 85 mm of signal wire (2.6 mm of
it on M7), and antennas are not judged on this kit. The die is
467.802 x 154.170 um (72,121 um2), the channels are 8.004 um, and the top's
cells fill 8.9% of the core less the passes. Sign-off's utilisation_pct,
which counts the passes, reads 79.3%. The merged GDS holds 388 cells, the
routed pass's GDS among them.

Not run: the whole sign-off, power, static drop (the 1.0% budget of the top
is unchecked), DRC and LVS, flat timing across both levels, and the
equivalence of the top's netlist. The crossings check still fails on
``core_rst_n`` (see the crossings run).
