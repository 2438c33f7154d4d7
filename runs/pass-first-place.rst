Pass: first synthesis and placement
===================================

The first synthesis of the pass at ``PEAKS`` = 2 gave 22,694 cells with 2,932
registers, within 6% of the planned 24,000 (``make pass-synth``, 21 s). A
trial at ``PEAKS`` = 1 came to about 18% fewer cells, so ``PEAKS`` stays at 2.
The top's own logic, synthesized with the passes as black boxes, gave 5,349
cells, and the specification's plan for the top was corrected from 12,000 to
6,000 cells.

The flow then swapped the flops for scan flops, stitched eight chains of 366
or 367 flops after a first global placement, repaired and legalized
(``make pass-place pass-check``, 46 to 52 s from a clean build). With an ideal
clock at SS, scan flops, clock gates, OCV and uncertainty in, the worst setup
slack was +13.9 ps and TNS 0::

   +13.9 ps  u_framing.threshold[2] -> u_scalar_even.product_q[18..30]   T x in one cycle
   +18.4 ps  u_bank_control.coefficient[73] -> lane 1 product_ii[27]
   +19.6 ps  u_scalar_odd.root[6] -> partial_high_q[30]
   +19.7 ps  u_scalar_even.step[0] -> root[11]                         interpolation

No path needed an RTL change. The macros' read paths had 518 ps to spare and
their address paths 174 ps. Cells were 18.7% SLVT, 42.3% LVT and 39.0% RVT,
and the cells filled 51.8% of the core less the macros before the clock tree
and repair. The stop checks (constraints that match nothing, unconstrained
ends, macros, supplies), the floorplan check and the equivalence proof of the
placed netlist against the RTL passed, and ``signoff run --early`` on the
placed DEF passed lock, placement, sdc, constrained and exceptions in both
modes.
