Port budgets
============

Every port of Southport-CFR is registered next to its pin, at both levels. A
port budget therefore only has to split one flop-to-flop path between the two
sides of a boundary, and we set it so that each side keeps plenty of room. All
budgets count from the mean clock arrival at the registers (sign-off's
procedure ``at_mean_arrival``), so they follow the clock tree once it is built.
Times are at SS (0.63 V, 100 C) with 5% derates, and the setup uncertainty of
``core_clk`` is 25 ps.

Pass
----

Between two passes, a pair leaves pass k from its ``out_`` register, through
an inverter and a port buffer, crosses the 8 um channel and enters pass k+1
through its port buffer into the ``in_`` register. The path has one period of
888.8 ps, less 25 ps of uncertainty, so 863.8 ps. We give each side an
external delay of 600 ps. That leaves each pass 263.8 ps for its own part of
the crossing, and the two parts together 527.6 ps, so 336 ps remain for the
channel wire and the skew between the two passes' clock trees. The first
placed run used 138.6 ps on the output side (clock to output of the scan flop
81.5 ps, inverter and port buffer 57 ps) and 83 ps on the input side (port
buffer 43 ps and setup 37 ps), about half of what the budget allows. We keep
the margin because the clock tree and the top's flat timing will move both
figures, and the top's timing of the real path decides in the end.

The load spine and the settings come from flops of the top's register band
along the north edge, and the status bits go back to it. The top is free to
pipeline the spine (it may take up to 18 cycles), so the same 600 ps holds for
``load_``, ``cfg_`` and ``stat_``. ``core_rst_n`` is the synchronized reset,
driven by a plain flop of the top, and gets the same budget.

The chain ports get 40% of the period on each side, which leaves 20% for the
chain's wire at the top, where chain k of one pass is stitched to chain k of
the next through the south channel. A pass therefore takes the other side's
40% and the wire's 20% as the external delay of ``scan_in`` and ``scan_out``,
6 ns of the 10 ns shift period. In the flow, which times the chains' shift
hops at the functional clock with ``scan_en`` free, the external delay is
533.28 ps and the pass keeps 355.52 ps, less the 25 ps of uncertainty.
``scan_en`` has a budget of its own in shift-mode terms, which section *Scan
enable* derives.

Minimum delays
~~~~~~~~~~~~~~

Hold binds at FF, so the minimum delays are derived there. Each one is set by
the side that drives the port. It is the time for which that side keeps the
old data after its own mean clock arrival, which its sign-off holds it to, and
the receiving side takes the same figure as its minimum input delay. Both
levels time hold with early data against a late capture clock, with the 8 ps
hold uncertainty and the 5% derates. The figures below come from the 1.0
layouts (runs ``pass-final`` and ``top-final``) timed at FF with their
parasitics, the pass alone and both levels flat, unless a line says otherwise.

*Stream.* The pass's FF view gives ``out_data[0]`` the earliest clock to
output, 137.6 ps from the ``core_clk`` pin. In the routed pass, ``out_``
changes no earlier than 38.5 ps after the mean clock arrival at the registers
(100.4 ps), and its hold check had 30.0 ps of slack at a minimum output delay
of 0. We set the minimum output delay of ``out_`` to -15 ps. The check then
asks the pass to hold ``out_`` for 15 ps plus the 8 ps of uncertainty after the
late clock arrival at its reference register, which leaves it the flow's hold
margin of 15 ps without padding.

The next pass counts its input delay from its own reference, and that can lag
the reference of the driving pass in two ways. The top's tree skews the two
clock pins (neighbours differed by 2.1 ps at most in 1.0, and by 3.6 ps in run
``port-budgets``, the layouts built with these budgets), and the 5% derates
act in opposite directions on the roughly 35 ps of that tree which each pin
has to itself, 3.5 ps. The 7.1 ps in all lies inside the 8 ps of uncertainty
that the driving pass's check has already held back, so pass k+1 takes 15 ps
as its minimum input delay on ``in_``. Pass 0 takes ``in_`` from the top's
input stage, whose registers changed the data 38.5 ps after pass 0's mean
clock arrival, so the same 15 ps holds there. Without their hold buffers the
``in_`` paths inside the pass were 17.1 ps short at a minimum of 0, so at
15 ps they are still within the hold margin (see below).

*Status.* ``stat_`` goes to the top's register band and gets the same -15 ps.
Its hold check had 37.8 ps of slack at 0. The top times the band's flops
against the pass's FF view, whose earliest ``stat_`` arc is 147.0 ps from the
clock pin.

*Spine and reset.* ``load_`` and ``cfg_`` come from flops of the top's register
band and ``core_rst_n`` from the core reset synchronizer. In the flat timing
the earliest change at the first cell inside a pass came 50.6 ps (``load_``,
pass 2), 57.3 ps (``cfg_``, pass 3) and 151.6 ps (``core_rst_n``, pass 2) after
that pass's mean clock arrival. These figures already hold the skew of the
top's tree. The derates on the part of the tree that the launching flop and
the pass do not share take up to 3.5 ps more, so we take 40 ps for all three
ports, 7 ps under the least of them. Without their hold buffers the paths
inside the pass were 21.3 ps short at a minimum of 0, so 40 ps leaves them
above the margin.

*Scan.* Chain k leaves one pass on ``scan_out[k]`` and enters the next on
``scan_in[k]`` through the south channel. The earliest ``scan_out`` change came
66.0 ps after the mean, and its hold check had 57.5 ps of slack at 0. We set
-40 ps at ``scan_out`` and 40 ps at ``scan_in``, by the reasoning of the
stream, and the channel's wire only adds delay. The ``scan_in`` paths were
19.7 ps short at 0 without their buffers. Pass 0's chains start at the top's
``scan_in`` ports, whose minimum is the tester's 0, so the top pads those
eight paths against the pass's view. ``scan_en`` comes from the top's port
through its buffer tree and keeps 0. Its paths in the pass had 16.7 ps of hold
slack at 0 without any buffer, and both sign-off modes hold it constant.
A minimum delay does not scale with the period, so shift mode uses the same
figures.

In run ``port-budgets`` the pass carries 573 hold buffers, against 851 in
1.0, and 67 of them are on port paths, against 346. Of those 67, 65 sit on
``in_``, one buffer a bit. Without it the worst ``in_`` path would pass its
check by 0.4 ps, which is less than the 15 ps margin that hold repair keeps on
each side of the boundary. Flat at FF, every path into ``in_`` had 40.7 ps of
hold slack or more.

Drivers and loads
~~~~~~~~~~~~~~~~~

Each input is driven by a ``BUFx2_ASAP7_75t_R``. That is exactly the port
buffer that the flow puts on every ``out_`` pin, so it is what an ``in_`` pin
sees from the neighbouring pass. The top's register band and clock pins are
modelled with the same cell.

An ``out_`` pin drives the 8 um channel and one port buffer of the next pass.
At 0.173 fF per um of wire and 0.51 fF for the buffer input, that is 1.9 fF,
and we take 2 fF. A ``stat_`` pin reaches a flop of the register band right
above the pass over a similar distance, so it gets 2 fF too. A ``scan_out``
pin runs along the south edge to the ``scan_in`` pin of the next pass, up to
the pass width plus the channel (76 um), which gives 13.6 fF, so we take
14 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 10 16 16 30

   * - ports
     - edge
     - input delay (max, min)
     - output delay (max, min)
     - driver or load
   * - ``in_*``
     - west
     - 600 ps, 15 ps
     -
     - ``BUFx2_ASAP7_75t_R``
   * - ``load_*``, ``cfg_*``
     - north
     - 600 ps, 40 ps
     -
     - ``BUFx2_ASAP7_75t_R``
   * - ``core_rst_n``, ``core_clk``
     - south
     - 600 ps, 40 ps (reset)
     -
     - ``BUFx2_ASAP7_75t_R``
   * - ``out_*``
     - east
     -
     - 600 ps, -15 ps
     - 2 fF
   * - ``stat_*``
     - north
     -
     - 600 ps, -15 ps
     - 2 fF
   * - ``scan_in*``
     - south
     - 60% of the period, 40 ps
     -
     - ``BUFx2_ASAP7_75t_R``
   * - ``scan_en``
     - south
     - 45% of the period, 0
     -
     - ``BUFx2_ASAP7_75t_R``
   * - ``scan_out*``
     - south
     -
     - 60% of the period, -40 ps
     - 14 fF

Top
---

The top's budgets are the specification's limits. The tile beamformer abuts
the west edge, so ``tile_`` gets an input delay of 350 ps, which leaves the
top 513.8 ps to reach its ``tile_`` register. The serializer sits farther
away, so ``dac_`` gets an output delay of 445 ps and the top keeps 418.8 ps
from its ``dac_`` register to the pin. AHB-Lite runs on ``hclk`` at 4.0 ns
with 120 ps of setup uncertainty. The fabric takes 1.8 ns of it ahead of the
``ahb_`` inputs and 2.0 ns after the outputs, which leaves the top 2.08 ns on
the input side and 1.88 ns on the output side. ``hresetn`` is timed like the
other AHB inputs. At the top's scan ports the tester takes 40% of the period
as its external delay, as a neighbouring pass would, so the top's 60% holds
pass 0's or pass 5's 40% and 20% for the wire between that pass and the
port. Chain 9 holds the ``hclk`` flops, so ``scan_in[9]`` and
``scan_out[9]`` count from ``hclk``, and ``scan_en``, which reaches flops of
both clocks, gets the budget against each of them (see *Scan enable*). ``core_rst_n`` is asserted
asynchronously at the top and goes straight to its synchronizers, so it is
bounded as a crossing there and has no port budget. In shift mode
``scan_mode`` takes it past the synchronizers to every flop. The tester then
drives it like the scan inputs, so its bound is the 6.0 ns that their 40%
leaves of the 10 ns shift period.

The minimum delays of the top's own ports stay 0. The specification bounds
those of ``tile_``, ``dac_`` and ``ahb_`` at 0, and the tester and the fabric on
the other side of the scan ports and ``hresetn`` lie outside the design.
Hold repair gave the ``tile_`` inputs 194 buffers in run ``port-budgets`` for
that reason. The boundaries with the passes are timed against the passes'
views and, flat, on both netlists, so the top needs no budget of its own
there.

Every path between the two clocks is bounded in the same way, by a maximum
delay of one functional ``core_clk`` period (888.8 ps, 800 ps at the fast
grade) without clock latency,
and has no hold check. The bound only keeps the bits of a crossing together,
because the bridge holds its payload for at least two cycles of the receiving
clock before it is taken. ``hresetn`` reaches the core domain only at its
synchronizer, and its bound counts from the ``hclk`` edge, so it is the 1.8 ns
that the bus takes ahead of the pin plus one core period, 2.69 ns in all.

The drivers follow the same reasoning as in the pass. The beamformer's output
buffers sit at our west edge and the fabric's flops drive the AHB inputs, so
every input is driven by a ``BUFx2_ASAP7_75t_R``. The ``dac_`` outputs cross
to a serializer that is farther away, and the ``ahb_`` outputs feed the
fabric's read multiplexer. For both we take 10 fF, about 55 um of wire and a
buffer input, because neither neighbour's placement is given. The top's own
scan outputs leave the chip's test wrapper at its edge and take 2 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 16 16 20

   * - ports
     - edge
     - clock
     - input delay (max, min)
     - output delay (max, min)
     - driver or load
   * - ``tile_*``
     - west
     - ``core_clk``
     - 350 ps, 0
     -
     - ``BUFx2_ASAP7_75t_R``
   * - ``dac_*``
     - east
     - ``core_clk``
     -
     - 445 ps, 0
     - 10 fF
   * - ``ahb_*`` inputs, ``hresetn``
     - north
     - ``hclk``
     - 1.8 ns, 0
     -
     - ``BUFx2_ASAP7_75t_R``
   * - ``ahb_*`` outputs
     - north
     - ``hclk``
     -
     - 2.0 ns, 0
     - 10 fF
   * - ``scan_en``, ``scan_mode``, ``scan_in*``
     - south
     - ``core_clk``, ``hclk`` (``scan_en``, chain 9)
     - 40% of the period, 0
     -
     - ``BUFx2_ASAP7_75t_R``
   * - ``scan_out*``
     - south
     - ``core_clk``, ``hclk`` (chain 9)
     -
     - 40% of the period, 0
     - 2 fF

The passes' budgets leave the top most of each period on the nets between the
passes and to its own registers, so the top's flat timing, with both levels'
netlists and parasitics, is the check of every boundary path.

Scan enable
-----------

``scan_en`` changes only when the tester moves between capture and shift,
and both clocks then run at the 10 ns shift period. Its budgets are therefore
shares of the shift period at both levels, chosen so that they add up through
the top's buffer tree. The tester drives the top's port 40% of the shift
period (4000 ps) after the mean clock arrival, the least that the
specification's limit for the top's scan ports allows. The top's tree carries it to the ``scan_en``
pin of each pass, and each pass assumes it there at 45% (4500 ps), so the
top's tree may take 500 ps. Inside the pass, the tree to the SE pins of the
scan flops and to the test enables of the clock gates has the rest of the
shift cycle, 5500 ps less the 25 ps of setup uncertainty. The minimum stays 0
at both levels, since a hold check does not depend on the period.

Sign-off holds ``scan_en`` at 0 in ``func`` and at 1 in ``shift``, so it never
times these paths. It only holds the maximum to at least 40% of each mode's
period. The top keeps 40% (355.5 ps in ``func``, 4.0 ns in ``shift``) and the
pass 45% (400.0 ps and 4.5 ns).

The flow times ``scan_en`` in its one functional session, where ``scan_en`` is
free so that the chains' shift hops are timed and get hold repair too. The
clocks run there at their functional periods, so the shift cycle's setup check
is rebuilt from the falling clock edge, half a period ahead of the capturing
edge. The latest arrival is the shift budget less the shift period plus that
half period, which leaves the tree the same time as a shift cycle. The earliest
arrival keeps the rising edge and with it the hold check of shift mode. On the
rising edge alone the maximum would lie below the minimum, and the router's
timer swaps the two, which would move the hold check to -4611.2 ps.

.. list-table:: Maximum input delay of ``scan_en`` in the flow
   :header-rows: 1
   :widths: 25 20 20 35

   * - level, clock
     - shift budget
     - half period
     - input delay from the falling edge
   * - pass, ``core_clk``
     - 4500 ps
     - 444.4 ps
     - -5055.6 ps
   * - top, ``core_clk``
     - 4000 ps
     - 444.4 ps
     - -5555.6 ps
   * - top, ``hclk``
     - 4000 ps
     - 2000 ps
     - -4000 ps

The budget chain below was measured in run ``scan-enable`` on both routed
levels at SS, with each level's own extraction and the flow's constraints,
read again after the parasitics as in the closure record. A tree's delay runs
from the port to the pin, and the slacks are the flow's, so they count a
whole shift cycle.

.. list-table:: ``scan_en`` budget chain at SS, in shift-mode terms
   :header-rows: 1
   :widths: 60 20

   * - step
     - ps
   * - budget at the top's port
     - 4000
   * - top's tree, worst delay to a pass's ``scan_en`` pin (``u_pass0``)
     - 376.8
   * - latest arrival at a pass's ``scan_en`` pin
     - 4376.8
   * - budget assumed at the pass's ``scan_en`` port (123.2 ps to spare)
     - 4500
   * - pass's tree, worst delay to a clock gate's test enable
     - 660.8
   * - pass's tree, worst delay to a scan flop's SE pin
     - 947.9
   * - slack left in the pass at the clock gates
     - 4665.3
   * - slack left in the pass at the scan flops
     - 4425.7
   * - slack at the top's flow from its port through the pass's view
     - 4508.8

The top's flow times the whole path, from its port through its tree and the
pass's timing view, so it would see a tree that took more than the pass has
to spare. The 500 ps split is what lets each level close alone. With this much
slack, repair builds the pass's tree from RVT buffers alone (143 of them) and
the top's mostly so (12 of 226 are SLVT), and threshold recovery treats the
pass's tree like any other logic. At FF the ``scan_en`` paths keep
26.2 ps of hold slack in the pass and 71.7 ps at the top.

Fast grade
----------

The fast grade keeps every budget above in ns, so only the share of the
800 ps period that each side keeps changes. No budget is widened or narrowed
for it.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - split
     - standard grade (ps)
     - fast grade (ps)
   * - stream path between passes, period less uncertainty
     - 863.8
     - 775
   * - each pass's part after the 600 ps on the other side
     - 263.8
     - 175
   * - channel wire and the skew between the two passes' trees
     - 336
     - 425
   * - functional external delay at a pass's ``scan_in`` and ``scan_out``
     - 533.28 (60%)
     - 533.28 (66.7%)
   * - each pass's part of a chain hop, the period less that delay
     - 355.52 (40%)
     - 266.72 (33.3%)
   * - left between two passes for the chain's wire at the top
     - 177.76 (20%)
     - 266.56 (33.3%)
   * - tester's external delay at the top's functional scan ports, 40% of the period
     - 355.5
     - 320
   * - bound on the bridge's crossings, one functional period
     - 888.8
     - 800
   * - ``scan_en`` latest arrival in the flow's session, pass and top
     - -5055.6 and -5555.6
     - -5100 and -5600

The functional scan budgets matter only in the flow, which times the shift
hops at the functional clock with ``scan_en`` free. In shift mode the pass's
chain ports take 6 ns and the top's 4 ns of the 10 ns period at both grades,
and ``scan_en`` keeps its 500 ps for the top's tree. The pass's ``out_`` register is 138.6 ps from its pin in
the first placed run, inside the 175 ps.

