One-peak derivative: cfr_pass_p1 and cfr_top_p1, both revisions
=================================================================

Release 1.5 adds a one-peak derivative of the product (``PEAKS`` = 1,
specification, "One-peak derivative") beside the eight levels of release 1.4.
It is built from the same sources: the design descriptions of its levels
define ``CFR_ONE_PEAK``, which names the pass ``cfr_pass_p1`` and the top
``cfr_top_p1`` and sets ``PEAKS`` to 1, and ``make PEAKS=1`` runs the same
scripts into folders of their own. The figures below come from the layouts
that ``make`` builds at commit 119b2ad and from sign-off runs with
``--record`` on them.

Sources
-------

The first one-peak synthesis kept both scalar units and the second slot:
18,526 cells and 2,546 registers, against 22,822 and 2,953 for ``cfr_pass``.
The review of the plan (review table, "Release 1.5 one-peak derivative", P3
and P11) found that 76 second-slot flops stayed live and that each scalar
unit is about 5,000 cells. With one unit that takes each pair's larger
candidate, flagged in stage 2, and a first slot that never keeps the second,
synthesis gives 13,339 cells and 1,922 registers (commit 11e923c). The stage
table is unchanged. The planned size of the derivative is corrected to
14,000 cells a pass; the limits' ceiling stays at 40,000.

Synthesis of the two-peak pass at both grades and of the top, on the changed
sources, gives release 1.4's netlists byte for byte::

  dc30573fec25278d...  cfr_pass/synth/synth.v
  566ae882360745e9...  cfr_pass_fast/synth/synth.v
  f8c229525f76e5f0...  cfr_top/synth/synth.v

Benches
-------

Both benches take ``PEAKS`` and the module under test from the define
(commit dc60db5). Sign-off's bench check of the eight two-peak levels at
commit e204643 was compared run by run with the same check at c0342ac (the
logs of both, with only the path on Verilator's closing line and its run
times taken out): 96 of 96 runs print the same lines.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - level
     - runs
     - against c0342ac
   * - ``cfr_pass``, ``cfr_pass_eco``, ``cfr_pass_fast``,
       ``cfr_pass_fast_eco``
     - 12 each
     - all the same
   * - ``cfr_top``, ``cfr_top_eco``, ``cfr_top_fast``, ``cfr_top_fast_eco``
     - 12 each
     - all the same

At one peak every corrected vector is compared bit for bit with the
one-peak model. The benches also count what only one peak shows, and a run
fails without it: vectors whose result a second peak would change (10 to 118
a pass run), decisive ties to the lower element (``+test=corners``, 76, and
at the top ``r4_full_scale`` and ``pass_rules``), and in ``+test=rounding``
rounding vectors whose second peak would change them (all 94). The rounding
sets aim at the two lanes of peak 0, both signs of 511 and 513 and the ties,
at T = 0 and T = 8698. Operator load, swaps and STATUS run unchanged against
the one-lane model (``banks``, ``hop``, ``r6_hop``, ``r7_hop_load``,
``held_writes``, ``hop_storm``).

Seen to fail once: the one-peak benches against a copy of the RTL with
``PEAKS`` = 2 in ``cfr_pass_p1`` fail all 12 pass runs and 10 of 12 top runs
(``registers`` and ``held_writes`` correct nothing); ties given to the later
element fail ``corners``, ``r4_full_scale`` and ``pass_rules``.

Sign-off's coverage and mutants at the one-peak levels (goals 90%, 85%, 26 of
30 and 14 of 20):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - level
     - lines
     - branches
     - mutants, all / control
     - survivors
   * - ``cfr_pass_p1``
     - 98.9%
     - 98.5%
     - 26 of 30, 19 of 20
     - the three clamp mutants of the two-peak pass; ``first_code[0]``
       stuck at 1, which turns "keep first" into "keep second" and "take
       even" into "take odd", both the same at one peak (no output can
       change); ``stage9_last`` inverted in the stage-18 enable (zero
       products over zero)
   * - ``cfr_top_p1``
     - 99.8%
     - 99.6%
     - 28 of 30, 20 of 20
     - ``held_first[8]`` inverted in pass 1 (loaded only at a pair 0 with
       no candidate, and replaced by the next candidate); ``read_enable_stage17``
       stuck at 1 (zero products over zero)

Clock-gate proofs
-----------------

``finder_select_p1`` and ``assembly_p1`` prove the one-peak peak finder, its
one scalar unit and the selection against release 1.0 on peak 0, and
``make gate-proof-bad`` finds both new wrong gates (verification document,
"Clock gates"): 5 of 5 proofs in 2 min 49 s, 6 of 6 wrong gates in 41 s.

Layouts
-------

The pass's outline follows from its netlist: 2,034.7 um2 of cells with their
scan flops and 956.4 um2 of macros give a core of 50.436 x 101.250 um (375
rows of 934 sites) and a die of 52.596 x 103.410 um. The column of three
macros is 72.3 um tall. Global routing's main pass ends one track over on one
edge (the first routes were 1,144 tracks over on 272 edges), which the first
extra round clears, and detailed routing leaves no violation. The routed pass
holds 15,041 cells and 2,211.9 um2, 54.3% of the core less the macros with
taps counted (own check); the flow's extraction reads +20.4 ps of setup and
+8.9 ps of hold, and the closure record counts 372 hold buffers (271 at the
macros' inputs, 71 on port paths, 28 on scan hops).

The spare map then failed on one window: the column and its halo ended 0.7 um
short of a window edge (34.70 um), so that window held 72 of the hold band's
buffers and no room for a set, whose cells spilled into the next window, and
two windows over the column filled only after placement (15 and 11 cells
after global placement, 95 and 67 at the end). Windows of 12.7 um were tried
and left five windows whose sets had spilled out. The one-peak column now
stands 0.7 um further east (west share 0.314) so that its halo ends on the
window edge, and the one-peak spare stage seeds a set wherever 10 cells
stand: 17 sets in 3 x 6 windows, and the spare map passes 16 of 16 windows.

The top with the two-peak strips (input stage 12 um wide) overflowed three
tracks on three edges in global routing's main pass, and the tightest area,
at 104%, stood at the south end of the input stage's strip, whose cells sat
26% denser than in the two-peak top because the row is a fifth lower. At
15 um (the two-peak strip's area) the first routes fell from 1,625 to 1,054
tracks over and the tightest area to 100%, in the south strip under pass 0,
but the main pass still ended three tracks over on three edges. On the final
pass (column moved) the main pass ends 13 tracks over on 7 edges, the tightest
area at pass 0's south-west corner, where the input stage's strip meets the
south strip; 19 extra rounds clear them, two clock leaves give up their
wide-spacing rule, the final congestion report is 0 and detailed routing
leaves no violation. This stays open. The top's die is 378.918 x 123.390 um
with channels of 8.028 um; it holds 339 hold buffers of its own, 2,571 in the
chip.

ECO revision
------------

With one peak the stage-20 sum is x + ~t0 + 1, and the one-peak netlist folds
the constant 1 into bit 0 (an OR2 carry and an AO21 sum in each component).
The edit replaces that constant with the round flop's inverted output: one
XNOR2 for the new sum, one MAJx2 for the new carry and an inverter a
component. The first run used all four full adders of lane 0.1's group,
where the two-peak lanes take three, and the held routing stopped on one of
them, ``spare_lane01_28_FAx1``, whose sum pin had no access point under the
held wiring. The edit now asks for each spare whether every pin it joins
keeps a free via landing, and the one-peak lane groups hold five full adders
and two AND2 (the lanes take four and one). A trial with six full adders left
two violations of a tie net routed again through the denser group of adders
after four rounds; with five the held routing ends clean after two rounds.

On the layout before the column moved the edit passed over
``spare_lane00_14_MAJx2`` (pin A shut in); on the final one it passes over
nothing and uses 60 spares. 36 nets are cut at 172 pins, 175 nets are routed
in round 1, round 2 clears the 4 violations it leaves, and 3 nets keep stubs
of 3.3 um. ``make PEAKS=1 eco-mask-configs`` and sign-off's frozen check with
every layer held fail on exactly M1, V1, M2, V2 and M3 (141, 141, 186, 177 and
177 changes), so five masks change.

On the two-peak bases the query passes over ``spare_lane10_9_MAJx2`` at the
fast grade (pin C) and nothing at the standard grade, the choices of release
1.4, and both ECO passes give release 1.4's DEFs byte for byte (30ccb80f...
and d909415c...), as do the rebuilt base passes (cffa2bc4... and
830ae7b9...). Its first form counted every wire near a spare as it stood, and
at the fast grade also passed over ``spare_comp1_14_MAJx2`` and
``spare_comp2_14_MAJx2``, which release 1.4 used: the tie nets over them lose
pins to spares taken before and are cut or routed again. The query now takes
each net that the edit has cut so far as the cuts leave it.

Sign-off with ``--record``
--------------------------

All four one-peak levels give SIGNOFF PASS with ``--record`` (run one after
the other, 275, 291, 620 and 630 s on 12 jobs); the top's ECO revision keeps
the base top's DEF with the ECO pass in each place.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - ``cfr_pass_p1``
     - ``cfr_top_p1``
     - ``cfr_pass_p1_eco``
     - ``cfr_top_p1_eco``
   * - setup at SS, hold at FF
     - +26.0, +8.3 ps
     - +59.7, +14.4 ps
     - +26.0, +8.3 ps
     - +59.7, +14.4 ps
   * - power at SS (logic alone)
     - 27.81 mW (5.27)
     - 170.2 mW
     - 27.84 mW (5.31)
     - 170.4 mW
   * - static IR drop
     - 1.05%
     - 0.37%
     - 1.05%
     - 0.37%
   * - cells, synthesized and placed
     - 13,336; 15,041
     - 5,339; 9,282
     - 13,323 (patched RTL)
     -
   * - coverage; mutants
     - 98.9%, 98.5%; 26 of 30, 19 of 20
     - 99.8%, 99.6%; 28 of 30, 20 of 20
     - as base
     - as base
   * - ECO cells added, removed, moved, resized; faults
     -
     -
     - 0, 0, 0, 0; 4 of 4 caught
     - 0, 0, 0, 0

Own checks, 15 of 15 on each revision: scan shift through 8 chains of 240 to
241 flops a pass (243 with the round flops), flat timing +17.2 ps setup and
+8.9 ps hold, SLVT 12.8% and 9.3%, utilization 54.3%, channels 8.03 um, IR sum
1.43% VDD and 1.34% VSS, both final netlists proved equal to their RTL, spare
maps 16 of 16 and 14 of 14 windows. ``make handoff PEAKS=1`` builds
``build/handoff_p1/`` with both revisions.

Not done here: the two-peak levels were not run again with ``--record``;
their figures, layouts and bench output are release 1.4's, and the release
run of release 1.5 judges all twelve levels.
