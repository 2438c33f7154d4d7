Speed grade 1.25 GHz
====================

The fast grade is the same design with ``core_clk`` at 800 ps. It is built
from the same RTL, floorplan and flow settings as the standard grade, with
``make GRADE=fast``, and the constraints take the period from ``SPEED_GRADE``
(specification, section "Speed grade 1.25 GHz"). This record covers the trial
that located the time, the first fast build, the two faults that the first
build showed (hold buffers and a failing run of the top bench), and the
sign-off of all eight levels.

Trial: release 1.2 at 800 ps
----------------------------

The routed 1.2 pass, with its own netlist and parasitics, was timed at 800 ps
by the closure record (``make closure-pass GRADE=fast
CLOSURE_PASS_BUILD=build/cfr_pass``), which now lists the worst setup slack
and the failing endpoints by work::

  closure: cfr_pass SS worst setup slack -68.8 ps
  closure: cfr_pass SS setup endpoints below 0, -25 and -50 ps: 652 442 228 of 6302
  closure: cfr_pass FF worst hold slack 7.6 ps

  work                                     worst endpoints     < 0   < -25   < -50
  multiply T x                             -68.8       128      70      58      46
  multiply (T x) r                         -68.4       196     126     109      76
  square                                   -67.4       120      41      22       8
  lane multiply                            -67.0       600     224     165      75
  scalar select                            -61.5       150      30      29      10
  interpolate root                         -59.2        34      24      22       8
  framing                                  -53.9       265       9       5       2
  magnitude, threshold compare             -52.6        64      64      32       3
  top-two compare                          -19.3        91       6       0       0
  truncate, subtract, saturate             -15.9        64      49       0       0
  output port                              -11.3        80       2       0       0

Sign-off had read +26.8 ps at 888.8 ps, so -62.0 ps at 800. Every miss ends
arithmetic inside one stage, and the macro paths, the bank control and the
scan hops keep at least 36 ps. The plan therefore changes no stage and moves
no register: the time comes from synthesis at the grade's period and from
threshold and sizing in the layout.

First build
-----------

Commit 058ad78 built the fast levels with the standard grade's settings. At
800 ps synthesis gives 23,452 cells and 4,907 um2 (22,822 and 4,829 um2 at
888.8 ps), and the placed pass misses repair's 18 ps margin at only 182
endpoints, by at most 17.8 ps. Repair at placement swapped the threshold of
11,820 cells and brought the pass to 30.0% SLVT (24.0% at the standard grade),
and threshold recovery on the routed pass ended at 21.5%. The standard grade's
netlists, final DEFs and pass views from the same commit are byte for byte
those of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off, layouts of 058ad78)
     - ``cfr_pass_fast``
     - ``cfr_top_fast``
   * - setup at SS
     - +25.5 ps
     - +60.3 ps
   * - hold at FF
     - +8.8 ps
     - +12.2 ps
   * - logic power (pass), power
     - 7.42 mW, 46.09 mW
     - 280.3 mW
   * - cell area
     - 3,818.0 um2
     - 1,239.9 um2
   * - hold buffers (closure record)
     - 514
     -
   * - static IR drop, worst rail
     - 1.15%
     - 0.63%

The pass failed only its record check, for want of a row in the run table.
Two faults remained: 514 hold buffers against the goal of 500, and one run of
the top bench.

Hold buffers
------------

Compared at the clock tree stage before hold repair, the fast pass had 406
hold buffers there against 319 at the standard grade; global routing added
about 108 at both. The scan hops and the ``in_`` port paths made the
difference:

* 93 hops between two clock gates' subtrees launched from SLVT flops, against
  52 at the standard grade, and hops under the 10 ps margin went from 62 to
  103. At FF an SLVT flop's clock to QN is about 30 ps, LVT 35 and RVT 43 to
  45 ps, and a hop across gates recovers only about 8 ps of common path. The
  skew between the subtrees was the same at both grades (16.6 and 16.8 ps).
* Placement repair had made 64 of the 67 ``in_`` port buffers LVT (9.9 ps at
  FF against 19.1 ps for RVT), on a shorter wire to a register clocked a
  little later.

Both come from setup repair, which picks a lower threshold on cells that keep
setup slack to spare. The clock tree stage now moves each cell on a path under
the hold margin to a higher threshold before hold repair, RVT first and LVT
else, wherever every path through it keeps the 18 ps setup margin
(``flow/common/hold_threshold.tcl``). It swaps 116 cells at the standard
grade and 271 at the fast grade.

A second change was tried and dropped. The delay line's register file was
clocked about 18 ps after the registers that write it at FF, so most of its
76 inputs needed a buffer at the fast grade. Feeding each macro's clock buffer
from the leaf that clocks most of its writers made the operator macros'
clocks later (116 to 125 ps against 102 to 103 ps), because the chosen feed
stands far from the macro, so the nearest leaf stayed.

Global routing
--------------

Release 1.2 ended global routing's main pass with three gcell edges one track
short at the pass and one at the top, and the router's extra rounds cleared
them. At the pass they were M4 edges at the operator macros' east pin edge
under an M6 strap pair, each carrying one lane-1 write-data net that had
spilled over the macro edge past lane 0's hold buffers, which were packed
against the halo in front of the write-data pins. At the top they were M3
edges where the passes' north edge cuts a gcell row, reached by load-spine
repeaters that repair put level with the north pins.

A 2.16 um hard blockage beyond the pass's halo cleared the pass, and empty
north ends of the channels cleared the top (commit c8ca05e). The pass's
channel cost the fast pass about 105 hold buffers, though, and with the
threshold step the hold buffers no longer pack at the pin edge, so the
channel went again (commit 022e4f5). At that commit all four levels end the
main pass with no overflow and without extra rounds, and the final congestion
report is 0 at each.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - hold buffers (closure record)
     - release 1.2
     - 058ad78
     - with the pin channel
     - 022e4f5
   * - standard pass
     - 426
     - 426
     - 451
     - 379
   * - fast pass
     -
     - 514
     - 619 (560 with the threshold step)
     - 456

The top bench at 800 ps
-----------------------

One run of the locked top bench fails at 800 ps, before the design is
compared. In ``+test=pass_rules`` with seed 1, the rounding sets draw the
clipping scalar -32,725 + 25,643j, and ``residue_coefficient`` finds no
coefficient whose Q product with it has bits 9:0 at 511 (negative) or 513
(positive) with the free component between -64 and 64. For this scalar every
one of the 129 free values gives the wrong sign, so the bench reports "no
coefficient gives the lane product residue" eight times and fails. The draws
follow the random stream, which the bus's wait states shift with the period,
so the run passes at 0.82, 0.85 and 0.8888 ns, and at 0.8 ns with seeds 2, 3
and 4. The bench is locked, so the run stays in and fails, and it stands in
``signoff/pending`` for both fast tops with the gate-level runs of the same
test and the mutant check, which needs every run to pass on the RTL. The same
RTL's mutants are measured at the standard grade.

Sign-off of release 1.3
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 993ee88, whose layouts are
those of 022e4f5, ran both grades in turn, in 85 minutes on 15 cores. Every level passed but the fast tops. ``cfr_top_fast`` ended FAIL on
its coverage check alone, which also needs the failing bench run and was not
yet in ``signoff/pending``; with that row it was run again alone and ended
OPEN, like ``cfr_top_fast_eco``. Own checks pass 15 of 15 on each revision of
each grade.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - figure (sign-off unless named)
     - ``cfr_pass``
     - ``cfr_top``
     - ``cfr_pass_fast``
     - ``cfr_top_fast``
   * - verdict
     - PASS
     - PASS
     - PASS
     - OPEN
   * - setup at SS
     - +27.1 ps
     - +77.6 ps
     - +25.8 ps
     - +61.1 ps
   * - hold at FF
     - +6.5 ps
     - +8.5 ps
     - +9.9 ps
     - +13.0 ps
   * - flat setup, hold (own check)
     -
     - +18.9, +4.0 ps
     -
     - +14.7, +10.0 ps
   * - logic power, power at SS
     - 6.28, 41.15 mW
     - 250.4 mW
     - 7.36, 46.03 mW
     - 279.9 mW
   * - SLVT share (own check)
     - 11.6%
     - 15.1%
     - 20.0%
     - 12.0%
   * - cell area
     - 3,734.2 um2
     - 1,240.3 um2
     - 3,824.0 um2
     - 1,227.7 um2
   * - utilization (own check)
     - 54.2%
     -
     - 55.5%
     -
   * - hold buffers
     - 379
     - 382
     - 456
     - 309
   * - IR drop, both levels added
     -
     - 1.63%, 1.62%
     -
     - 1.73%, 1.75%

The ECO revisions: ``cfr_pass_eco`` +27.1 ps and +6.5 ps, 6.33 mW, 355 nets
routed again; ``cfr_pass_fast_eco`` +23.1 ps and +9.9 ps, 7.41 mW, 357 nets;
both with 128 spares used and no cell added, removed, moved or resized, and
both with the ECO faults caught. A comparison of the base and ECO DEFs'
routing finds wire changed on M1 to M6 at both grades, so the same 11 masks
change (M1 to M6, V1 to V5), and the frozen check holds V6 to V9 and M7 to
M9. The top's hold buffers come from ``scripts/top_hold_buffers.tcl`` on the
final layouts, the pass's from the closure record.

Not run for this record: the gate proofs against release 1.0 (the RTL is
unchanged), and the mutant and coverage checks at the fast tops, which need
the failing bench run.
