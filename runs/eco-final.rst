ECO run: the rounding revision of the pass, edited on the routed base
=====================================================================

The ECO revision rounds each lane product to nearest. ``make eco-layouts``
copied the base pass's final database, ran the edit stage
(``flow/eco/rounding.tcl``), routed the changed nets again
(``flow/eco/route.tcl``) and finished with the flow's own stage, GDS and
views, in under two minutes. The ECO top is the base top's layout with the
ECO pass's views and GDS. The figures here come from the scripts of commit
82c3001 and the benches of the same landing.

Cause and fix
-------------

The first edit put every new cell in the ECO strip, as planned, and made the
bit-0 column with inverters on the round bits. At placement the stage-20
registers then missed setup by 236 ps: the strip lies 9 to 21 um west of the
lanes and the output stage, and a full adder's sum output drove the long wire.
With the cells beside their pins the miss fell to 67 ps, and with strong SLVT
round flops to 47 ps, where the path ran ``~x[0]``, inverter, majority gate
and the new full adder's sum into the bit-1 adder. The bit-0 column was then
rebuilt so that every new gate has x[0] or the new carry as its late input
(an XNOR2 for the sum, an AOI21 for the carry), and the stage kept 56.8 ps.
The review of the plan found the same faults, and six more, which are in the
design review (E1 to E7).

The first proof of the ECO netlist stayed inconclusive. The patched RTL added
the rounding bit to the 19-bit truncated value, which wraps at 0x3FFFF, while
the gates add it in the 21-bit subtract. With the correction one bit wider the
full proof passes in 14 s, and the same proof against the base RTL fails, as
it should.

Both round flops of a lane first went into the chain of its bit-10 flop, which
left chains 6 and 7 four flops longer than the rest. One round flop now goes
into each chain. Four of them then reached chains on west-side clock leaves;
they stay on their lanes' leaves, and a buffer on each hop out of a round
flop keeps hold at 13.4 ps instead of 8.3.

Sign-off
--------

::

  signoff run signoff/cfr_pass_eco.toml --record --out build/signoff/cfr_pass_eco -j 8
  PASS  frozen       6 of 6 items passed, 79 s
        note: clock_tree: frozen.except allows 8 changes
  PASS  goals        5 of 5 items passed, 0 s
  figures: ... synth_cells=22784 ... cell_area_um2=3679 ... power_mw=45.486
           setup_slack_ns=0.024088 hold_slack_ns=0.012914 ...
           cells_added=124 cells_removed=3 cells_resized=4 cells_moved=0 nets_rerouted=345
  SIGNOFF PASS cfr_pass_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run took 10.6 minutes on 8 jobs. Coverage is 98.8% of lines and 98.6% of
branches, and 27 of 30 mutants and 20 of 20 control mutants are caught. The
ECO top then ran on the ECO pass's views and GDS::

  signoff run signoff/cfr_top_eco.toml --record --out build/signoff/cfr_top_eco -j 10
  PASS  frozen       20 of 20 items passed
  PASS  levels       1 of 1 items passed, 0 s
  figures: ... power_mw=276.28 ... setup_slack_ns=0.028423 hold_slack_ns=0.01268 ...
  SIGNOFF PASS cfr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its frozen check finds nothing added, removed, moved or rerouted against the
base top's routed database. Hold at the top reads 12.7 ps against the base
top's 13.3, through the ECO pass's fast view, and setup is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base ``cfr_pass``
     - ECO ``cfr_pass_eco``
   * - cells added, removed, resized, moved
     -
     - 124, 3, 4, 0
   * - nets rerouted
     -
     - 345
   * - setup at SS, hold at FF (sign-off)
     - +24.1, +12.9 ps
     - +24.1, +12.9 ps
   * - clock skew, worst clock slew
     - 20 ps, 27.3 ps
     - 20 ps, 27.3 ps
   * - IR drop, power
     - 1.04%, 45.42 mW
     - 1.04%, 45.49 mW
   * - cell area, SLVT share
     - 3,659.9 um2, 18.7%
     - 3,679.0 um2, 18.8%
   * - scan chains
     - 366 or 367 flops
     - 367 or 368 flops
   * - DRC, LVS, routing
     - 0
     - 0

The stage's slack before and after, worst register of each group, from
``make closure`` on the flow's own extraction of both layouts (ps):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - registers
     - SS setup before
     - after
     - FF hold before
     - after
   * - lane 0.0, stage 19, I and Q
     - 61.9, 73.7
     - 56.5, 71.0
     - 37.8, 34.9
     - 37.8, 34.3
   * - lane 0.1, stage 19
     - 49.7, 107.9
     - 34.6, 100.8
     - 38.5, 29.5
     - 38.4, 29.6
   * - lane 1.0, stage 19
     - 75.7, 48.2
     - 68.7, 34.7
     - 35.7, 42.9
     - 35.7, 42.9
   * - lane 1.1, stage 19
     - 74.8, 73.4
     - 62.8, 55.0
     - 37.3, 34.9
     - 37.4, 34.3
   * - stage 20, components 0 and 1
     - 115.1, 92.3
     - 104.7, 64.0
     - 35.9, 37.1
     - 36.4, 38.0
   * - stage 20, components 2 and 3
     - 80.7, 81.9
     - 56.8, 58.2
     - 31.1, 36.5
     - 31.3, 35.7

The stage-19 registers lose up to 15 ps where the chains load the stage-18
outputs they share with the stage-19 adder, and the stage-20 registers up to
28 ps for the new gates ahead of the carry chain. Neither binds: the pass's
worst paths stay in the scalar multipliers.

.. image:: ../doc/images/cfr_pass_eco_region.png
   :width: 300

The picture (``make eco-pass``, ``build/cfr_pass_eco/eco_region.png``) shows
only the macros, the 124 new cells and their wires. The chains sit beside the
lanes' stage-18 registers east of the column, the round flops and the bit-0
and bit-1 cells beside the output stage, and the four long wires running west
are the scan hops into chains 0 to 3. The ECO strip beside the column stays
empty.

What was not checked: as for the base revision, the kit has no antenna rules
and no LVS deck, the DRC deck ran on a sample of windows, and every figure
through the memory macros rests on their typical-only views.
