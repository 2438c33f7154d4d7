Both levels: scan_en timed in shift-mode terms
==============================================

Release 1.1's flow timed ``scan_en`` at the functional clock with 40% of the
core period at the top's port and again 40% at each pass's pin, budgets that
do not add up through the top's tree. It was the top's worst core-clock path
in the flow (+21.6 ps) and kept 120 SLVT buffers in each pass's ``scan_en``
tree (148 cells), which threshold recovery was told to leave alone. The
constraints now give ``scan_en`` its shift-mode budgets (budgets document,
"Scan enable"): 4000 ps at the top's port, 4500 ps at each pass's pin, the
latest arrival counted from the falling edge in the flow's functional
session.

What was run
------------

Both levels of the release 1.1 RTL were built with the new constraints and
without spare cells (``make layouts``, 2 minutes 50 seconds at four threads),
then ``make closure``, ``signoff run ... --only timing`` of both levels,
``signoff run signoff/cfr_pass.toml --only power``, ``make pass-check early
top-check top-early``, and a script that reads each routed level at SS and FF
with its own parasitics and the flow's constraints and reports the
``scan_en`` paths, trees and threshold counts. The first trial gave the
maximum as -4611.2 ps on the rising edge: the router's timer then swapped it
with the minimum of 0 (with a warning), timed hold from ``scan_en`` at
-4593.5 ps, hold repair flagged 2,974 SE pins and threshold recovery stopped.
The maximum now counts from the falling edge.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.1
     - ``scan_en`` in shift terms
   * - pass flow setup / hold, ps
     - +20.5 / +10.4
     - +20.2 / +10.1
   * - top flow setup / hold, ps
     - +21.6 (``scan_en`` into ``u_pass5``) / +11.0
     - +73.9 (input stage) / +11.7
   * - pass / top worst ``scan_en`` setup slack at SS, ps
     - +127.1 / +17.3
     - +4425.7 / +4193.8
   * - pass / top ``scan_en`` hold at FF, ps
     - +35.4 / +52.6
     - +26.2 / +71.7
   * - pass ``scan_en`` tree
     - 148 cells, 120 SLVT
     - 143 cells, none SLVT (all RVT)
   * - top ``scan_en`` tree, delay to a pass pin
     - 109 cells, 105 SLVT, 83.1 ps
     - 226 cells, 12 SLVT, 376.8 ps
   * - SLVT cells, pass / top
     - 3,185 (12.7%) / 1,176 (12.9%)
     - 2,879 (11.6%) / 1,452 (15.2%)
   * - hold buffers, pass (scan, macro, port, other) / top
     - 561 (112, 328, 67, 54) / 364
     - 434 (76, 312, 29, 17) / 324
   * - sign-off setup at SS / hold at FF, pass, ps
     - +25.6 / +10.3
     - +27.1 / +6.6
   * - sign-off setup / hold, top, ps
     - +38.2 / +13.1
     - +78.4 / +13.5
   * - pass power / logic power at SS, mW
     - 41.27 / 6.40
     - 41.15 / 6.28
   * - flat setup / hold (closure record), ps
     - +20.0 / +4.5
     - +20.2 / +7.4

Sign-off's setup, hold, sdc and constrained checks pass at both levels, with
the same exceptions as before.

What it showed
--------------

The pass's tree comes out of repair without SLVT cells, so threshold recovery
finds nothing left in it. The top's flow no longer repairs for ``scan_en``;
with no setup miss left at the tree stage, its repair swapped 1,947 cells of
the input stage to SLVT, which raised the top's SLVT share from 12.9% to
15.2% (the top has no recovery stage), while the chip's share fell from 12.7%
to 11.8%. The pass's sign-off hold fell from +10.3 to +6.6 ps on
``in_data[37]`` into the framing register, with fewer port hold buffers (29,
from 67). The top's tree to the passes grew to 376.8 ps, a chain of RVT
buffers that nothing in the top's flow holds to the 500 ps split; the top's
flow times the path end to end through the pass's view, so only the budgets
document states that split.

The release 1.2 layouts, with spare cells, use these constraints; their own
figures are in the record ``spare-cells``.
