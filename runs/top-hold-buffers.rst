Top: hold buffers of release 1.0 and 1.1
=========================================

The top carried 315 hold buffers in release 1.0 (commit 2f3a440) and 364 in
release 1.1 (commit 9f1b45f), and no record said why. Between the two, the
pass took its minimum port budgets from the driving side, gained clock gates
and threshold recovery, and moved to a 10 ps hold margin. The top flow began
to keep its port buffers, to bring stage cells back to their sides in detailed
placement, and to aim setup repair 20 ps past zero. The top's RTL did not
change.

What was run
------------

Release 1.0 was rebuilt from a second work tree of commit 2f3a440 with its
own build folder (``make layouts``, pass then top, 2.4 minutes). The rebuild
gives the figures of run ``release-1.0``: 25,059 cells, 3,659.9 um2 and 851
hold buffers in the pass, and 9,085 cells and 315 hold buffers in the top. For
1.1, the top of commit 9f1b45f was rebuilt on the pass views of the release
(``make top-final TOP_PASS_VIEWS=...``). Its final DEF is byte for byte the
release's, so every checkpoint of the 1.1 top below is the release's own.
The row of this run in the table of runs gives the rebuilt 1.0 at both levels,
from the flow's final reports.

``scripts/top_hold_buffers.tcl`` runs in the router like the flow's layout
scripts, with the top's environment (``FLOW_SETTINGS``, ``FLOW_BUILD``,
``FLOW_SDC``, ``TOP_PASS_VIEWS``) and ``HOLD_STAGE``, ``HOLD_OUT``. On
``6_final`` it reads the final SPEF at FF and classes each buffer named
``holdN`` by the worst hold path through its output, from the kind of start
(port, pass pin, top flop) to the kind of end (pass pin family, flop pin,
port). With ``before_tree`` or ``before_route`` it replays the clock tree
stage from ``3_place`` or the global route stage from ``4_cts`` up to the hold
repair, records the slack of every endpoint, runs the repair again and
classes what it inserts. The replays insert exactly what the stages did: 240
and 69 buffers in 1.0, 243 and 115 in 1.1. Timing follows the flow's mode
(``scan_en`` free), as the repair sees it.

Two more tops were built to separate the pass from the top flow: the 1.1
flow on the 1.0 pass views, and the 1.0 flow on the 1.1 pass views
(``make top-final TOP_BUILD=... TOP_PASS_VIEWS=...`` in each tree). The
top's synthesis reads the pass views, so two tops on the same views share
their netlist and scan chains and part only from placement repair on.

Hold buffers by class
---------------------

.. list-table:: Top hold buffers at ``6_final``, by the worst path through each
   :header-rows: 1
   :widths: 40 12 15 15 12

   * - class
     - 1.0
     - 1.1 flow, 1.0 views
     - 1.0 flow, 1.1 views
     - 1.1
   * - ``tile_`` ports to the input stage
     - 192
     - 194
     - 191
     - 190
   * - AHB inputs to the front end
     - 27
     - 27
     - 3
     - 14
   * - ``scan_in`` ports to pass 0's ``scan_in``
     - 0
     - 0
     - 14
     - 13
   * - pass 5 ``out_`` to the DAC stage
     - 61
     - 37
     - 52
     - 97
   * - scan hops of chains 8 and 9
     - 35
     - 59
     - 42
     - 48
   * - other paths
     - 0
     - 2
     - 2
     - 2
   * - total
     - 315
     - 319
     - 304
     - 364

No buffer of either release stands on ``in_``, ``load_``, ``cfg_``,
``core_rst_n`` or ``scan_en``. The paths from pass 5 end at the DAC stage's
``round_data``, ``round_first`` and ``round_valid`` registers (61 and 97
buffers). By stage, the clock tree stage's repair inserted 240 and 243
buffers, the setup repair after global routing 6 and 6, and the hold repair
after global routing 69 and 115. The growth is in the last step.

Pass input pins
---------------

The 1.1 pass views ask for much more hold at the pass inputs. The table gives
the hold requirement of the FF views (the first entry of each ``hold_rising``
table, the larger of rise and fall, median over the pins) and the worst slack
at the top before the tree stage's repair.

.. list-table:: Pass inputs at FF (ps)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - pins
     - view hold, 1.0
     - view hold, 1.1
     - worst slack, 1.0
     - worst slack, 1.1
   * - ``in_`` from the pass before
     - 61.9
     - 80.5
     - +57.4
     - +45.7
   * - ``in_`` of pass 0 from the input stage
     - 61.9
     - 80.5
     - +67.2
     - +56.7
   * - ``load_``
     - 53.4
     - 103.3
     - +92.5
     - +43.6
   * - ``cfg_``
     - 57.5
     - 103.2
     - +94.3
     - +54.4
   * - ``core_rst_n``
     - 60.6
     - 84.5
     - +249.4
     - +191.0
   * - ``scan_in`` from the pass before
     - 61.3
     - 99.0
     - +99.2
     - +79.0
   * - ``scan_in`` of pass 0 from the ports
     - 61.3
     - 99.0
     - +24.9
     - -2.2
   * - ``scan_en``
     - 63.7
     - 48.6
     - +59.0
     - +95.9

The top's tree is balanced against the passes' insertion delay, so it clocks
its own flops about 90 to 100 ps after the pass pins at FF. The spine and the
stream therefore keep more than the 15 ps margin and take no buffer. Only the
eight paths from the top's ``scan_in`` ports into pass 0 fall under it, as run
``port-budgets`` foresaw, and they take 13 buffers.

Pass 5 to the DAC stage
-----------------------

The 58 endpoints from pass 5 to the DAC stage meet the margin before the hold
repair after global routing, in both releases. The repair still pads each one
that has less than about 40 ps, while it leaves the top's own flop-to-flop
endpoints in the same range alone (365 in 1.0, 349 in 1.1). The replays of
the global route stage give, for 1.0 and then 1.1::

  class                              endpoints   worst    < 15   15-50  padded buffers    padded from
  top D from pass out_                      58    20.7       0      58      56      61  20.7 to  37.4
  top D from pass out_                      58    20.7       0      58      58      97  20.7 to  37.0

When the replay's repair is restricted to endpoints under the margin, it
inserts 3 buffers instead of 69 in 1.0 and 16 instead of 115 in 1.1, and none
of them on these paths.

In 1.1 the paths start 4.0 ps lower on average, so 39 of the 58 take two
buffers, against 5 of 56 in 1.0. The means over the 58 paths in the replayed
state (FF, global-route parasitics) show where the 4 ps comes from:

.. list-table:: Pass 5 to ``u_dac_stage.round_*`` before the repair, means over 58 paths (ps)
   :header-rows: 1
   :widths: 34 16 16 16

   * - term
     - 1.0
     - 1.1
     - effect on slack
   * - pass 5 ``core_clk`` pin
     - 88.2
     - 78.1
     - -10.1
   * - view arc to ``out_``
     - 143.0
     - 147.1
     - +4.1
   * - rounding logic
     - 15.1
     - 15.5
     - +0.4
   * - DAC register clock
     - 213.7
     - 206.8
     - +6.9
   * - pessimism removed
     - 10.4
     - 7.3
     - -3.1
   * - library hold
     - 4.1
     - 6.4
     - -2.3
   * - hold slack
     - 30.9
     - 26.9
     - -4.0

The pass's own tree grew with the clock gates (164 to 178 ps at SS in 1.0,
181 to 190 ps in 1.1, as its tree stage reports it), so the top's tree reaches
the pass pins earlier (at FF on the final SPEF, 69.5 to 74.0 ps in 1.0 and
55.3 to 63.0 ps in 1.1) while its own ``core_clk`` flops stay where they were
(mean 158.9 and 159.6 ps). On the DAC paths the longer ``out_`` arc gives back
part of that. What remains comes from the particular tree, in which pass 5 and
the DAC leaves share less in 1.1. The two mixed builds do not show the
shift. Their DAC paths start at 35.8 ps
(1.1 flow, 1.0 views) and 35.6 ps (1.0 flow, 1.1 views) on average, and take
37 and 52 buffers. Over the four builds the buffers follow what the paths
lack of 40 ps in all: 530 ps for 61 buffers in 1.0, 258 for 37, 266 for 52,
and 760 for 97 in 1.1.

An example, ``u_pass5/out_data[47]`` to ``u_dac_stage.round_data[41]``: in
1.0 it had +30.2 ps before the repair and +41.3 ps behind one buffer; in 1.1
it had +20.7 ps and +48.4 ps behind two.

Conclusion
----------

Of the 49 buffers that 1.1 added at the top, 13 are the intended move of the
``scan_in`` padding from the pass to the top, on the paths from the top's
ports into pass 0. The other 36 pad the 58 paths from pass 5's ``out_``
to the DAC stage, which meet the 15 ps margin in both releases, but which the
hold repair after global routing lifts to about 40 ps anyway. They start 4 ps
lower on the 1.1 top's clock tree, so most take a second buffer. Neither the
new pass views nor the top flow changes alone produce it. The scan hops
(+13) and the AHB inputs (-13) move by as much in opposite directions, at the
tree stage's repair of endpoints truly under the margin. The new budgets on
``load_``, ``cfg_``, ``in_`` and ``core_rst_n`` cost the top no buffer.

Not checked
-----------

No sign-off ran on these layouts. The replays time on the flow's placement and
global-route estimates, the final classes on the flow's own extraction, both
in the flow's mode rather than sign-off's func mode. A buffer that serves
several endpoints is counted once, at the worst. Why the repair pads the paths
from a pass into the top's registers, and neither the top's own flop-to-flop
paths nor the paths between passes in the same slack range, is seen here, not
explained. A top routed with the
restricted repair was not built, so what it would save in a routed layout, and
what it would do to hold at sign-off, is not known.
