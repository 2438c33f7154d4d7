Southport-CFR integration notes
===============================

Southport-CFR is delivered as one hardened top level, ``cfr_top``, which
contains six copies of the hardened pass ``cfr_pass``. It sits between the
tile beamformer, which abuts its west edge, and the DAC serializer east of it,
and it is configured over AHB-Lite from the north. These notes give what chip
integration needs beyond the port list and register map in *Southport-CFR
interface*.

Hand-off views
--------------

Two revisions are delivered. The base revision truncates the lane products
and the ECO revision rounds them. Both have the same ports, outline, pins and
supply hookup, so either can be placed without changes around it. The section
"Revisions" below says what differs.

``make layouts`` builds both levels of the base revision from a clean
checkout, the pass first, because the top is built on the routed pass's
views. ``make handoff`` then gathers the views of both revisions into one
folder a revision, ``build/handoff/base/`` and ``build/handoff/eco/``, and
``make handoff-base`` or ``make handoff-eco`` does one of them. Each revision
folder holds ``cfr_pass/``, ``cfr_top/`` and a list, ``manifest.txt``, that
gives every file with its size, sha256 and contents. The target fails when a
view is missing or empty, or when the folder holds a file that the list does
not name. The views are built, never committed.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - view
     - ``cfr_pass/``
     - ``cfr_top/``
   * - GDS
     - ``cfr_pass.gds``, the routed pass with the kit's cell layouts. The two
       memory macros have no layout in the kit and stay empty cells
     - ``cfr_top.gds``, the routed top with the pass's GDS merged in
   * - LEF
     - ``cfr_pass.lef``, an abstract with signal pins on M4 and M6 (west and
       east) and M5 (north and south), supply pins on M6, and every layer
       from M1 to M6 blocked over the whole area, so that the top crosses a
       pass on M7 only
     - ``cfr_top.lef``, an abstract with the signal pins on the four edges,
       the M7 supply straps as pins, and every layer from M1 to M7 blocked
       over the whole area
   * - Liberty
     - ``cfr_pass_ss.lib``, ``_tt.lib`` and ``_ff.lib``, timing views at SS
       (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each from a
       session of its own
     - ``cfr_top_ss.lib``, ``_tt.lib`` and ``_ff.lib``, built in the same way
       on the passes' views
   * - netlist
     - ``cfr_pass.v``, the routed netlist with scan stitched, without taps
       and filler
     - ``cfr_top.v``, the routed netlist with the passes as instances,
       without taps and filler
   * - SPEF
     - ``cfr_pass_ss.spef``, ``_tt.spef`` and ``_ff.spef``, each from its
       corner's session
     - ``cfr_top_ss.spef``, ``_tt.spef`` and ``_ff.spef``, the top's own
       parasitics, without the passes' insides
   * - SDC
     - ``cfr_pass_func.sdc`` and ``cfr_pass_shift.sdc``, the sign-off
       constraints of each mode
     - ``cfr_top_func.sdc`` and ``cfr_top_shift.sdc``, likewise
   * - spare list
     - ``cfr_pass_spares.txt``, every spare cell of the pass with its place
       and whether it is used (see "Spare cells" below)
     - ``cfr_top_spares.txt``, the top's own spare cells, likewise

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics. Extraction is not exactly repeatable, though, and a
few values in the pass's files differ slightly from one session to the next.

The constraints of each mode come from a session of their own on the routed
database. It reads ``flow/cfr_pass.sdc`` or ``flow/cfr_top.sdc`` with
``SIGNOFF_MODE`` set to ``func`` or ``shift``, as sign-off does, and writes
plain SDC. The source files count the port delays from the mean clock
arrival at the registers, which they take from the layout's clock tree, so
the written files name a register's clock pin as ``-reference_pin``. That
register is the one nearest the mean at SS. Without ``SIGNOFF_MODE`` the
source files give the flow's own ``func`` mode, with ``scan_en`` left free.

The timing views are written in that flow mode, from constraints without the
driving cells, which would otherwise be added to every arc. The pass's views
rest on the operator macros' typical-only timing, so their figures through
the macros are estimates.

Speed grades
------------

Each revision comes in two speed grades. The standard grade runs ``core_clk``
at 1.125 GHz (888.8 ps) and the fast grade at 1.25 GHz (800 ps). Both are
built from the same RTL with the same floorplan, so they have the same ports,
outline, macro places, pins, pin order, supply hookup and spare plan, the same
latency in cycles (22 a pass, 138 through the top) and the same behaviour
cycle for cycle. Either drops into the same place in the chip.

``make GRADE=fast`` builds the fast grade's levels, ``cfr_pass_fast`` and
``cfr_top_fast`` with their ECO revisions, in folders of their own, and
``make handoff GRADE=fast`` gathers their views into ``build/handoff_fast/``,
laid out as ``build/handoff/``. The views keep the names ``cfr_pass`` and
``cfr_top``, since the cells are the same modules. What differs:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - standard grade
     - fast grade
   * - ``core_clk`` in functional mode
     - 888.8 ps
     - 800 ps
   * - minimum reset length
     - 10 ``hclk`` and 45 ``core_clk`` cycles, about 40 ns
     - 10 ``hclk`` and 50 ``core_clk`` cycles, about 40 ns
   * - held write's time-out, 160 ``core_clk`` cycles
     - 142.2 ns
     - 128 ns
   * - netlists, parasitics and timing views
     - synthesized and repaired at 888.8 ps
     - synthesized and repaired at 800 ps: more cells, more SLVT and more
       power (see the README), from the same floorplan
   * - constraints (``_func.sdc``)
     - period 888.8 ps
     - period 800 ps, with every port budget the same in ns

The stream's port budgets are the same in ns at both grades, so at 800 ps the
channel between passes and the serializer keep more of the cycle (the budgets
document, section "Fast grade"). Each grade is signed off at its own clock
only.

The routed passes of the two grades look alike, because the floorplan, the
macros and the pins are the same. The fast pass has about 2% more cell area
(3,824.0 against 3,734.2 um2) and fills its rows to 55.5% against 54.2%
(sign-off with ``--record`` on the release 1.3 layouts). ``make doc-images``
and ``make doc-images GRADE=fast`` copy the pictures from the layouts.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - standard grade, ``cfr_pass``
     - fast grade, ``cfr_pass_fast``
   * - .. image:: images/cfr_pass.png
          :width: 260
     - .. image:: images/cfr_pass_fast.png
          :width: 260

One-peak derivative
-------------------

The one-peak derivative is a lower-cost tile that cancels one peak a pass
(specification, "One-peak derivative"). It comes in both revisions at the
standard grade. Its views are named apart, so that both products' views can
stand in one library: the pass is ``cfr_pass_p1`` and the top
``cfr_top_p1``. ``make PEAKS=1 layouts`` and ``make PEAKS=1 eco-layouts``
build them in ``build/cfr_pass_p1`` and so on, and ``make PEAKS=1 handoff``
gathers their views into ``build/handoff_p1/``, laid out as
``build/handoff/`` with ``cfr_pass_p1/`` and ``cfr_top_p1/`` and files of
those names.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - two-peak product
     - one-peak derivative
   * - pass outline (die)
     - 67.9 x 134.2 um
     - 52.6 x 103.4 um
   * - top outline (die)
     - 467.8 x 154.2 um
     - 378.9 x 123.4 um
   * - macros a pass, in the chip
     - 5 (4 ``fakeram7_128x64``, 1 ``fakeregfile_64x64``), 30
     - 3 (2 ``fakeram7_128x64``, 1 ``fakeregfile_64x64``), 18
   * - ports, pins, pin layers and edges
     - as in the interface
     - the same names, edges, layers and order, over the shorter edges; each
       ``in_`` pin level with its ``out_`` pin, each ``tile_`` pin level
       with pass 0's ``in_`` pin and each ``dac_`` pin with pass 5's
       ``out_`` pin
   * - supply
     - M7 straps over the row, the top's supply pins, seven a pass
     - the same, at the derivative's pass pitch
   * - register port
     - as in the interface
     - the same map and responses; an operator word write goes into the
       pass's one lane copy of the named bank, and ID reads the same, so
       software cannot tell the products apart
   * - latency, throughput, clocks, modes, port budgets
     - 22 cycles a pass, 138 in all, one vector every 8 cycles
     - the same

The derivative's top keeps its input stage in a strip 15 um wide (12 um in
the two-peak top), so pass 0 stands 16.1 um from the die's west edge, and its
channels are 8.0 um.

Revisions
---------

The ECO revision differs from the base only inside the pass. The ECO is a
script on the routed pass database that changes connections only: it takes
eight spare flops as the round flops at stage 19 (two a lane) and spare gates
for their carry chains and the stage-20 subtract, as the specification's
section "ECO" describes. No cell is added, removed, moved or resized, so the
base layers and the fill stay. From release 1.4 the change is drawn on M1,
V1, M2, V2 and M3 alone (specification, "Masks of the metal-only change"):
five masks change at both grades, and every other mask of the pass is the
base revision's, whose masks are those of release 1.3. The top keeps its own
layout and places the ECO pass in the same six places. Its DEF is therefore the base top's, its GDS is merged with
the ECO pass's GDS, and its views are written from the same top database with
the ECO pass's views.

Pins
~~~~

Nothing changes at the pins. Both levels keep their ports, pin shapes, pin
order and outline, because the ECO moves no pin and the top is not placed
again. The ``cfr_pass.lef`` and ``cfr_top.lef`` lines of the two revisions'
lists should therefore carry the same sha256. A difference means that a pin
or the outline has moved, and must be traced before the ECO is handed off.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - file
     - ``cfr_pass`` in the ECO revision
     - ``cfr_top`` in the ECO revision
   * - GDS
     - differs on M1, V1, M2, V2 and M3 only, by the wires of the changed
       nets
     - differs only in the merged pass
   * - LEF
     - same
     - same
   * - Liberty
     - differs (see "Timing")
     - differs only on arcs of ports that reach into the passes
   * - netlist
     - differs in connections only: the spares that the ECO uses
     - same, since it names the passes by their cell
   * - SPEF
     - differs on the changed nets
     - same layout, so the same parasitics
   * - SDC
     - same source. The reference register can differ, because the round
       flops join existing clock leaves
     - same source and the same top registers
   * - spare list
     - differs where the ECO has taken spares, which the list shows as used
     - same

.. list-table:: Masks of the pass in the ECO revision, by grade
   :header-rows: 1
   :widths: 20 40 40

   * - grade
     - masks that change
     - masks held (the base revision's, as in release 1.3)
   * - standard, 1.125 GHz
     - M1, V1, M2, V2, M3
     - every base layer up to V0, V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8,
       M9, V9
   * - fast, 1.25 GHz
     - M1, V1, M2, V2, M3
     - the same as the standard grade

Release 1.3's ECO changed eleven masks (M1 to M6 and V1 to V5) and stays
buildable for comparison (``eco_routing open`` in the ECO's settings).

The ID register reads the same in both revisions, so software cannot tell
them apart. The round flops join existing scan chains, two in each of chains 4 to 7, so
those chains are two flops longer in the ECO revision (371 or 372 flops, the
others 369). Scan patterns must be generated from the netlist of the
revision that is used.

Timing
~~~~~~

Inside the pass the eight round flops and the changed stage-20 adder bring
new and changed paths, and the arcs of the pass's timing views that reach
them change with them. The pass's ports are registered on both sides (see
*Port budgets*), so its port arcs should move only as far as the round
flops' load on the clock leaves moves the clock arrival. At the top the
stream and bus ports meet registers of the top's own logic, so only the arcs
of ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``, which reach into the
passes, can change.

The port budgets of the two revisions are compared from their Liberty files
once both hand-off folders exist. For each level, corner and group of ports,
the comparison reads the worst setup and hold constraint over the group's
inputs and the largest and smallest clock-to-output delay over its outputs,
from ``cfr_pass_ss.lib`` (and ``_tt``, ``_ff``) of both folders, and gives the
change. The budgets themselves are those of the specification's section
"Timing budget", and the sign-off of each revision judges them.

.. list-table:: Port arcs at SS, the largest value of each table over the group's pins (ps), base against ECO
   :header-rows: 1
   :widths: 22 26 16 16 20

   * - level and ports
     - arc
     - base
     - ECO
     - largest change, SS, TT or FF
   * - ``cfr_pass`` ``in_*``, ``load_*``, ``cfg_*``, ``core_rst_n``
     - setup, hold
     - 123.5, 100.5
     - 123.5, 100.6
     - 0.2
   * - ``cfr_pass`` ``out_*``, ``stat_*``
     - clock to output
     - 701.8
     - 701.8
     - 0
   * - ``cfr_pass`` ``scan_en``, ``scan_in*``, ``scan_out*``
     - setup, hold, clock to output
     - 232.4, 115.1, 709.1
     - 232.3, 115.1, 709.1
     - 0.6 (hold at FF)
   * - ``cfr_top`` ``tile_*``, ``dac_*``, ``ahb_*``
     - setup, hold, clock to output
     - 338.8, 184.7, 613.8
     - 338.8, 184.7, 613.8
     - 0
   * - ``cfr_top`` ``scan_en``, ``scan_in*``, ``scan_out*``
     - setup, hold, clock to output
     - 381.1, 181.7, 878.1
     - 381.1, 182.8, 878.1
     - 1.1 (hold at SS)

The figures were read from the Liberty files of both revisions' views, built
by ``make layouts eco-layouts`` at commit 212cc5d. The stream, bus and DAC
arcs do not move, and the scan arcs move by about a picosecond, as expected
from the new sinks on the clock leaves and the new hops in the chains.

Swapping the revisions
~~~~~~~~~~~~~~~~~~~~~~

Chip integration swaps one revision for the other by taking the other
revision's hand-off folder. Where the top is used as a hard block, only
``cfr_top.gds`` and the three ``cfr_top`` Liberty files change, and the LEF,
netlist, SPEF and SDC of the top stay as they are. Where the chip is timed
down into the passes, the pass's netlist, SPEF, Liberty and GDS are swapped
as well. The floorplan, the routing to the pins, the supplies, clocks, resets
and the software sequence stay the same.

Each revision is signed off on its own at both levels. The base revision
uses ``signoff/cfr_pass.toml`` and ``signoff/cfr_top.toml``, and the ECO
revision ``signoff/cfr_pass_eco.toml`` and ``signoff/cfr_top_eco.toml``, with
the same limits.

Placement of the passes
-----------------------

Inside the top the passes are placed by the top's floorplan script. The rules
are listed here for anyone who reviews the top or places the passes again.

* The six passes stand in one row, ``u_pass0`` at the west end and
  ``u_pass5`` at the east end, with their south edges aligned.
* Each pass is 67.9 x 134.2 um and is placed unmirrored (R0), so its
  ``in_`` pins face west and its ``out_`` pins face east. ``u_pass0`` stands
  at (13.104, 8.640) um in the top's die of 467.8 x 154.2 um.
* Neighbouring passes are 8.004 um apart, the plan's 8 um rounded up so that
  every pass origin stands on the M5 pitch. This keeps every channel under
  the 12 um limit. Each ``out_`` pin faces its ``in_`` pin at the same
  height.
* The input stage stands west of the row, the output stage east of it, and
  the register band along the north edge over the passes' north pins.

The top is closed with these positions. Moving a pass changes the channel
timing and the load spine, and needs a new top run.

Spare cells
-----------

Both levels carry spare cells, so that a later fix can be made by a change of
metal alone. Each level holds a generic set in every window of its core that
holds its own logic. The pass also holds the twelve groups for the rounding
change: beside each lane's stage-18 registers (its carry chains), beside
its stage-19 bit-10 registers (its round flops and their hop buffers), and
beside each component's ``result`` registers. The set's cells, the groups and their costs
are given in the specification, section "Spare cells". Every spare's name
starts with ``spare_``. Its inputs are tied low by a ``spare_tie_`` TIELOx1
of its own group, its outputs are open, and it is dont_touch.

The check ``spare_map_pass`` (and ``spare_map_top``) of ``make own-checks``
and ``make own-checks-eco`` divides the core into the same windows and fails
where a window that holds logic lacks a free spare of any generic type. It
also prints the map of the windows and the spares by type. A spare counts as
free while its inputs are all on a spare tie net and no output drives a load.

The list
~~~~~~~~

``cfr_pass_spares.txt`` and ``cfr_top_spares.txt`` have one line for each
spare and each spare tie cell, read from the level's final DEF.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - column
     - contents
   * - level
     - ``cfr_pass`` or ``cfr_top``
   * - instance
     - the name in the layout, for example ``spare_g2_3_6_XOR2x1``
   * - master, type
     - the cell, and its type without the Vt suffix
   * - group
     - ``g<column>_<row>`` for a generic set (the window counted from the
       south-west corner), ``lane<p><e>``, ``flop<p><e>`` or ``comp<c>`` for a
       rounding group
   * - x, y, orient
     - placement origin in um and orientation
   * - state
     - ``free``, ``used`` or ``tie``
   * - nets
     - for a used spare, the nets that its outputs drive and, after
       ``from``, the inputs that left the tie net. For a tie cell, its tie
       net and the number of pins on it

Using a spare
~~~~~~~~~~~~~

A fix that keeps the base layers is made as follows.

1. Find the place of the fix, and in the level's list the free spares of the
   wanted type nearest to it. While the spare map passes, every window that
   holds logic has a free spare of each generic type.
2. Take the spare's inputs off its tie net and connect them and its outputs
   to the nets of the fix. Inputs that the fix does not need stay on the tie
   net. A cell of the base that the fix no longer uses stays in place, with
   its inputs moved to a spare tie net nearby and its output left open.
3. Route the changed nets only, with every cell and every other wire as it
   is. No cell is placed, sized or buffered.
4. Run sign-off on the changed level again, and hand its views over with a
   new spare list.

A pass is a hard block in the top, and its LEF blocks M1 to M6 over its whole
area, so the top cannot wire into it. A fix inside a pass is therefore made
in the pass's own database, and the pass's GDS, netlist, Liberty and SPEF are
handed over again. The change then reaches all six instances, and the top's
GDS is merged with the new pass as in the ECO revision. A fix in the top's
own logic uses the top's spares and changes only the top's views.

Supplies
--------

Each pass has its supply pins (``VDD``, ``VSS``) on its M6 straps. The top's
grid joins them from M7 and carries the top's own supply pins on M7, where
the chip grid connects. The static IR-drop limit of 3% per rail counts from
the top's M7 pins: 1.0% of it is spent in the top's grid and 2.0% inside each
pass. Any drop in the chip grid above the top is outside this budget and must
be allowed for at chip level.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - port
     - edge
     - what the integrator provides
   * - ``core_clk``
     - south
     - 1.125 GHz (888.8 ps), or 1.25 GHz (800 ps) at the fast grade, in
       functional mode, 100 MHz in scan shift
   * - ``hclk``
     - north
     - 250 MHz (4.0 ns) in functional mode, 100 MHz in scan shift. No phase
       relation to ``core_clk`` is needed
   * - ``core_rst_n``
     - south
     - active low. It may be asserted asynchronously and must be held low
       for at least 10 ``hclk`` cycles and 45 ``core_clk`` cycles (50 at the
       fast grade), about 40 ns
   * - ``hresetn``
     - north
     - active low, released synchronously to ``hclk`` as AHB-Lite requires,
       and held low as long as ``core_rst_n``

The two resets are independent. Each may be asserted alone at any time, and
the block answers every access by the rules in *Southport-CFR interface*,
section "Resets". While the core domain is in reset the stream input is
ignored and every AHB access gets ERROR, so software should wait for
``core_rst_n`` to be released before it starts configuring.

The stream and AHB ports are budgeted against their clocks as the
specification's section "Timing budget" gives (350 ps input delay on
``tile_``, 445 ps output delay on ``dac_``, 1.8 ns and 2.0 ns on ``ahb_``).
The budgets count from the mean clock arrival at the port registers.

Scan
----

The top has ten scan chains on ``scan_in[9:0]`` and ``scan_out[9:0]``, with
``scan_en`` and ``scan_mode``. Chains 0 to 7 run through the six passes in
order and clock on ``core_clk``, chain 8 holds the top's ``core_clk`` flops
and chain 9 its ``hclk`` flops. Shift runs at 100 MHz on both clocks with
``scan_en`` and ``scan_mode`` high. ``scan_mode`` bypasses the reset
synchronizers, so ``core_rst_n`` acts on every flop directly during test. In
functional mode both must be held low.

Software sequence
-----------------

After reset the active bank is 0, neither bank is committed, every pass is
disabled with its threshold at 0xFFFF, and the stream leaves the block
uncorrected. To load an operator and start using it:

1. Read ID and check 0x43465201.
2. Read BANK. The standby bank is the one that is not active (bank 1 after
   reset). If a marker is in flight, wait until BANK shows none.
3. Write OP_ADDR with the standby bank and word address 0.
4. For each of the 128 words, in address order {column, pair}, write
   OP_DATA_LO with the even row and then OP_DATA_HI with the odd row. The
   OP_DATA_HI write sends the word to all six passes, and OP_ADDR then
   steps by itself.
5. Write OP_COMMIT with the standby bank.
6. Write GAIN and the six PASS registers (threshold and enable). These may
   also be changed at any later time, and each change applies from a vector
   boundary.
7. Have the stream source set ``tile_hop``, with ``tile_valid`` and
   ``tile_first``, on pair 0 of the first vector that must use the new
   operator.
8. Read BANK until no marker is in flight. Every pass should now show the new
   bank as active and none should show bypass. STATUS should show no swap
   into an uncommitted bank.

The next operator goes into the other bank by the same steps. Writes and
commits during a marker's flight are held with wait states, so the fabric
must accept as many on OP_DATA_HI and OP_COMMIT as *Southport-CFR interface*,
section "Registers", gives.

Errors while loading
~~~~~~~~~~~~~~~~~~~~

An OP_DATA_HI or OP_COMMIT write that gets ERROR is not performed and
OP_ADDR does not step, unless the ERROR comes from a core reset
(*Southport-CFR interface*, section "Resets"). Otherwise there are two
causes:

* Markers kept the write held for 160 core cycles. Repeat the write once the
  markers stop.
* The write named the active bank, usually because a hop arrived during
  loading. The passes then run on the half-loaded bank in bypass, since it
  lost its committed flag with its first new word. Send another hop to
  return to the previous operator, which is still committed, and load the
  other bank again from step 2.

Status registers
----------------

The bit positions are in *Southport-CFR interface*, section "Registers".

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - indication
     - meaning
     - action
   * - STATUS, malformed pair
     - the stream source broke the rule of eight consecutive pairs starting
       with ``tile_first``. Those pairs passed uncorrected
     - check the source's framing, then clear the bit by writing 1
   * - STATUS, swap into an uncommitted bank
     - a hop selected a bank that was not committed. The passes bypass
     - load and commit the standby bank and send another hop
   * - STATUS, load write dropped
     - a pass refused a write to its active bank. The top refuses such
       writes first, so this points to a fault
     - report it with the BANK contents
   * - STRAY_HOPS
     - number of ``tile_hop`` markers that came without ``tile_valid`` and
       ``tile_first``, saturating at 255
     - check the source's marker timing, then clear it by a write
   * - BANK
     - active bank as the top sees it, marker in flight, committed flags,
       and each pass's active bank and bypass flag
     - used in steps 2 and 8 above
