ECO pass: the rounding change in five masks
===========================================

Release 1.4 makes the rounding ECO of both grades on M1, V1, M2, V2 and M3
alone, on the unchanged base revision of release 1.3 (specification, "Masks
of the metal-only change"). Release 1.3 changed eleven masks, M1 to M6 and
V1 to V5. The figures below come from the layouts that ``make`` builds at
commit 4eb0eef, and from sign-off runs on them; the sign-off figures of the
release are in the record ``release-1.4``.
The base revision's build gives the final DEFs of release 1.3 byte for byte
(``cfr_pass``, ``cfr_top``, ``cfr_pass_fast``, ``cfr_top_fast``; their
sha256 are those of the 1.3 release run).

How the change is routed
------------------------

We cut each net that lost a pin where its wire touches the pin, take the
branch that led there back to the rest of the net on M1 to M3, and leave its
wire on the held layers as a stub. The new connections are then routed in a
session of their own, read from a DEF in which every other wire is fixed
special wiring, on M2 and M3, and each net joins at a pin that its old wire
reaches. The stage adds the router's new pieces to the pass's own database,
runs the router's checker over the whole pass, and routes again with a
blockage where a violation lies next to new wire. Nothing else in the
database is touched, which the frozen check shows.

The first trials on the standard grade found, in turn:

* With only the via onto each lost pin cut, 42 pins had no way in: the old
  nets' M2 still lay over them (the spares' inputs under their tie nets, and
  the stage-20 loads under their old nets). Taking the dead branches back to
  their joins left 19.
* The router keeps off special wiring whatever its net, so a net's own old
  via on the pin that it joins at shut that pin too: 17 pins. With the
  shapes on the join pins left out of the held wiring, 2 were left, one of
  them under a V2 via kept as the landing of a held V3 via; keeping only the
  metal of that landing (and a gone V2 via's M3 as a patch) cleared it.
* Removing a V2 via under a held V3 via left M3 shapes below their minimum
  area (2); the M3 shape under the held vias is now kept whole.
* 75 cut shorts: the router's new via into a join pin fell exactly on the
  old one. The new one is left out.
* 11 end-of-line markers at four places, where new wire ended next to fixed
  wiring or next to the old way into another net's join pin, which the
  router cannot see. The rounds clear them (two rounds).

The fast grade then found 6 spare inputs with no way in, under the M2 of
tie nets. A tie net that lost pins and has no held wire is now routed again
whole. Drawing the tie nets with held wire again too, keeping only their
shortest way from the held wire to one pin, left line ends and metal
reaching no pin, which the extraction refused (9 nets), so that was dropped.
One pin stayed shut: ``spare_lane10_9_MAJx2``'s three inputs lie under the M2
of ``spare_tie_net_lane10_1``'s only way from its M4 wire to a pin. The edit
passes over that spare for the next free MAJx2 of the group (the first
attempt of the specification's order; the other two were not needed). One
minimum-area marker where a cut left a tie cell's stacked via alone is
cleared by bringing back two widths of the pruned wire.

Timing and slew
---------------

Two faults showed on the try runs. In the standard grade lane 0.1's branch
from ``product_iq[9]`` to its bit-9 adder runs 13 um on M2 and M3 and took
the register's load from 2.2 to 6.6 fF; the lane's stage-19 path fell to
11.8 ps on the flow's extraction (23.1 ps at sign-off), under the 15 ps that
the flat timing check asks. Routing the base's nets that gain a branch first
gave 12.2 ps, the operands on the gates' lightest pins 12.0 ps, and twice the
spacing on those nets left shorts after four rounds, so it was dropped.
Taking an operand from a hold buffer of the register's output where one
stands, as the specification now says, gave 20.7 ps on that path. In the
fast grade the two sum nets of lane 0.1 ran 54 um, nearly all on M3, to round
flops 49 and 51 um away and read 0.36 ns of slew at SS against 0.32 (1.3,
mostly on M5: 0.319). A repeater beside the adder, a free MAJx2 of the
group, now drives every round flop more than 30 um away (four in the fast
grade, none in the standard).

.. list-table:: Worst setup at SS, flow extraction (``make closure``), ps
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - registers
     - base
     - 1.3 (11 masks)
     - 1.4 (5 masks)
     - fast base
     - fast 1.3
     - fast 1.4
   * - stage 19, lane 0.0 (I, Q)
     - 73.1, 60.5
     - 56.4, 38.7
     - 53.1, 39.1
     - 54.4, 60.7
     - 36.4, 51.3
     - 36.9, 51.7
   * - stage 19, lane 0.1
     - 89.7, 37.5
     - 73.8, 18.9
     - 71.9, 20.7
     - 50.8, 65.8
     - 40.5, 52.3
     - 41.5, 53.2
   * - stage 19, lane 1.0
     - 79.9, 60.3
     - 58.1, 45.6
     - 59.1, 39.9
     - 63.6, 65.3
     - 49.1, 48.4
     - 60.8, 44.2
   * - stage 19, lane 1.1
     - 62.6, 78.1
     - 45.6, 71.7
     - 45.4, 75.6
     - 37.5, 62.4
     - 25.9, 48.5
     - 25.0, 43.8
   * - round flops, D (lanes 0.0 to 1.1)
     -
     - 228.9, 261.2, 240.8, 266.4
     - 202.2, 207.4, 156.1, 247.4
     -
     - 160.8, 103.3, 149.5, 193.3
     - 109.7, 133.0, 75.3, 132.9
   * - stage 20, components 0 to 3
     - 89.6, 90.2, 72.6, 51.5
     - 51.9, 40.1, 36.2, 23.5
     - 48.3, 32.9, 18.9, 19.1
     - 64.1, 61.4, 54.0, 84.6
     - 19.6, 35.3, 26.1, 45.8
     - 18.5, 25.2, 17.5, 42.7
   * - whole pass
     - 20.1
     - 18.9
     - 18.9
     - 20.0
     - 19.6
     - 17.5

The "1.3 (11 masks)" columns are builds of the same stage with ``eco_routing
open``, which makes release 1.3's edit and routing. Hold at FF into the
stage-19 and stage-20 registers and the round flops is 28.0 ps or more in the
standard grade and 25.2 ps or more in the fast, and the whole pass keeps
+6.5 and +10.0 ps, the base's worst paths. Sign-off on the layouts of this record (try runs of the
frozen, routing, drc, equiv, slack, electrical and structure checks): setup
+25.7 ps and hold +6.5 ps at the standard grade (1.3: +27.1 and +6.5), +22.7
and +9.9 ps at the fast (1.3: +23.1 and +9.9); all seven checks pass at
both grades.

The change
----------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - standard
     - fast
   * - changed nets (1.3)
     - 357 (355)
     - 365 (357)
   * - of those with wire on M4 to M6 in the base, and cut
     - 103, 19
     - 96, 22
   * - nets cut, at pins
     - 56 at 364
     - 60 at 380
   * - spares used (repeaters)
     - 128 (0)
     - 132 (4)
   * - nets routed in round 1, violations left
     - 339, 6
     - 342, 10
   * - rounds
     - 2 (3 nets again, 8 blockages)
     - 2 (3 nets again, 13 blockages, 1 piece brought back)
   * - stubs left, total length
     - 12 nets, 27.5 um
     - 12 nets, 19.8 um
   * - router's wiring faults (all dead ends are stubs)
     - 63: 62 dead ends, 1 loop
     - 80: 80 dead ends
   * - signal wire length, sign-off (1.3)
     - 139,129 um (138,937)
     - 138,026 um (137,817)
   * - nets routed again, sign-off's frozen figure
     - 357
     - 365

The changed nets are the edit's record; 1.2 and 1.3 counted the destroyed
outputs of the retired cells among them, which this release leaves open
instead. The loop is a branch that meets its net's old wire twice;
sign-off's routing check, which traces opens and shorts, passes it.

The first whole sign-off run of the fast ECO pass failed its parasitics
check on one net, ``g_peak[1].g_lane[1].u_lane._0009_``: sign-off's
extraction, which reads the DEF, found its new branch apart from its old
wire, while the flow's extraction of the database, the stage's own test by
shape and sign-off's routing check found it whole. The branch ran along an
old M2 segment from its end and left it through a via in the segment's
middle. The stage now splits the changeable layers' segments at every point
where other pieces of the net meet them (the shapes stay the same), and the
check passes; the same split took away the overlaps that the router's wiring
check had counted (12 and 24). The layouts and the closure figures above are
otherwise those of the runs before it.

Pictures
--------

The ECO's region of each grade, with only the spares used, the wires of the
changed nets (held wire included) and the macros drawn (``make eco-pass``,
``make eco-pass GRADE=fast``; copies in ``doc/images``):

.. list-table::
   :widths: 50 50

   * - .. image:: ../doc/images/cfr_pass_eco_region.png
          :width: 200
     - .. image:: ../doc/images/cfr_pass_fast_eco_region.png
          :width: 200
   * - standard grade
     - fast grade

Masks
-----

A sign-off run of the frozen check alone with every metal and via layer held
(``make eco-mask-configs`` writes the configurations; ``signoff run
build/eco/masks/cfr_pass_eco.toml --only frozen --out
build/signoff/cfr_pass_eco.masks``, likewise for the fast grade) fails on
exactly five layers at each grade::

   standard  fail layer/M1: 292 changes   fail layer/V1: 292 changes   fail layer/M2: 356 changes
             fail layer/V2: 342 changes   fail layer/M3: 343 changes   20 of 25 items passed
   fast      fail layer/M1: 313 changes   fail layer/V1: 313 changes   fail layer/M2: 365 changes
             fail layer/V2: 349 changes   fail layer/M3: 349 changes   20 of 25 items passed

The changes on M1 are the enclosures of the new V1 vias. The configured
frozen check, which holds V3 to V9 and M4 to M9 with the base layers, clock
tree, ports, pins, pin order and outline, passes at both grades with 0 cells
added, removed, moved and resized.

Checks of the stage
-------------------

Each of the stage's own guards was seen to stop it on a bad input, on a
scratch copy of the project (commit 9dc7dd1's scripts with one line
changed):

* the routing session allowed M4: ``net _0069_: the held routing drew on M4``;
* one round only: ``6 rule violations remain after round 1``;
* M1 taken out of the changeable layers: ``net _0217_: a piece on M1 reaches
  a pin that the net lost``;
* the first routed net's new wire not added: ``2 changed nets are open``.

The fault ``eco_route_on_m4`` lets the routing use M4; its build completes,
and sign-off's frozen check must then fail, which the faults check of both
ECO passes runs.

What is not checked
-------------------

Sign-off's deck runs on 36 of the pass's 98 windows, so the deck may not see
every changed window; the router's checker, which finds nothing, runs over
the whole pass after each round. There is no antenna rule or LVS deck for
the kit, as for the base.
