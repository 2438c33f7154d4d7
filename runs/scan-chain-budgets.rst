Scan chain budgets: each pass keeps its 40% of a chain hop
==========================================================

The budgets document splits a scan chain hop between two passes into 40% of
the period for each pass and 20% for the wire through the top's south
channel. The pass's constraints and sign-off configuration set 40% as the
external delay of ``scan_in`` and ``scan_out``, so each pass was allowed 60%
and two passes together more than the hop has:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - mode
     - both sides with 40% external
     - both sides with 60% external
     - hop, period less uncertainty
   * - shift (10 ns)
     - 11,950 ps
     - 7,950 ps
     - 9,975 ps
   * - func, standard grade (888.8 ps)
     - 1,016.6 ps
     - 661.0 ps
     - 863.8 ps
   * - func, fast grade (800 ps)
     - 839.0 ps
     - 483.4 ps
     - 775.0 ps

Since commit e2162a5 the maximum external delay of both chain ports is 60% of
the period, 6.0 ns in shift and 533.28 ps in func at both grades, in
``flow/cfr_pass.sdc`` and in the ``timing.port`` entries that every pass level
and its ECO revision share. The minimums stay at 40 ps and -40 ps. No other
port had the same fault: the stream, spine, status and ``scan_en`` budgets and
every budget of the top name the other side's time, and the top's scan ports
give the tester 40%, which leaves the top pass 0's or pass 5's 40% and 20% for
its own wire.

New layouts
-----------

Synthesis of the passes gives the same netlists as before
(``dc30573fec25278d...`` and ``566ae882360745e9...``). The flow's global
placement is timing driven and sees the ports' new slack, so every layout
differs from there on. On this machine the layouts of commit 6c1dbc1 were
built again first and gave release 1.5's final DEF of ``cfr_pass_p1``
(``572ebafead973403...``) byte for byte. With the new constraints that pass's
DEFs are the same up to the stitched chains (``3_1_stitch.def``) and differ
from ``3_2_global_place.def`` on. The tops are synthesized against the passes' new
views, so their netlists change too.

The flow's own reports of the new layouts (worst setup at SS and hold at FF
on the flow's extraction, global routing's main pass):

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - level
     - setup (ps)
     - hold (ps)
     - global routing
   * - ``cfr_pass``
     - +20.1
     - +8.6
     - main pass 1 track over on 1 edge, cleared in the extra rounds
   * - ``cfr_top``
     - +68.4
     - +13.3
     - main pass clean
   * - ``cfr_pass_fast``
     - +20.0
     - +8.3
     - main pass clean
   * - ``cfr_top_fast``
     - +57.6
     - +7.6
     - main pass clean
   * - ``cfr_pass_p1``
     - +21.0
     - +7.7
     - main pass clean
   * - ``cfr_top_p1``
     - +79.9
     - +11.0
     - main pass 12 tracks over on 6 edges, 20 extra rounds, two clock
       leaves give up their wide-spacing rule

The router's checker reports 0 at every level. In shift mode the passes now
keep about 3.8 ns of setup slack, against 5.7 ns before, which is the 2 ns
that the budget moved. In the flow's functional session the chain ports'
paths are timed at the functional clock. At the fast grade the pass keeps
800 - 533.28 - 25 = 241.7 ps for them, and on the layout before the spare
change the ECO pass's worst path in the flow's final report was the one to
``scan_out[5]``::

  g_peak[1].g_lane[0].u_lane.product_qi[3]$_DFF_P_/QN   242.8
  rebuffer448/Y, rebuffer449/Y, output2139/Y            305.0
  hold3385/Y (BUFx2, 14.2 fF)                           376.0
  scan_out[5]                                           377.6  required 392.3  slack 14.6 ps

The final layout's figures for that path are below, under *Sign-off*.

The ECO's subtract
------------------

The first record run of ``cfr_pass_eco`` on the new standard-grade base passed
sign-off at +18.4 ps, but the project's flat timing of the ECO revision failed
its +15 ps goal at 5.8 ps on the flow's extraction::

  flat_timing_ss FAIL setup 5.8 ps in func (goal 15.0 ps), hold 28.3 ps in func (goal 0.0 ps)

The path ran from the delay line's flop ``u_delay_line.delayed_data[32]``
through the new XNOR2 of component 2 into the output stage's adder chain:

.. code-block:: text

  u_delay_line.delayed_data[32]$_DFF_P_/QN (SDFHx1, 8.1 fF, slew 135.9)   311.0
  spare_comp2_4_XNOR2x1/Y                                                 356.2
  u_output_stage._1101_/CON ... u_output_stage.result[34]$_DFF_P_/D       984.8  required 990.5

The flop stands beside the delay-line macro at x = 42 um and the comp2 spares
beside the output stage at x = 58 um. In the base the inverter in front of
the bit-0 adder (``u_output_stage._1100_``, beside the flop) drives that
distance. The ECO hung its XNOR2 and AOI21 on the flop's own output, which
then drove the whole wire. Since commit 387ffa0, where the adder reads x[0]
through an inverter, the new sum gate is an XOR2 on that inverter's output,
and the carry's AOI21 reads x[0] inverted through a spare INVx1 of the same
group. The adder's pin leaves the net before the spares are looked for.

.. list-table:: ECO pass, worst setup on the flow's extraction
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - before (ps)
     - after (ps)
     - spares used
   * - ``cfr_pass_eco``
     - +5.8
     - +18.2
     - 128, then 131
   * - ``cfr_pass_fast_eco``
     - +14.6
     - +14.6 (the ``scan_out[5]`` path); +19.9 on the final layout
     - 132, then 136
   * - ``cfr_pass_p1_eco``
     - +20.6
     - unchanged, the one-peak subtract does not take this path
     - 60

The query passes over one spare at each level: ``spare_lane00_24_MAJx2``
(pins A and C) at the standard grade, ``spare_comp1_0_XOR2x1`` (pin Y) at the
fast grade and ``spare_lane00_21_MAJx2`` (pin A) at one peak. The fault
``eco_spare_left_tied`` was written again against the changed lines.

A run of the frozen check alone with every metal and via layer held
(``make eco-mask-configs``) still fails on M1, V1, M2, V2 and M3 alone at all
three ECO passes:

.. code-block:: text

  cfr_pass_eco        M1 293  V1 293  M2 359  V2 341  M3 341
  cfr_pass_fast_eco   M1 305  V1 305  M2 365  V2 347  M3 347
  cfr_pass_p1_eco     M1 154  V1 154  M2 187  V2 179  M3 179

(The fast grade's figures are those of its final layout, after the change
below.)

The fast grade's spare map
--------------------------

The project's own checks of the fast grade then failed on the spare map of
the pass, in both revisions::

  spare_map_pass FAIL window x2 y3 (33.97 to 50.41, 57.66 to 76.53 um) has 751 logic cells
                 and no free XOR2x1, TIEHIx1, TIELOx1 (1 of 1 windows that fail)

That window's generic set was seeded at the logic cell nearest the window's
mean place, at x = 48.60 um, 1.8 um from its east edge. A set is laid in rows
of about 3 um from its seed, so the XOR2, TIEHI and TIELO of its first row had
their centres at 50.8 to 50.9 um, in the next window, and stayed there after
legalization. Since commit 4f04a29 the seed is the nearest logic cell from
which the set's rows keep every cell's centre inside the window (the nearest
cell where none does), which is how the spare map counts them. Built again
from scratch, the standard grade's pass and top and the one-peak pass and top
give the same final DEFs as before, so only the fast grade's four levels were
made and signed off again.

Sign-off
--------

Every level was signed off with ``--record``, one run at a time, on the
layouts that ``make`` builds at commit 4f04a29: the standard grade's base
levels at commit c119720, its ECO levels and the one-peak levels at 387ffa0,
and the fast grade's four levels at 4f04a29. A fresh clone of 4f04a29 built
the standard-grade and one-peak layouts of both revisions again and gave the
same eight final DEFs::

  e2129642249e303a...  cfr_pass           4d198b286ba8591c...  cfr_top, cfr_top_eco
  25993a62863efd6b...  cfr_pass_eco       704aec2f2a546c05...  cfr_pass_p1
  c1f9bc42e87bb29e...  cfr_top_p1, cfr_top_p1_eco
  f6f902c32ab11f31...  cfr_pass_p1_eco

Every run ended in SIGNOFF PASS, with the record check not applicable because
it was writing the rows::

  SIGNOFF PASS cfr_pass: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS cfr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS cfr_pass_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS cfr_top_eco: 31 passed; not applicable: antenna, rebuilt, record

and the same at the fast and one-peak levels.

.. list-table:: Sign-off with ``--record``, release 1.5 before the arrow (setup and hold in ps at SS and FF; pass: logic power, top: power, in mW)
   :header-rows: 1
   :widths: 22 18 18 22 20

   * - level
     - setup
     - hold
     - shift setup
     - power
   * - ``cfr_pass`` (PASS)
     - +27.1 -> +27.7
     - +6.5 -> +9.8
     - +5,705 -> +3,762
     - 6.28 -> 6.43
   * - ``cfr_top`` (PASS)
     - +77.6 -> +72.6
     - +8.5 -> +9.8
     - +425.1 -> +523.5
     - 250.4 -> 251.1
   * - ``cfr_pass_eco`` (PASS)
     - +25.7 -> +24.4
     - +6.5 -> +8.7
     - as base -> +3,742
     - 6.33 -> 6.48
   * - ``cfr_top_eco`` (PASS)
     - +77.6 -> +72.6
     - +8.4 -> +9.8
     - as base -> +523.5
     - 250.7 -> 251.4
   * - ``cfr_pass_fast`` (PASS)
     - +25.8 -> +23.9
     - +9.9 -> +9.9
     - +5,687 -> +3,771
     - 7.36 -> 7.57
   * - ``cfr_top_fast`` (PASS)
     - +61.1 -> +59.7
     - +13.0 -> +9.7
     - +364.5 -> +432.8
     - 279.9 -> 281.2
   * - ``cfr_pass_fast_eco`` (PASS)
     - +22.7 -> +24.0
     - +9.9 -> +9.9
     - as base -> +3,759
     - 7.41 -> 7.62
   * - ``cfr_top_fast_eco`` (PASS)
     - +61.1 -> +59.7
     - +13.0 -> +9.5
     - as base -> +432.8
     - 280.2 -> 281.5
   * - ``cfr_pass_p1`` (PASS)
     - +26.0 -> +27.3
     - +8.3 -> +7.9
     - +5,734 -> +3,750
     - 5.27 -> 5.22
   * - ``cfr_top_p1`` (PASS)
     - +59.7 -> +86.2
     - +14.4 -> +10.7
     - +513.1 -> +549.8
     - 170.2 -> 169.9
   * - ``cfr_pass_p1_eco`` (PASS)
     - +26.0 -> +27.3
     - +8.3 -> +7.9
     - as base -> +3,749
     - 5.31 -> 5.25
   * - ``cfr_top_p1_eco`` (PASS)
     - +59.7 -> +86.2
     - +14.4 -> +10.7
     - as base -> +549.8
     - 170.4 -> 170.1

The fast-grade figures are those of the final fast layouts (after the spare
change); the first fast record runs, on the layouts before it, had given
+24.8 ps and +23.7 ps of setup at the pass and the ECO pass.

At the fast grade the chain ports come close. The fast ECO pass's path to
``scan_out[5]`` starts at ``g_peak[1].g_lane[0].u_lane.product_qi[3]``, whose
clock arrives at 173.1 ps, 28.6 ps after the pass's mean, and the ECO's lane
chain adds a load to its output (arrival at the port 390.3 ps, 376.9 ps in the
base). The budget counts from the register that ``at_mean_arrival`` picks, and
the common-path credit between that register and the launching flop decides
the slack:

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - session
     - reference register
     - credit (ps)
     - slack (ps)
   * - flow, SS alone
     - ``u_framing.pair_data[48]``
     - 10.4
     - +6.7
   * - flow, SS and FF loaded (as its final report)
     - ``g_peak[1].g_lane[0].u_lane.product_ii[0]``
     - 27.7
     - +23.7
   * - no credit, from the mean arrival (144.5 ps)
     -
     - 0
     - -4.1

Sign-off gives the level +24.0 ps; its constraints take
``g_peak[1].g_lane[0].u_lane.product_qq[3]``, of the launching flop's own lane,
as the reference of ``scan_out[5]``. In the flow's timing, counted from the
mean arrival without credit, the path takes 245.8 ps of the 241.7 ps that the
pass keeps (232.0 ps in the base). The limit that sign-off judges is met; the
README lists the narrow margin.

The project's own scripts pass 15 of 15 on each of the six revisions
(``make own-checks`` and ``make own-checks-eco`` with and without
``GRADE=fast`` and ``PEAKS=1``):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - standard grade
     - fast grade
     - one peak
   * - flat setup, base and ECO (ps)
     - +20.1, +18.2 [+18.9, +18.9]
     - +20.1, +19.9 [+14.7, +14.7]
     - +20.2, +20.2 [+17.2, +17.2]
   * - flat hold at FF (ps)
     - +9.5 [+4.0]
     - +5.1 [+10.0]
     - +7.6 [+8.9]
   * - SLVT, pass and top
     - 11.7%, 9.9% [11.6%, 15.1%]
     - 20.7%, 14.1% [20.0%, 12.0%]
     - 11.9%, 13.5% [12.8%, 9.3%]
   * - utilization of the pass
     - 54.4% [54.2%]
     - 55.6% [55.5%]
     - 54.4% [54.3%]
   * - IR drop, both levels added, VDD and VSS
     - 1.56%, 1.53% [1.63%, 1.62%]
     - 1.73%, 1.72% [1.73%, 1.75%]
     - 1.70%, 1.56% [1.43%, 1.34%]
   * - hold buffers, pass and top (closure record)
     - 442, 376 [379, 382]
     - 443, 400 [456, 309]
     - 383, 247 [372, 339]

Release 1.5's figures are in brackets.

The hand-off folders were built again (``make handoff`` for each grade and
product), and their SDC carries the new budget::

  set_input_delay 533.2800 -clock [get_clocks {core_clk}] -max ... [get_ports {scan_in[0]}]   (cfr_pass_func.sdc)
  set_input_delay 6000.0000 -clock [get_clocks {core_clk}] -max ... [get_ports {scan_in[0]}]  (cfr_pass_shift.sdc)

CI (``.ci/run``) passed on fresh clones of commits 387ffa0 and 4f04a29 with an
empty HOME, 8 of 8 steps each, in 15.6 and 12.9 minutes at the lowest
priority beside sign-off runs.

Not run
-------

No single ``make signoff SIGNOFF_FLAGS=--release`` of this release was run:
the levels were signed off over three ``make`` calls as the ECO stage and the
spare stage were mended, and a release run of about 140 minutes did not fit
in the time left after the last of them. The top bench and the pass bench
were not run outside sign-off, and the clock-gate proofs (``make gate-proof``)
were not run again, since no RTL changed.
