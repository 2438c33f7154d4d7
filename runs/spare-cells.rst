Both levels: spare cells, release 1.2, and the metal-only ECO
=============================================================

Release 1.2 puts spare cells into both levels (specification, "Spare
cells"), times ``scan_en`` in shift-mode terms in the flow (record
``scan-enable``), and makes the ECO revision from the base's spares by a
change of connections alone (specification, "Metal-only change on the 1.2
base"). The figures below come from the layouts of commit 4284378: sign-off
with ``--record`` of all four levels, ``make closure`` on the base and the
ECO pass, and ``make own-checks``. Release 1.1's figures (commit 9f1b45f)
are in brackets.

How it was built
----------------

The spare stage (``3_3_spares``) runs after global placement. A first trial
put each lane's whole group at its two bit-10 registers; the review of the
plan (design review, R1) and the first metal-only trial showed the cost: the
chains read the stage-18 registers' bits 0 to 9, 23 to 40 um away, and lane
0.1's stage 19 fell from +63.3 to +10.4 ps at SS on the flow's extraction.
Each lane now has a chain group at its stage-18 low bits and a flop group at
its bit-10 pair, and each chain cell is taken nearest the cells that drive
its inputs; the same stage then kept +59.1 ps or more (table below). A second
trial found every spare flop sized down to SDFHx1 of RVT by the repair after
placement, which ran before the flops became dont_touch (R3); every spare is
now dont_touch from its creation and the flops give it up only while the
clock tree is built. A third found a top window that held 32 cells at the
spare stage and 44 at the end, so the spare map failed (R15); the stage now
places a set wherever 20 cells stand.

Spares
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``cfr_pass``
     - ``cfr_top``
   * - generic sets (windows)
     - 28 (4 x 7 of 16.44 x 18.86 um)
     - 15 (of 12 x 4 of 38.8 x 38.0 um)
   * - rounding groups
     - 4 lane chain, 4 lane flop, 4 component
     -
   * - spare cells, tie cells
     - 536, 60
     - 165, 15
   * - spare area with ties (share of standard cells)
     - 72.67 um2 (1.95% of 3,730.8)
     - 20.56 um2 (1.69% of 1,217.5)
   * - utilization with and without spares (target 54%)
     - 54.2%, 53.1% [53.1%]
     -
   * - spare map (own check)
     - PASS, 28 of 28 windows
     - PASS, 15 of 15 windows

Base revision
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (sign-off unless named)
     - ``cfr_pass``
     - ``cfr_top``
   * - setup at SS, ps
     - +26.8 [+25.6]
     - +94.6 [+38.2]
   * - hold at FF, ps
     - +8.3 [+10.3]
     - +12.7 [+13.1]
   * - flat setup at SS / hold at FF (own check), ps
     - +20.0 [+20.0] / +9.7 [+4.5]
     -
   * - power at SS, workload run, mW
     - 41.17 [41.27]
     - 250.38 [250.9]
   * - logic power (power less macros), mW (goal at most 8.5)
     - 6.30 [6.40]
     -
   * - leakage, mW
     - 1.035 [1.047]
     - 0.131
   * - hold buffers (closure record; no spare counts)
     - 426 [561]: scan 93, macro 271, port 19, other 43
     - 362 [364]; 2,918 in the chip [3,730]
   * - SLVT share (own check)
     - 11.1% [12.7%]
     - 12.0% [12.9%]
   * - cells synthesized, placed
     - 22,817 [22,794], 25,536 [25,040]
     - 5,338 [5,342], 9,291 [9,136]; 162,507 placed in all
   * - static IR drop, both levels added (own check)
     - VDD 1.58%, VSS 1.61% [1.51%, 1.54%] against 3%
     -

Global routing of the pass ends with three gcell edges one track short
(1.1 ended with none) and the top with one; detailed routing clears them and
sign-off's routing and DRC checks find nothing.

The pass's hold buffers fell from 561 to 426, under the goal of 500, once
``scan_en`` had its shift-mode budget (record ``scan-enable``: 434 without
spares): the port paths went from 67 to 19 and the scan hops from 112 to 93.
The pass's worst hold at sign-off is ``in_data[37]`` into the framing
register (+8.3 ps at FF), the path that the scan_en trial also showed. The
top's setup reads +94.6 ps because ``scan_en``, its worst path in 1.1, now has
its shift budget; its worst path is the input stage's gain multiply.

The metal-only ECO
------------------

The ECO stage on the routed 1.2 pass used 128 spares and retired the two OR2
cells of the old bit-1 carry; it added, removed, moved and resized no cell
(sign-off's frozen figures: 0, 0, 0, 0 against 1.1's placement ECO: 128 added,
2 removed, 3 resized). 357 nets were routed again [345]. The two bit-0 full
adders that 1.1 moved to SLVT stay LVT, and the stage-20 registers keep
+41.4 ps or more at SS with them.

.. list-table:: Spares used, by master, with the mean distance (x plus y) to the cells each connects
   :header-rows: 1
   :widths: 30 14 28 28

   * - master
     - used
     - mean distance, um
     - largest, um
   * - MAJx2, LVT (carry chains)
     - 60
     - 3.6
     - 8.9
   * - FAx1, LVT (carry chains, bit 9)
     - 12
     - 7.4
     - 12.8
   * - OR2x2, LVT (bit 0 of the chains)
     - 8
     - 3.8
     - 7.0
   * - SDFHx4, SLVT (round flops)
     - 8
     - 11.6
     - 20.8
   * - BUFx2, LVT (scan hops)
     - 8
     - 11.1
     - 19.7
   * - XNOR2x1, XOR2x1, SLVT
     - 7, 5
     - 4.7, 7.4
     - 10.3, 10.0
   * - NAND2x1, NOR2x1, AOI21x1, SLVT
     - 4, 4, 4
     - 8.3, 8.7, 5.4
     - 10.4, 11.1, 8.1
   * - INVx1, MAJx2, FAx1, SLVT (subtract)
     - 4, 2, 2
     - 4.2, 4.5, 5.8
     - 4.6, 4.9, 7.8
   * - all
     - 128 of 228 in the rounding groups
     - 5.6
     - 20.8

Each lane chain group gave 20 of its 32 cells, each flop group 4 of its 6 and
each component group 8 of its 19; no generic set was touched, so the spare
map of the ECO revision still finds every generic type in every window. The
round flops joined chains 4 to 7, two each, ahead of the chain flop nearest
each; those chains hold 371 or 372 flops (369 or 370 in the base) and chains
0 to 3 keep 369 (own scan check of the ECO revision).

.. list-table:: The stage's worst slack after the ECO, flow extraction (``make closure``), ps; 1.1's placement ECO in brackets
   :header-rows: 1
   :widths: 34 33 33

   * - registers
     - SS setup, I and Q (component)
     - FF hold, I and Q (component)
   * - lane 0.0, stage 19
     - 59.1, 64.6 [52.7, 55.0]
     - 32.7, 27.9 [38.1, 35.4]
   * - lane 0.1, stage 19
     - 74.0, 79.6 [43.1, 63.4]
     - 32.9, 34.2 [38.0, 35.7]
   * - lane 1.0, stage 19
     - 53.6, 54.6 [57.0, 70.6]
     - 34.9, 38.9 [30.2, 32.0]
   * - lane 1.1, stage 19
     - 58.4, 72.1 [47.1, 77.5]
     - 37.0, 35.1 [29.6, 25.2]
   * - round flops, D (lanes 0.0 to 1.1)
     - 235.9, 259.1, 231.3, 279.2
     - 47.1, 52.8, 53.0, 48.7
   * - round flops, SI (scan hop in)
     -
     - 13.5, 24.1, 25.4, 20.4
   * - stage 20, components 0 and 1
     - 41.4, 52.2 [34.1, 42.8]
     - 35.9, 39.5 [29.4, 25.9]
   * - stage 20, components 2 and 3
     - 61.4, 73.3 [28.1, 65.4]
     - 30.0, 28.1 [29.3, 33.2]

At sign-off ``cfr_pass_eco`` reads +26.8 ps of setup at SS and +8.1 ps of
hold at FF, the base's worst paths, and 6.35 mW of logic power [6.45].

Masks
-----

The change needs new vias onto the spares' M1 pins and wire on the router's
layers, M2 to M6. Sign-off's frozen check was first run with every metal and
via layer held: it failed on M1 to M6 and V1 to V5, and passed on V6, M7 to M9
and V7 to V9, which the configuration now holds with the base layers. So 11
masks change (M1 to M6, V1 to V5), against every mask from the implants up for
1.1's placement ECO. Three ways of routing the edit were tried on trial bases of the same code:

* every changed net's wire taken away and drawn again on the level's layers:
  the frozen check found M1 to M6 changed (M6 on 17 nets);
* the changed nets' global routes closed on M4 to M6 (layer adjustment 1.0):
  the frozen check still found M1 to M6 changed (M6 on 5 nets); with the edit
  also made inside the incremental global route, a comparison of the two
  DEFs' wiring layer by layer (a scratch script, not kept) still showed wire
  on M4, M5 and M6 changed on 216, 74 and 23 nets, the detailed router leaving
  the guides' layers;
* the router's top layer lowered to M3: the router drew every net with wire
  above M3 again (7,015 nets) and left 657 faults for check_wiring.

The stage keeps the first with one change: a net that only gains pins keeps
its wire (so the router adds a branch), and only nets that lose a pin are
drawn again (its trial on an earlier base, before the scan_en constraints,
left M6 changed on 22 nets). Of the 355 changed nets, 99 had wire on M4 to M6 in the base and
21 of those lose a pin, so even a router held to M1 to M3 would change M4 to M6
where those 21 lose their old branches. Holding M4 and above needs the held
nets' wires made fixed special wiring in a routing session of their own and
the new wires spliced back; that was not done.

Faults
------

* ``eco_spare_moved`` swaps the places of a spare NAND2 and a spare NOR2 of
  the same width in component 3's group: both stay legal, and sign-off's frozen
  check must fail. A first form moved a spare one site east, onto fill, and
  the stage's own placement check stopped the build before sign-off saw it; a
  second swapped two spare flops of one master, which leaves the base layers
  as they are, so the frozen check rightly passed and the faults check failed.
* ``eco_spare_left_tied`` leaves the B input of each component's AOI21 spare on
  its tie: sign-off's equivalence must fail.

Checks of this run
------------------

* ``signoff run signoff/cfr_pass.toml --record``: SIGNOFF PASS, 29 passed.
* ``signoff run signoff/cfr_top.toml --record``: SIGNOFF PASS, 30 passed.
* ``signoff run signoff/cfr_pass_eco.toml --record``: the faults check failed
  on the first two forms of ``eco_spare_moved`` (above), every other check passed,
  the frozen check (base layers, clock tree with the eight spare flops'
  clock pins excepted, ports, pins, pin order, outline, V6 to V9 and M7 to M9)
  and the four goals of 0 among them.
* ``make own-checks``: 15 of 15 pass on the base revision, the spare maps
  among them. ``make own-checks-eco`` first failed its full proof of the ECO
  pass (undecided, the round flops unpaired under their spare names); with the
  proof reading a copy of the netlist in which those eight instances take
  their registers' names, 15 of 15 pass (record ``release-1.2``).
* ``make closure`` on the base and the ECO pass; ``make gate-proof`` (3 of 3)
  and ``make gate-proof-bad`` (4 of 4 wrong gates found).
