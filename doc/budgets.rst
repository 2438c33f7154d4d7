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

The scan ports get 40% of the period on each side, which leaves 20% for the
chain's wire at the top, where chain k of one pass is stitched to chain k of
the next through the south channel. In shift mode that is 4 ns of 10 ns. In
the flow, which times shift paths at the functional clock with ``scan_en``
free, it is 355.5 ps.

All minimum delays are 0. A hold check at a port then asks only that the pass's
own part of the path is longer than the hold uncertainty of 8 ps, and the port
buffers give that.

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
     - 600 ps, 0
     -
     - ``BUFx2_ASAP7_75t_R``
   * - ``load_*``, ``cfg_*``
     - north
     - 600 ps, 0
     -
     - ``BUFx2_ASAP7_75t_R``
   * - ``core_rst_n``, ``core_clk``
     - south
     - 600 ps, 0 (reset)
     -
     - ``BUFx2_ASAP7_75t_R``
   * - ``out_*``
     - east
     -
     - 600 ps, 0
     - 2 fF
   * - ``stat_*``
     - north
     -
     - 600 ps, 0
     - 2 fF
   * - ``scan_en``, ``scan_in*``
     - south
     - 40% of the period, 0
     -
     - ``BUFx2_ASAP7_75t_R``
   * - ``scan_out*``
     - south
     -
     - 40% of the period, 0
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
other AHB inputs. The top's scan ports follow the pass rule of 40% of the
period. Chain 9 holds the ``hclk`` flops, so ``scan_in[9]`` and
``scan_out[9]`` count from ``hclk``, and ``scan_en``, which reaches flops of
both clocks, gets the budget against each of them. ``core_rst_n`` is asserted
asynchronously at the top and goes straight to its synchronizers, so it is
bounded as a crossing there and has no port budget. In shift mode
``scan_mode`` takes it past the synchronizers to every flop. The tester then
drives it like the scan inputs, so its bound is the 6.0 ns that their 40%
leaves of the 10 ns shift period.

Every path between the two clocks is bounded in the same way, by a maximum
delay of one functional ``core_clk`` period (888.8 ps) without clock latency,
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
