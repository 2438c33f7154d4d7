Southport-CFR specification
===========================

Southport-CFR lowers the peak-to-average ratio of the beamformed stream of one
16-element tile in a direct-radiating satellite array. The stream arrives at
two complex 16-bit elements per cycle on a 1.125 GHz core clock, so a vector
of 16 elements arrives every 8 cycles (140.625 MS/s per element). A fast
grade runs the same design at 1.25 GHz (section "Speed grade 1.25 GHz"). Six
identical passes work on every vector in turn. Each pass finds the two largest
elements above its threshold, forms their clipping scalars, and subtracts the
scalars times the matching columns of the tile's null-space projection
operator from the delayed vector. Because the correction lies in the null
space of the active beams, the clipping noise is not radiated toward users as
long as no pass saturates a sum.

The top level adds the input gain, a 32-bit AHB-Lite register port on the
fabric clock, operator loading, and rounding to 14 bits for the DAC
serializer. The design is built in ASAP7 and closed at SS, 0.63 V, 100 C. It
holds about 150,000 cells and 30 macros.

Bit-level formats, the arithmetic, the ports, the registers and the outcomes
where requests meet are defined in *Southport-CFR interface*. This document
gives the architecture behind them and derives the sizes and margins.

Levels and names
----------------

We build two levels. The pass is a hardened partition that the top places six
times.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - name
     - meaning
   * - ``cfr_pass``
     - the pass partition, placed as ``u_pass0`` (west) to ``u_pass5`` (east)
   * - ``cfr_top``
     - the top level
   * - ``cfr_pass_eco``, ``cfr_top_eco``
     - sign-off configurations of the ECO revision, with the same limits as
       ``cfr_pass`` and ``cfr_top``
   * - ``cfr_pass_fast``, ``cfr_top_fast``, ``cfr_pass_fast_eco``,
       ``cfr_top_fast_eco``
     - the same four at the fast grade, 1.25 GHz (section "Speed grade
       1.25 GHz")
   * - ``cfr_pass_p1``, ``cfr_top_p1``, ``cfr_pass_p1_eco``,
       ``cfr_top_p1_eco``
     - the one-peak derivative's levels, ``PEAKS`` = 1, standard grade only
       (section "One-peak derivative")
   * - ``core_clk``
     - core clock at both levels
   * - ``hclk``
     - fabric clock of the top, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - core reset, active low
   * - ``hresetn``
     - fabric reset, active low
   * - ``func``, ``shift``
     - the two modes. ``shift`` holds ``scan_en`` and ``scan_mode`` at 1
   * - ``PEAKS``
     - peaks cancelled per pass, planned 2, accepted 1 to 2. Each peak has
       two operator macros (one per bank) and two lanes
   * - ``cfr_op_ram``, ``cfr_delay_ram``
     - wrappers of the operator macro and the delay-line macro
   * - ``cfr_clock_gate``
     - wrapper of the kit's clock-gating cell

Data formats
------------

A stream word carries one pair of elements, the even element in the low half.
Each element is a complex value of two signed 16-bit components. A vector is
eight pairs on consecutive cycles, pair 0 flagged ``first``, and vectors may
be separated by idle cycles. A vector that is not eight consecutive valid
pairs starting with ``first`` is malformed and passes every pass uncorrected.

An operator word holds one column of the projector for one pair of rows, as
two complex coefficients of 12-bit components with 10 fraction bits. Its
address is {column, pair}, so one 128-word macro holds the whole 16 x 16
operator of one beam set.

The threshold T of each pass is a 16-bit unsigned amplitude. An element is a
peak when its squared magnitude is above T squared, and its clipping scalar is
c = x (1 - T/\|x\|), formed with a reciprocal square root from a 49-entry table
with linear interpolation. For example, with T = 20,000 the element
24,000 - j18,000 (magnitude 30,000) is a peak, and its scalar comes out as
7,999 - j5,999 against the exact 8,000 - j6,000. The pass then subtracts
P[e][col] c from every element e of the vector, where col is the peak's
element index.

The DAC word carries two elements of 14-bit components. The reference model
and the RTL agree bit for bit on every rounding step, as *Southport-CFR
interface*, sections "Data formats" and "Pass arithmetic", define them.

Pass partition
--------------

Each pass holds five macros. Four ``fakeram7_128x64`` single-port macros hold
the operator as two read lanes (one per peak) times two banks. One
``fakeregfile_64x64`` two-port macro is the delay line. It is written and read
every cycle with free-running pointers at a fixed distance, so the delay does
not depend on whether the stream is valid. The kit ships no usable simulation
model for either macro, so we keep our own models behind the wrappers.

Pipeline
~~~~~~~~

Cycle numbers count edges from the one at which the ``in_`` register captures
pair 0, so pair j is captured at cycle j. Rows without j happen once per
vector. The scalar path and the peak finder work on every pair as it arrives,
and the read stage takes the vector's results once.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - work
   * - j
     - ``in_`` register of the stream and its flags, and the port registers
       of ``cfg_enable`` and ``cfg_threshold``
   * - 1
     - T, T squared and the enable sampled with pair 0 are captured through
       a clock gate and held for the vector
   * - j+1
     - squares of the four components. The pair is written into the delay
       line
   * - j+2
     - squared magnitudes and the threshold compare. An element that is not
       a candidate gets the key zero
   * - j+3
     - running top-two update of keys and element indices, and the
       normalization of each key
   * - j+4
     - reciprocal square root table
   * - j+5
     - interpolation, and T x of both elements with T carried down from
       cycle 1
   * - j+6, j+7
     - (T x) r as two partial products, then their sum
   * - j+8
     - rounding shift by 16+k and clamp, which gives y
   * - j+9
     - c = sat16(x - y), and the scalar selection, which repeats the
       top-two decisions of cycle j+3 on the finished scalars
   * - 11
     - peak columns and peak-valid flags of the vector held after pair 7
   * - 14
     - read-stage register with both peak columns, peak-valid flags, the
       bank (swapped here by a hop) and the decision to correct
   * - 15+j
     - operator address {column, j} of both peaks
   * - 16+j
     - macro read
   * - 17
     - scalar register, loaded from the selection that pair 7 finished at
       cycle 16
   * - 17+j
     - lane read register
   * - 18+j
     - partial products of coefficient and scalar in four lanes (two
       elements times two peaks), and the delay line's read
   * - 19+j
     - complex sums of each lane, and the delay line's read register
   * - 20+j
     - truncate each product, subtract both from the delayed pair, saturate
   * - 21+j
     - ``out_`` register

Counting both port registers, a pair passes 22 register stages, so the pass
latency is 22 cycles. The limit is 26. We allow the design to grow to 24
cycles at most, which keeps two cycles in hand. If the scalar path or the
multipliers need more stages after placement, the read window, the capture of
the per-vector values and the bank swap move later together by the same
amount, up to that cap, and the hold window of operator loading (section
"Operator loading") is recomputed in the same change. The delay line writes each pair at j+1 and
reads it 17 words later at j+18, well within its 64 words.

T x is formed at j+5, in the cycle before it is multiplied by r, rather than
beside the squares. The threshold reaches it from the copy held at cycle 1
through three plain registers, so every pair sees its own vector's T even when
the next vector follows at once. The scalar of every element is finished at
j+9, where the selection repeats the choices that the top-two update made six
cycles earlier. The peaks' scalars are therefore ready at cycle 16 with no
search left after pair 7. The operator address is launched from a register
fed by the read-stage register. This removes the single-cycle path from the
last pair's compare through the peak select and the bank mux to the macro's
address pins.

Per-vector values
~~~~~~~~~~~~~~~~~

Any value that belongs to one vector and is used across its 8-cycle read
window is captured once, one cycle before the window opens, and then lives
exactly 8 cycles. That covers the peak columns, the peak-valid flags, the bank
and the scalars. With vectors back to back, vector A's columns are captured at
cycle 14 and vector B's at cycle 22. A's last address is launched at cycle 22
from the value captured at 14, so B can't overwrite it. In the same way A's
scalars stand in the scalar register from cycle 17 until B's replace them at
25. A's pair 7 coefficient reaches the lane read register at 24, so its
product at 25 still takes A's scalar.

The same rule holds for the settings. T, T squared and the enable are sampled
with pair 0 at the ``in_`` pins and carried with the vector, so a register
write between two vectors never reaches half a vector. Each pass has its own
register, and a write applies from the first vector whose pair 0 reaches that
pass after the new value does. A vector that went through the pass earlier
keeps the correction it got there, even while it is still in later passes.

Banks, hop and committed flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One bank of each lane is active and the other is standby. Operator writes go
only to the standby bank, into both lane copies in the same cycle. To change
operators, software loads the standby bank, commits it, and the beamformer
then sends a hop marker with pair 0 of the first vector that must use it.

The marker travels with its vector through every pass. Each pass toggles its
active bank at the marked vector's read-stage capture (cycle 14), and loads a
bank-usable flag from the committed flag of the new bank. The marked vector
and every later one read the new bank. The previous vector's reads overlap
the marked vector's arrival and finish on the old bank, at most two cycles
after the swap.

A bank is committed only by an OP_COMMIT write after its words are loaded,
and the first word written to it clears the flag again. The committed flags
reach the passes as ``cfg_bank_valid``. A swap into a bank that is not
committed makes the pass leave its vectors uncorrected until the next swap
into a committed bank, and sets a sticky status bit. A half-loaded operator is
therefore never used. After reset the active bank is 0 and neither bank is
committed, so the passes bypass until the first swap into a committed bank.

Every pass swaps on every marker, whether it is enabled and whether the marked
vector is well formed. This keeps the six passes on the same bank, which the
top relies on when it decides whether a write is allowed. A ``tile_hop``
without ``tile_first`` and ``tile_valid`` is dropped at the ``tile_`` register
and counted, since it has no vector to travel with.

ECO point
~~~~~~~~~

The truncation of the lane products in cycle 20+j stands in a small module of
its own, ``cfr_product_trunc``, with one instance in each of the four lanes
that takes the lane's I and Q product. The ECO changes only that module, and
the floorplan leaves room for it next to the operator macros (see
"Floorplan").

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - unit
     - clock
     - job
   * - AHB-Lite front end
     - ``hclk``
     - address and data phase, wait states, OKAY and ERROR responses
   * - register bridge
     - both
     - request and acknowledge handshake that carries one access at a time
       into the core domain and its answer back
   * - registers and loader
     - ``core_clk``
     - pass thresholds and enables, input gain, status, bank state, operator
       writes on the load spine
   * - input stage
     - ``core_clk``
     - ``tile_`` port registers, input gain, rounding and saturation to 16
       bits
   * - output stage
     - ``core_clk``
     - rounding to 14 bits with clamp, ``dac_`` port registers
   * - reset synchronizers
     - each
     - asynchronous assertion, synchronous release, two plain flops after
       each synchronizer

All registers live in the core domain, so every ``cfg_`` and ``load_`` port of
a pass is driven from core-domain flops and no pass sees a clock crossing.
Each AHB access waits until the core domain has executed it and answered, so
read data and response always belong to the access itself.

Stream path and latency
~~~~~~~~~~~~~~~~~~~~~~~

Latency is counted in register stages from the ``tile_`` pins to the ``dac_``
pins, port registers and macro reads included.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - stages
     - count
     - edge after ``tile_`` capture
   * - ``tile_`` register
     - 1
     - 0
   * - gain, two stages
     - 2
     - 1, 2
   * - rounding and saturation to 16 bits
     - 1
     - 3
   * - six passes, 22 each
     - 132
     - 4 to 135
   * - output rounding with clamp
     - 1
     - 136
   * - ``dac_`` register
     - 1
     - 137
   * - total
     - 138
     -

The limit is 164. With every pass at its cap of 24 the total is
4 + 6 x 24 + 2 = 150, and even six passes at the limit of 26 give 162.

Output clamp
~~~~~~~~~~~~

The output stage rounds to nearest and then clamps to [-8192, 8191]. Without
the clamp a pass output of +32,767 rounds to +8,192, which wraps to full-scale
negative in 14 bits.

Operator loading
~~~~~~~~~~~~~~~~

The loader broadcasts each operator word to all six passes on the load spine.
While a hop marker is between the ``tile_`` register and the last pass's swap,
operator writes and commits are held with wait states. The last pass swaps
4 + 5 x 22 + 14 = 128 cycles after the ``tile_`` register samples the marker,
and its previous vector reads the old bank for at most two more cycles. We
hold for 136 cycles, which leaves six cycles of margin. The window follows
from the pass latency of 22 cycles. A pass that grew by a cycle would make the
last pass swap five cycles later, so the window would have to grow with it. A write still held 160
core cycles after it reached the core domain gets an ERROR response and is
not performed. A single marker never reaches that limit, and markers that keep
arriving can't stall the bus indefinitely.

After the hold, a write or commit to the active bank gets an ERROR response
and is not performed. A write that reaches the passes in the same cycle as a
marker is sampled at the ``tile_`` register still lands in the standby bank,
because pass 0 swaps 18 cycles later. The load spine must therefore deliver a
write to every pass in fewer than 18 cycles.

Clocks, resets and scan
-----------------------

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 18 38

   * - clock
     - mode
     - period
     - uncertainty (setup, hold)
     - notes
   * - ``core_clk``
     - ``func``
     - 888.8 ps
     - 25 ps, 8 ps
     - 1.125 GHz
   * - ``core_clk``
     - ``shift``
     - 10 ns
     - 25 ps, 8 ps
     - scan shift at 100 MHz
   * - ``hclk``
     - ``func``
     - 4.0 ns
     - 120 ps, 8 ps
     - 250 MHz, asynchronous to ``core_clk``
   * - ``hclk``
     - ``shift``
     - 10 ns
     - 120 ps, 8 ps
     - scan shift at 100 MHz

The only crossings are in the register bridge and the reset synchronizers.
The bridge holds its address and data steady for at least two cycles of the
receiving clock before they are sampled, so we bound each crossing path with a
maximum delay of one ``core_clk`` period (888.8 ps) and no hold check, rather
than cutting it. The bound from ``hresetn`` into its ``core_clk`` synchronizer
counts from the ``hclk`` edge, so it is the bus's 1.8 ns input delay plus one
core period. There is no multicycle path, and the per-vector registers are
timed as ordinary single-cycle paths.

The core clock tree of each pass is built at the pass level from its south
pin, of SLVT buffers, with a skew bound of 20 ps and a sink slew target of
50 ps. The operator and delay-line macros are clocked with the registers. The
tree is first built without their clock pins, and each macro then gets a
buffer of its own beside its clock pins, of the leaf buffers' cell and driven
from the net that feeds the nearest leaf buffer. A macro clock pin loads
25 fF, so a leaf that also drove a macro would go over the slew limit (run
``pass-macro-leaf`` in ``runs/``). The top's tree drives the six pass clock
pins and the top's own registers and is balanced against the insertion delay
in each pass's timing view.

Resets
~~~~~~

Each reset may be asserted alone, at any time, including in mid-traffic.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - clears
     - leaves
   * - ``core_rst_n``
     - every core register: pass control, bank flags, committed flags,
       register fields, counters, the core half of the bridge. While it is
       asserted, ``tile_`` is ignored, ``dac_valid`` is low and every AHB
       access gets ERROR
     - operator and delay-line contents, stream data registers
   * - ``hresetn``
     - the AHB front end (directly), the core half of the bridge (through a
       synchronized copy), a held operator write or commit
     - registers, operators and the stream

``core_rst_n`` is asserted asynchronously at its port. It is synchronized to
each clock by an asynchronously asserted synchronizer followed by two plain
flops, so that every flop it feeds sees assertion and release on a clock edge.
All core flops use synchronous reset because the kit's scan flops have no
asynchronous reset. Only the synchronizers keep asynchronous flops.

``hresetn`` is released synchronously to ``hclk``, as AHB-Lite requires. The
AHB front end uses it directly, so the slave leaves reset on the same edge as
the master, and the port is timed with an input delay against ``hclk`` like
the other AHB inputs. Only its copy in the core domain is synchronized.

Each reset must stay asserted for at least 10 ``hclk`` cycles and 45
``core_clk`` cycles (50 at the fast grade), about 40 ns. The length comes from
the register bridge, which is the slowest thing either reset has to clear. We
count the worst case of ``core_rst_n`` alone:

* The reset reaches the core half within 3 core cycles (2.7 ns) and the
  ``hclk`` half within 3 ``hclk`` cycles (12 ns), through the synchronizer's
  two plain flops and the synchronous reset of the flop behind them.
* A request that the ``hclk`` half launched just before its reset arrived
  drains through the core side's synchronizer within 3 core cycles, by about
  15 ns. An acknowledge that the core half launched just before its reset
  drains through the ``hclk`` synchronizer within 3 ``hclk`` cycles, also by
  about 15 ns.

``hresetn`` alone clears the front end at once and the core half within
2.7 ns, and the last acknowledge lands by about 15 ns as well. After 15 ns
nothing is in flight and both halves are in reset. We take about 40 ns, more
than twice that, in whole cycles of both clocks. The pass
pipelines need only one core edge under reset, since every control flop is
reset directly.

Scan
~~~~

The top has ten chains, each within one clock domain. ``scan_mode`` bypasses
the reset synchronizers, so that ``core_rst_n`` reaches every flop directly
during test. The bypass is an AO22 and an inverter of the kit inside the
synchronizer's wrapper, because synthesis builds a written multiplexer with a
consensus term that joins the raw reset to the output even while
``scan_mode`` is low (run ``top-crossings``). No chain ends on a
synchronizer's first stage.

The flow swaps every flop for its scan twin (SDFH) after the floorplan and
stitches the chains by location after a first global placement. The
asynchronous flops of the reset synchronizers have no scan twin and stay out
of the chains. In a pass the flops are cut into eight equal strips from west
to east, and each chain climbs the west half of its strip and comes back down
the east half, so it begins and ends near the scan pins on the south edge.
Since release 1.1 a chain takes, within each band of 13.5 um of height, the
flops of one clock net one after another, so that few scan hops cross from the
subtree of one clock gate to another, whose skew costs hold buffers (record
``power-recovery``). At
the top, chains 8 and 9 follow a ring round the pass row, clockwise from the
scan pins under the middle of the row.

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - chain
     - clock
     - contents
     - length
   * - 0 to 7
     - ``core_clk``
     - chain k of pass 0, then chain k of passes 1 to 5, stitched at the top
       through the south channels
     - 369 or 370 flops per pass, 2,214 or 2,220 in all (370 or 371 and
       2,220 or 2,226 in the ECO revision); release 1.0 had 366 or 367
   * - 8
     - ``core_clk``
     - the top's core-domain flops
     - 982
   * - 9
     - ``hclk``
     - the AHB front end and the ``hclk`` half of the bridge
     - 76

The plan counted 4,500 scan flops per pass. Synthesis keeps 2,953 in release
1.1 (2,932 in 1.0, before the clock gates' 21 flag and enable flops), because
the stream's delay runs through the delay-line macro rather than flops, so
each pass chain holds 369 or 370 flops, and one more in the ECO revision. At 100 MHz a full load of chains 0 to 7
takes about 22 us.

Clock gates
~~~~~~~~~~~

Every clock gate is an instance of ``cfr_clock_gate``, which wraps the kit's
integrated clock-gating cell. Its test enable is tied to ``scan_en``, so every
gated flop shifts in ``shift`` mode. Gated flops stay on the tree of their
pass or of the top. Release 1.1 has 21 gates in each pass (section "Power"
says which groups they serve); the flow may size them but adds none, and the
macros' clock buffers join only leaves of the plain tree.

Floorplan
---------

Pass outline
~~~~~~~~~~~~

We count utilization as standard-cell area (taps, clock tree and repair
buffers included, fill and decap left out) over the core area less the
macros' footprints. A pass has about 3,900 um2 of cells after the clock tree
and repair (24,000 cells, about 2,900 of them scan flops) and five macros:

* four ``fakeram7_128x64`` at 16.72 x 21.60 um, 1,445 um2,
* one ``fakeregfile_64x64`` at 8.36 x 28.00 um, 234 um2,

1,680 um2 in all. At 54% the cells need 3,900 / 0.54 = 7,220 um2, so the core
is 7,220 + 1,680 = 8,900 um2. With the outline narrow along the west-to-east
data flow at about 1:2, the width is sqrt(8,900 / 2) = 67 um and the height
134 um. Sign-off's own utilisation_pct adds the macros to the cells and reads
(3,900 + 1,680) / 8,900 = 63% for the same layout, so our floorplan check
reports both figures.

The floorplan script does the same sum on the synthesized netlist. It counts
every flop at the size of the scan flop that replaces it and adds 10% for the
clock tree and repair. The first netlist came to 3,438 um2, so the core is
3,438 x 1.10 / 0.54 + 1,679 = 8,680 um2. At 1:2 that is 65.8 x 132.0 um on
whole rows and sites, and with a margin of 1.08 um the die is
67.9 x 134.2 um. The routed pass (run ``pass-macro-grid``) holds 25,059 cells,
which fill 53.2% of the core less the macros.

Macros and regions
~~~~~~~~~~~~~~~~~~

The five macros stand in one column a little west of the centre. From the
top they are lane 0's bank 1 and bank 0, the delay line, and lane 1's bank 0
and bank 1, so each lane's bank 0 stands next to the delay line. Their heights
add to 4 x 21.6 + 28.0 = 114.4 um, and with gaps of 0.54 um the column is
116.6 um tall. It is centred in the 132 um core, which leaves about 7.6 um of
rows above and below it. The column's west edge stands at 30% of the core
width, 20.8 um from the die's west edge, so its centre line is about 5 um west
of the core's. The kit places every signal pin of these macros on the west
edge, so we mirror them (MY) to face east toward the lanes. The pin edges line up, and every macro
origin stands on the M4 pitch so that the pins lie on tracks.

The peak finder and the scalar units sit west of the column, close to the
``in_`` pins. The lanes, the subtract stage and the ``out_`` registers sit
east of it, close to the ``out_`` pins. Two keep-outs stand east of the macro
pins over the height of the column:

* a hold band 5 um wide in front of the pins, kept free of logic by a soft
  blockage during global placement only, so that repair and hold buffers can
  still use it (191 of the routed pass's 851 hold buffers stand there, run ``pass-final``),
* in release 1.0 only, beside it, an ECO strip with a hard placement
  blockage, kept empty for the ECO: 5% of the free area (the core less the
  macros) over the column's height, rounded up to whole sites, 353.5 um2 of
  rows 9 to 21 um west of the lanes.

ECO room
^^^^^^^^

Release 1.1 gives the strip back to placement. The ECO record (run
``eco-final``) shows that the strip served nothing: placement puts the lanes'
registers and the output stage near the ``out_`` pins, 9 to 21 um east of the
strip, and with every new cell in the strip the stage-20 registers missed setup
by 236 ps at placement. The ECO placed all 124 of its cells beside their pins,
in the free sites that 54% utilization leaves among the lanes and the output
stage, and moved no existing cell. Moving the strip beside the stage-19 and
stage-20 registers would need their places before placement has made them, and
a keep-out among them would push them apart and lengthen the very paths that
the ECO lengthens. So no room is kept: ``eco_share`` is 0, the floorplan
check fails if a strip appears, and the ECO stage on the 1.1 base places its
cells beside their pins as before (record ``eco-final`` for 1.0, and the ECO
run on 1.1 in the record ``power-recovery``).

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - edge
     - ports
     - pins
     - layer
   * - west
     - ``in_valid``, ``in_first``, ``in_hop``, ``in_data[63:0]``
     - 67
     - M4, M6
   * - east
     - ``out_valid``, ``out_first``, ``out_hop``, ``out_data[63:0]``
     - 67
     - M4, M6
   * - north
     - ``load_`` (57), ``cfg_`` (19), ``stat_`` (5)
     - 81
     - M5
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 19
     - M5

Each ``in_`` pin stands at the same height as the matching ``out_`` pin, so
the nets between neighbouring passes run straight across the channel.

The macros' obstructions cover M1 to M4. About 150 nets cross the column from
west to east (the undelayed stream to the delay line, the scalars, the
addresses and control). They use M6, which is horizontal and has a pitch of
0.064 um. The 116.6 um column offers about 1,820 tracks, about 1,500 of them
after the supply straps, so the crossings take about a tenth. The load spine's
drops from the north edge run on M5, which is vertical. Signals route on M2 to
M6, and the supply grid ends on M6 with the pass's supply pins there.

Top
~~~

The six passes stand in a row from west to east with plain channels, so each
pass's ``out_`` pins face the next pass's ``in_`` pins. The plan's channel of
8 um becomes 8.004 um, because every pass origin stands on the M5 pitch
(0.048 um) so that the north and south pins lie on the top's tracks. In y the
row stands on a multiple of 8.64 um, the common step of the rows (0.27 um) and
the M4 and M6 pitches, so that the east and west pins lie on tracks too. The
row is 6 x 67.9 + 5 x 8.0 = 447.6 um wide and 134.2 um high. The channels
carry only the straight stream nets, the scan stitching and the clock and
reset branches on the south side, with room for hold buffers and the top's
straps. A soft blockage keeps the top's logic out of them during global
placement. The limit is 12 um.

The input stage stands in a strip 12 um wide west of the row and the output
stage in one 6 um wide east of it. The AHB front end, the registers and the
loader share a band 10.26 um high along the north edge, where the load spine
runs east-west above the passes' north pins, and a strip 7.56 um high along
the south edge takes the clock, reset and scan wiring. With margins of
1.08 um the die is 467.8 x 154.2 um. The top routes signals on M2 to M7.

Each ``tile_`` pin stands level with the ``in_`` pin of pass 0 that it feeds,
and each ``dac_`` pin level with the ``out_`` pin of pass 5 that it comes from
(bits 15:2 of each component). The AHB pins, with ``hclk`` and ``hresetn``,
stand in the middle 120 um of the north edge. On the south edge, the inputs of
scan chains 0 to 7 stand under pass 0 and their outputs under pass 5, and
``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode`` and chains 8 and 9 stand
within 24 um under the middle of the row. The strips are sized from the top's
cell area, about 1,200 um2 for the 9,085 cells that the routed top holds with
its clock tree and repair buffers, which fill 7.3% of the core less the
passes (run ``top-final``).

Power grid and IR drop
----------------------

The static IR-drop limit of 3% per rail is split between the levels, because
their drops add. A pass may drop 2.0% (12.6 mV at 0.63 V) from its M6 supply
pins to its cells. The top may drop 1.0% (6.3 mV) from its own supply pins to
the passes' M6 pins. Its grid joins each pass's M6 straps from M7.

The drop is computed at SS with 3 mW added for each operator macro and 4 mW
for each delay line. That gives 16 mW of macro power per pass, 25 mA at
0.63 V, and 96 mW for the six passes. The cell power of each level comes from
the activity of its testbench's workload run. Because the macros have only
abstract views, the macro share of every drop figure is an estimate.

The pass grid uses the cells' M1 and M2 rails, vertical M5 straps at a
5.4 um pitch, and horizontal M6 straps at a 5.4 um pitch that carry the supply
pins. The macros take their supply on thin M4 rails, so a grid of their own
puts M5 straps at a 2.16 um pitch over every macro, joined to those rails and
to the M6 straps. At the core pitch alone only one strap of each net crossed
the 8.36 um wide delay line, whose 4 mW then dropped 2.4% (run
``pass-macro-clock``). With the macro straps the pass drops 1.04% on VDD and
1.00% on VSS (run ``pass-macro-grid``), within its 2.0%.

The top's own cells take the same rails and M5 and M6 straps. M7 straps run
over the whole row, join each pass's M6 straps and are the top's supply pins.
Their pitch is the pass pitch over seven (10.848 um), and a VSS and a VDD
strap stand 0.336 um either side of the middle of every pass's supply pins,
so that every pass meets the grid at the same place. Sign-off's analysis draws
each pass's current at that middle point. At a plain 10.8 um pitch the straps
drifted away from it along the row, and pass 5 dropped 1.24% on VSS (run
``top-scan-ring``). In step with the passes, each pass sits at 2.0 mV on both
rails, and the top's worst drop is 0.53% on VDD and 0.50% on VSS, at the input
stage (run ``top-final``). With the pass's 1.04% and 1.00%, the two levels add
to 1.57% and 1.50% against the 3% limit.

Timing budget
-------------

At SS a core cycle splits roughly as follows:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item
     - ps
   * - period
     - 888.8
   * - setup uncertainty
     - -25
   * - flop clock-to-output and setup
     - about -115
   * - left for logic and wire, derated
     - about 749
   * - logic after 5% late derate and about 5 ps on non-common clock branches
     - about 700

The operator macros have only a typical view, so they take a 10% derate. Their
218 ps clock-to-output becomes about 240 ps, which is why each read is
registered at the lane before any arithmetic. This figure and every path
through a macro are estimates.

The top's port budgets are 350 ps input delay on ``tile_``, 445 ps output
delay on ``dac_``, and 1.8 ns in and 2.0 ns out on ``ahb_`` (``hresetn``
included) against ``hclk``. Every port is registered next to its pin. Between
passes both sides are registered, so the crossing is flop to flop across an
8 um channel. The pass's own port budgets only have to leave that path room,
and the flat timing run at the top checks the real one.

Vt mix
------

SLVT cells may make up at most 32% of the cells at each level, so they are
kept for the paths that need them. The share is counted by our own script,
since sign-off does not measure it. Since release 1.1 a stage on the routed
pass swaps SLVT cells with setup slack back to LVT (section "Power"), which
took the pass from 18.7% to 12.7%.

Power
-----

Release 1.0 spends power in the pass that its function does not need. Release
1.1 recovers it with clock gates, port budgets that let the hold buffers go,
and Vt and size recovery, in that order. The goals of 1.1 stand in the pass's
sign-off configuration: logic power (``power_mw - macro_power_mw``) at SS on the
workload run of at most 8.5 mW, setup slack at SS of at least +15 ps at every
level and in the flat timing, and hold slack at FF of at least 0. The closure
record counts at most 500 hold buffers in the pass.

Where the power goes in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power run of the 1.0 pass (run ``release-1.0``, SS, the workload
run's activity) gives 45.42 mW, of which the five macros take 34.85 mW and the
logic 10.57 mW. The table groups the logic by the register groups that a clock
gate could serve, from the run's instance table and the activity it was
computed with (``scripts/power_groups.py``; the whole table is in the record
``power-recovery``). "Changes" is the mean number of value changes of a bit of
the group in a cycle. A flop that is clocked and holds its value still draws
about 1.07 uW at SS, 3.1 mW over the 2,932 flops, and a flop behind a closed
gate about 0.13 uW.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 12 28

   * - group
     - flops
     - mW
     - changes
     - what it holds and when it must load
   * - scalar units, stages 3 to 8 (both)
     - 1,098
     - 1.94
     - 0.03 to 0.5
     - the scalar of every element, but only a candidate's (squared magnitude
       above T squared) can be selected; on the workload about one element in
       25 is a candidate (peak 0 is found in 44.6% of vectors, peak 1 in
       11.9%)
   * - scalar units, element stages 1 and 2
     - 128
     - 0.23
     - 0.50
     - the element before its candidate flag exists: every cycle
   * - lane stage 18 (four lanes)
     - 448
     - 0.61
     - 0.24 (peak 0), 0.07 (peak 1)
     - products of coefficient and scalar: change only when the coefficient
       register loaded in the cycle before; zero otherwise
   * - lane stage 19
     - 152
     - 0.22
     - as stage 18
     - complex sums: change only one cycle after stage 18
   * - lane read register (``coefficient``)
     - 96
     - 0.23
     - 0.16
     - a peak's operator word while its read is enabled, and zero once after
   * - running top two of the peak finder
     - 74
     - 0.08
     - 0.01 to 0.05
     - change only at pair 0 or when a pair holds a candidate
   * - scalar tracker
     - 64
     - 0.07
     - 0.02 to 0.06
     - change only at pair 0 or when a select code takes a new scalar
   * - threshold on its way to the scalar units
     - 48
     - 0.08
     - 0
     - change only in the three cycles after T is captured with pair 0
   * - other flops (stream, squares and keys, flags, delay-line read,
       subtract, ports, loads)
     - 826
     - 1.20
     - up to 0.5
     - every cycle
   * - clock tree (96 SLVT buffers)
     -
     - 1.59
     -
     - every sink, every cycle
   * - combinational cells
     -
     - 3.98
     -
     - scalar units 1.30, peak finder 0.60, lanes 0.82, cells outside the
       units (repair and port buffers) 0.93, the rest 0.33
   * - hold buffers (852)
     -
     - 0.30
     -
     - 346 of them pad port paths
   * - macros
     -
     - 34.85
     -
     - kept apart from the logic, see below

Clock gates
~~~~~~~~~~~

Each gate is a ``cfr_clock_gate`` ahead of a whole register group, so that the
clock tree can put the gate near the root and stop its subtree. Every enable
comes from a flop. A group loads in every cycle in which its value can change
or can reach an output; in every other cycle it holds a value that nothing
reads or that equals what it would load.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - group
     - enable
     - gates
     - expected saving
   * - scalar unit stage k, k = 3 to 8, with ``element_stage[k]``
     - candidate flag of the element in stage k-1, registered beside its key
       in the peak finder and carried down a flag pipeline
     - 12
     - about 1.7 mW in flops, 0.6 mW in the multipliers, 0.4 mW of tree
   * - lane stage 18 and stage 19 of peak p (both elements)
     - stage 18: peak p's read enable at the lane read register in either
       of the two cycles before, or the scalar register's load in the cycle
       before; stage 19: stage 18's enable one cycle later
     - 4
     - about 0.5 mW and 0.15 mW of tree
   * - running top two
     - pair valid, and pair 0 or a candidate in the pair
     - 1
     - about 0.06 mW
   * - scalar tracker
     - pair valid, and pair 0 or any select code other than "keep both"
     - 1
     - about 0.05 mW
   * - threshold stages 2, 3 and 4
     - the settings gate's enable (valid pair 0) one, two or three cycles
       earlier, through plain flops without reset like the held T itself,
       so that a reset between the capture of T and its stages changes
       nothing
     - 1
     - about 0.06 mW

The lane read register itself stays on the plain clock, as in release 1.0.
A gate on it would save about 0.1 mW, but it has to load zero once after each
read and during reset, and that enable logic left two faults that no run of
the benches can see: in a trial, sign-off's mutants drew both and the pass
fell to 25 of 30 (record ``power-recovery``). The lanes behind it are gated
from its read enable's delayed copies instead. They also load once after the
scalar register loads. In hardware that reloads the zero products of a zero
word, but a four-state simulation would otherwise keep the unknown products
of a zero word and the scalar from before the first vector.

The scalar units are the one group whose gates are not exact register by
register: a non-candidate's stages keep the previous candidate's values, and
its scalar is never selected, because the top-two update takes an element only
when its key beats a held key, and a non-candidate's key is zero. The pass's
outputs are the same in every cycle. The other enables are exact register by
register after the first vector: a gated register holds exactly the value that
release 1.0 would load. The locked benches, the full equivalence proof of the
netlist against the RTL, and the proof of each unit's outputs against the
release 1.0 RTL, made on the peak finder, both scalar units and the
selection together (see "Clock gates" in the verification document), check
this.
The savings in the table add up to 3.5 mW. Less about 0.1 mW for the gates and
their enable flops, they should take the logic from 10.57 mW to about 7.1 mW.

Port budgets and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every minimum port delay of 1.0 was 0 ps from the mean clock arrival, as if the
neighbouring flop switched in no time, and 346 of the pass's 851 hold buffers
padded port paths. Release 1.1 derives each minimum from the side that drives
the port (see the budgets document), so both sides of each boundary agree and
the flat timing at FF confirms them. Repair then leaves out the hold buffers
that the budgets no longer need.

Since release 1.3 the clock tree stage also moves cells on the paths that
miss the hold margin to a higher threshold before hold repair, wherever every
path through the cell keeps the setup margin (RVT first, LVT else). A launching
flop or port buffer that setup repair left at SLVT or LVT with setup slack to
spare is slower at FF at no cost, which a hold buffer is not. It took the
standard pass from 426 to 379 hold buffers and the fast pass from 514 to 456
(record ``speed-grade``).

Vt and sizing
~~~~~~~~~~~~~

After the gates and the budgets, cells with setup slack go back from SLVT to
LVT or RVT and are downsized, down to the +15 ps goal. Logic leakage is about
0.5 mW of the 1.15 mW, so this comes last.

Macros
~~~~~~

The kit's typical macro view charges its power on every clock edge, whatever
the enable does, and sign-off adds 3 mW for each operator macro and 4 mW for the
delay line. No macro clock is gated in 1.1: the delay line reads and writes
every cycle, and a gate on an operator macro's clock would save only what the
view charges, which this specification does not show for a real SRAM with its
enable low. The records keep the macros' figure apart from the logic's.

Speed grade 1.25 GHz
--------------------

A panel with wider bandwidth takes the same block at a core clock of
1.25 GHz (800 ps). It still takes one vector every 8 cycles, so 156.25 MS/s
per element, and it drops into the same chip floorplan and system timing. The
fast grade is built from the same RTL with the same floorplan, and only the
core clock's functional period differs. Its levels are ``cfr_pass_fast`` and
``cfr_top_fast``, and ``cfr_pass_fast_eco`` and ``cfr_top_fast_eco`` for the
ECO revision. ``make GRADE=fast`` builds them in folders of their own, and
the constraints learn the grade from ``SPEED_GRADE``, which make exports and
which each fast level's sign-off modes set.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - standard grade
     - fast grade
   * - ``core_clk`` in ``func``
     - 888.8 ps
     - 800 ps
   * - ``core_clk`` in ``shift``, ``hclk``
     - 10 ns, 4 ns
     - the same
   * - latency in cycles, pass and top
     - 22 and 138
     - the same
   * - outline, macros, pins, pin order, power grid, spares
     - as in release 1.2
     - the same
   * - port budgets (``in_``, ``out_``, ``load_``, ``cfg_``, ``stat_``)
     - 600 ps, minimums as in the budgets document
     - the same in ns
   * - functional ``scan_in`` and ``scan_out`` external delay of the pass
     - 533.28 ps
     - the same in ns
   * - bound on the bridge's crossings
     - one functional period, 888.8 ps
     - one functional period, 800 ps
   * - minimum reset length
     - 10 ``hclk`` and 45 ``core_clk`` cycles, about 40 ns
     - 10 ``hclk`` and 50 ``core_clk`` cycles, about 40 ns
   * - held write's time-out, 160 ``core_clk`` cycles
     - 142.2 ns
     - 128 ns
   * - macros' power for IR drop (operator, delay line)
     - 3.0 and 4.0 mW
     - 3.34 and 4.45 mW
   * - setup goal at SS, every level and flat
     - +15 ps
     - +10 ps
   * - hold at FF, logic power, hold buffers a pass
     - at least 0, at most 8.5 mW, at most 500
     - the same

The logic power goal does not grow with the clock, because the pass's share
of the chip's power plan stays the same.

Where the fast grade finds its time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timed at 800 ps, the routed 1.2 pass misses by 62.0 ps at sign-off (+26.8 ps
at 888.8 ps), so the fast grade needs 62 ps on the worst path and 10 ps more
for its goal. On the flow's own extraction (run ``speed-grade``) the worst
path misses by 68.8 ps, and 652 of 6,302 endpoints fail, 442 of them by more
than 25 ps and 228 by more than 50 ps. Every failing endpoint ends arithmetic
inside a stage:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - work that the path ends
     - worst (ps)
     - below 0
     - below -25
     - below -50
   * - scalar unit, multiply T x and (T x) r
     - -68.8
     - 196
     - 167
     - 122
   * - peak finder, square
     - -67.4
     - 41
     - 22
     - 8
   * - lane multiply (stage 18)
     - -67.0
     - 224
     - 165
     - 75
   * - scalar select
     - -61.5
     - 30
     - 29
     - 10
   * - scalar unit, interpolate root
     - -59.2
     - 24
     - 22
     - 8
   * - framing
     - -53.9
     - 9
     - 5
     - 2
   * - peak finder, magnitude and threshold compare
     - -52.6
     - 64
     - 32
     - 3
   * - subtract stage, rounding shift, top-two compare, output ports, sums
     - -19.3 or better
     - 64
     - 0
     - 0

Macro reads and writes, the bank control and the operator address keep at
least 36 ps, and the scan hops 280 ps. The two output ports that miss do so by
11.3 ps inside the pass's 175 ps share of the boundary. None of the misses
needs logic moved between stages: 72 ps is about an eighth of the 620 ps that
a stage has for logic at 800 ps, which is what threshold and sizing give on a
path of this depth. So the stage table stays,
the RTL stays, and the clock tree and placement keep the standard grade's
settings. The time comes from two places:

* Synthesis at the grade's period. The same RTL maps to 23,452 cells and
  4,907 um2 at 800 ps, against 22,822 cells and 4,829 um2 at 888.8 ps (by
  synthesis's own count), and the
  placed pass then misses the repair's 18 ps margin at only 182 endpoints, by
  at most 17.8 ps.
* Threshold and sizing in the layout's repair. Repair at placement swaps
  11,820 cells' threshold and resizes 2,477, which brings the placed pass to
  30.0% SLVT (24.0% at the standard grade). Threshold recovery on the routed
  pass then returns SLVT cells with slack to LVT, down to 20.0% in release
  1.3 (11.6% at the standard grade).

What the fast grade costs, from the sign-off runs of both grades on the same
commit (run ``speed-grade``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - pass figure
     - standard
     - fast
     - change
   * - setup at SS, hold at FF
     - +27.1, +6.5 ps
     - +25.8, +9.9 ps
     -
   * - logic power at SS
     - 6.28 mW
     - 7.36 mW
     - +17%, of which the clock's +11%
   * - leakage
     - 1.04 mW
     - 1.20 mW
     - +15%
   * - cells synthesized, placed
     - 22,817, 25,489
     - 23,447, 26,404
     - +2.8%, +3.6%
   * - cell area
     - 3,734.2 um2
     - 3,824.0 um2
     - +2.4%
   * - SLVT share
     - 11.6%
     - 20.0%
     - +8.4 points
   * - hold buffers
     - 379
     - 456
     - +77

The fast grade's other figures are in the run record ``speed-grade`` and in
the README. If the fast grade had missed
after threshold and sizing, the next step would have been useful skew on the
multipliers' capture registers. A stage added to the scalar path would not
fit the idle cycles between 11 and 14, because pair 7's product of T x and r
fills cycles 13 and 14. It would move the read window, the per-vector capture
and the bank swap a cycle later together, which makes a pass 23 cycles and the
top 144, and the fast grade keeps 22 and 138.

Cell plan
---------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - level
     - planned size
     - ceiling in the locked limits
   * - ``cfr_pass``
     - 24,000 cells, 5 macros
     - 48,000 cells
   * - ``cfr_top``, its own logic
     - 6,000 cells (corrected from 12,000)
     - 24,000 cells
   * - all levels
     - 150,000 cells, 30 macros
     -
   * - ``cfr_pass_p1`` (section "One-peak derivative")
     - 14,000 cells, 3 macros (corrected from about 19,700)
     - 40,000 cells
   * - ``cfr_top_p1``, its own logic
     - 6,000 cells
     - 24,000 cells
   * - all levels of the derivative
     - 90,000 cells, 18 macros
     -

The ceiling is twice the estimate because synthesis settings alone move the
count by half. ``PEAKS`` sets the size. It is planned at 2 and accepted at 1
or 2, and after the first synthesis it is set to come nearest 24,000 cells per
pass. If the count is still far off, the planned size here is corrected, and
no logic is added or removed to reach a number.

The first synthesis gave 22,694 cells for a pass with ``PEAKS`` = 2, within 6%
of the plan, while ``PEAKS`` = 1 gives about 18% fewer, so ``PEAKS`` stays at 2
and the pass plan stays at 24,000. The top's own logic came to 5,349 cells,
less than half of the 12,000 that the plan estimated, because the registers,
the bridge and the two stream stages need no more. Its planned size is
corrected to 6,000 cells. Both counts are recorded in the run table.

RTL freeze
----------

Release 1.0's RTL was frozen at commit 6d2e4f8; both levels of that base
revision passed the whole sign-off on it (runs ``pass-final`` and
``top-final``). Release 1.1 changes the pass's RTL for power alone (section
"Power"), at commit 7b54ed7, which the locked benches, the equivalence proofs
and the proofs against release 1.0 check (record ``power-recovery``). A later
change to the RTL needs a reason from a report, a review or a failing test,
and the ECO stays the only functional change planned.

Spare cells
-----------

Release 1.2 puts spare cells into both levels of a new base revision, so that
the rounding ECO and fixes not yet known can be made by a change of metal
alone, after the base layers are made. The functions, outline, macros, pins,
grid and pin order stay as in 1.1, and so do the goals of 1.1.

Spares for the rounding
~~~~~~~~~~~~~~~~~~~~~~~

The rounding ECO on the 1.1 base used these cells (record ``power-recovery``,
the stage's cell list): per lane, two OR2x2 for bit 0 of the two carry chains,
15 MAJx2 and one FAx1 as carry cells, two FAx1 for bit 9, two SDFHx4 round
flops and two BUFx2 on their scan hops; per component of the stage-20
subtract, on average 1.5 XOR2x1, 1.5 XNOR2x1, one NAND2x1, NOR2x1, AOI21x1
and INVx1, half a MAJx2 and half a FAx1, and three of the four bit-0 full
adders moved to SLVT. A spare can't be made where it is wanted, so each group
holds more than that and covers the other polarities that synthesis could
give a bit. A lane's carry chains read its stage-18 registers' bits 0 to 9,
which placement puts 20 to 40 um from its stage-19 registers, so each lane has
two groups: the chain cells beside the stage-18 low bits, the round flops and
their hop buffers beside the stage-19 bit-10 pair.

.. list-table::
   :header-rows: 1
   :widths: 34 40 10 16

   * - group, place (four of each)
     - cells
     - Vt
     - area, um2
   * - lane chain, at the mean place of the lane's 40 stage-18 registers of
       bits 0 to 9
     - OR2x2 3, NOR2x1, NAND2x1, AND2x2, MAJx2 20, FAx1 4, INVx1 2
     - LVT
     - 4.05
   * - lane flops, at the mean place of the lane's ``product_i[10]`` and
       ``product_q[10]``
     - SDFHx4 3 (SLVT), BUFx2 3 (LVT)
     - SLVT, LVT
     - 1.57
   * - component, at the mean place of its ``result`` bits 0 and 1
     - XOR2x1 3, XNOR2x1 3, NAND2x1 2, NOR2x1 2, AOI21x1 2, INVx1 2,
       MAJx2 2, FAx1 3
     - SLVT
     - 2.59

The margin is a quarter or more on every type the ECO used, at least one of
each, and a third full adder in each component group so that a bit-0 full
adder that needs SLVT can be replaced by a spare rather than resized. The
round flops and the subtract's cells take SLVT as in 1.1, where the stage-20
carry chain needed it; the carry chains and the scan-hop buffers take LVT, as
their 1.1 cells did.

Generic spares
~~~~~~~~~~~~~~

For fixes that nobody knows yet, each level holds a generic set in every
window of its core that holds its logic. A set is one of each of INVx2,
BUFx4, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x1, AO22x1, SDFHx1, TIEHIx1 and
TIELOx1, all LVT: 11 cells and 1.33 um2, with the set's own tie cell 1.37 um2.
The kit has no two-input mux, so AO22x1 with the set's inverter on the select
stands in for MUX2. BUFx4 can drive a repaired net or serve as hold delay,
the flop can take a register, and the free tie cells give constants.

The windows divide the core into equal tiles about 20 um on a side at the
pass (4 x 7 tiles of 16.44 x 18.86 um) and about 40 um at the top
(12 x 4 tiles of 38.8 x 38.0 um). The top's logic lies in strips 6 to 12 um
wide (input stage, DAC stage, register band), so a 40 um tile there covers
about as much row area of logic as a 20 um tile of the pass. A window holds
logic when at least 40 of the level's own cells stand in it. The spare stage
counts them after global placement, when some windows still hold fewer than
at the end, so it places a set wherever 20 stand. The set stands at the cell
of that logic nearest the logic's mean place from which the set's rows keep
every cell's centre inside the window, or at the nearest cell where none does.
Cells that global placement left over a macro or a pass are left out, so a set
never lands on one. That makes 28 sets at
the pass, where every tile holds logic, and at the top about 17: about four
along the input stage, two or three along the DAC stage and ten or eleven
along the register band. The same windows are what the spare map checks at
hand-off.

We take 1 to 3% of the standard-cell area as the usual range. The pass's
spares come to 1.9% of its 3,656 um2 (28 generic sets, 38.4 um2, and the
rounding groups, 31.0 um2 with their ties). The rounding groups are sized by
a known change; the generic sets by the map, one set a window, since a spare
helps only near the fix. At the top, about 17 sets are 23 um2 or 2.0% of its
1,181 um2.

How a spare sits in the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Names start with ``spare_``: ``spare_g<column>_<row>_<n>_<type>`` for a
  generic set, ``spare_lane<p><e>_<n>_<type>``, ``spare_flop<p><e>_<n>_<type>``
  and ``spare_comp<c>_<n>_<type>`` for the rounding groups, and
  ``spare_tie_<group>_<n>`` for the tie cells that hold their inputs, on the
  nets ``spare_tie_net_<group>_<n>``. Scripts find them by that prefix, and
  their type by their master.
* Every input pin is tied low by a TIELOx1 of its own group: one for each
  generic set, and one for each eight cells of a rounding group, so that a
  tie net stays short and cutting one pin off it leaves the others held. Outputs are open. A TIEHIx1 or TIELOx1 spare
  has no input and its output is open too.
* A spare flop (SDFHx1 or SDFHx4) has its CLK, D, SE and SI tied low. The
  kit's scan flops have no reset pin. It stands off the clock tree, since the
  tree builder takes only the sinks of the clock nets, and off the scan
  chains, since the chains are stitched before the spares exist. A tied flop
  holds whatever it powered up with; its output is open, so nothing reads it.
* Every spare, tie cell and tie net is dont_touch from the moment it
  exists, so that repair neither buffers a tie net nor sizes or swaps a
  spare. The flops give it up only while the clock tree is built, because a
  dont_touch flop stops the tree builder. Threshold recovery leaves every
  spare's Vt as it is.
* The project's checks of the stop after placement and of scan (the chains
  of the floorplan check and of the netlist, and check_setup's unclocked
  registers) pass a flop off the chains and unclocked only when it is a
  spare whose clock pin is still on a spare tie net. A used spare flop is
  held to every rule.
* Spares take part in placement legality, the supply grid, DRC, LVS, IR drop
  and power like every other cell, and the closure record does not count
  them as hold buffers.

When a spare is used, its pins come off the tie net and join the nets of the
fix; its unused pins and all unused spares stay tied. A cell of the base that
the change no longer uses stays in place, its inputs move to a spare tie net
nearby and its output is left open. A spare flop that takes a register joins
the clock leaf of the registers it works with (a round flop that of its
lane's bit-10 flop, behind the same clock gate), that leaf's scan-enable net,
and a scan chain by a rewired hop.

What the spares cost
~~~~~~~~~~~~~~~~~~~~

Planned with the spare stage's own counts and the Liberty's areas, and
measured on the routed 1.2 base by the spare map (record ``spare-cells``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level
     - cells, tie cells
     - area, um2
     - share of cell area
     - leakage at SS, uW
   * - pass, 28 generic sets
     - 308, 28
     - 38.4
     - 1.0%
     - 3.7
   * - pass, 12 rounding groups
     - 228, 32
     - 34.3
     - 0.9%
     - 14.2
   * - top, 15 generic sets
     - 165, 15
     - 20.6
     - 1.7%
     - 2.0

The leakage is the Liberty's default figure at SS; with the inputs low it is
about a sixth less. The rounding groups' SLVT flops and gates take most of it.
It is 0.3% of the pass's 6.3 mW of logic power. At the pass the spares are
72.7 um2, 1.95% of the 3,731 um2 of standard cells, and take the utilization
(cells over the core less the macros, as defined in "Pass outline") from
53.1% without them to 54.2% with them, against the 54% that the outline was
sized for. The outline stays, so the spares take free sites among the logic
rather than a larger die. At the top they are 1.7% of 1,217 um2.

ECO
---

The base revision truncates each lane product. The ECO rounds it to nearest
in all four lanes, with ties toward plus infinity, as *Southport-CFR
interface*, section "Pass arithmetic", defines it. It waits on the prime
contractor's review of the six-pass error budget, so both revisions ship and
both are signed off at every level.

The frozen design's RTL and scripts stay as they are, so that make rebuilds
its database. The ECO is a script on the routed pass database, and the RTL
change is a patch in ``eco/`` that make applies to a copy. In releases 1.0
and 1.1 macros, clock tree and placement stayed frozen, except for at most 150
added and 300 moved cells. From release 1.2 the change is made of the base's
spare cells and changes connections only ("Metal-only change on the 1.2
base" below): no cell is added, removed, moved or resized. The round flops
join existing clock leaves and existing scan chains. The changed
netlist is proved equivalent to the patched RTL, and the top is then signed
off again with the changed pass views. The configurations ``cfr_pass_eco`` and
``cfr_top_eco`` include the same limits as the base revision and add the
frozen objects and the ECO's own targets.

Why the change is made by hand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The usual way is to synthesize the patched RTL and copy the fan-in cones of
the changed registers into the database. Here that would not fit. Synthesis
builds the subtract of cycle 20+j as one tree of adders with one carry chain,
so rounding changes every cone of the 64 ``result`` registers, and it builds
every module anew, so the rest of the netlist comes out different too (22,712
cells become 22,788). The fan-in cones of the 64 ``result`` registers and the
eight new flops hold 1,061 cells in the netlist of the patched RTL, against a
budget of 150 added cells.

The rounding is therefore added at the gate level, where the base netlist
already has room for it, and the netlist synthesized from the patched RTL
serves as the reference of sign-off's netlist checks. The ECO needs eight
flops rather than the four of the first estimate, because the I and Q
products of each of the four lanes have a rounding bit of their own.

The patched RTL widens each lane's correction to 20 bits, so that adding the
rounding bit never wraps. No product reaches the wrap, but the equivalence
proof leaves the product registers free, and the gates below add the rounding
bits inside the 21-bit subtract, where nothing wraps either. With the wider
correction the patched RTL computes exactly what the gates do.

Rounding bits
~~~~~~~~~~~~~

A lane product is rounded by adding its bit 9 to bits 28:10. Synthesis of
the base revision removed bits 9:0 of the stage-19 product registers, since
truncation never reads them. The ECO puts back bit 9 of each product,
``product_i[9]`` and ``product_q[9]`` in each of the four lanes, under the
names that synthesis of the patched RTL gives them.

Bit 9 of the I product is bit 9 of ``product_ii - product_qq``, which is
``product_ii + ~product_qq + 1``, and of the Q product bit 9 of
``product_iq + product_qi``. Each is formed in cycle 19+j from the stage-18
registers by a ripple carry over bits 0 to 8: one two-input gate for bit 0
with the carry-in folded, eight carry cells, and a full adder whose sum output
gives bit 9. The scan flops have only an inverted output. The Q chain takes
both operands inverted throughout. For the I chain, the stage-19 adder already
has an inverter on one operand of every bit (on ``product_qq`` for bits 0 to
5 and on ``product_ii`` for bits 6 to 9 in every lane), so each bit takes the
polarity for which one exists. A carry keeps its polarity through a majority
gate (MAJx2) and changes it through a full adder's carry output, since the
project's rules bar the inverting majority cell. The sum output of a full
adder is the true bit 9 when an odd number of its inputs are inverted, so the
carry into bit 9 is always made inverted. The script adds an inverter only
where a bit has none, and none was needed.

Subtract
~~~~~~~~

With truncated values t and rounding bits r, the stage-20 sum of one
component is

   x - (t0 + r0) - (t1 + r1) = x + ~t0 + ~t1 + (1 - r0) + (1 - r1)

The base revision's adder has the constant 2 of the two negations folded into
its bit-1 column, as a half adder of ``~t0[1]`` and ``~t1[1]`` with a
carry-in of 1. Components 0, 2 and 3 build it as an XOR2 for the sum and an
OR2 for the carry, component 1 as an AOI21 for the sum and a NOR2 for the
inverted carry. The ECO adds ``1 - r0`` and ``1 - r1`` to the bit-0 column
instead, with x[0].

The round flops start early and x[0] arrives through an inverter, so every
new gate has x[0] or the new carry as its late input. At bit 0, an XOR2 of
the round flops' outputs and an XOR2 with x[0] give the column's sum bit,
which takes x[0]'s place at the carry-in of the existing bit-0 full adder. A
NAND2, a NOR2 and an AOI21 give its carry c, which is
``(~r0 | ~r1) & (x[0] | (~r0 & ~r1))``, and the AOI21 reads ``~x[0]`` from a
spare inverter beside it. The new gates take x[0] from the output of the
inverter, which already drives it from the delay line's flop beside the macro
to the output stage, since the flop's own output is too weak for that wire.
Where synthesis gave the adder ``~x[0]`` straight from the flop, and the
truncated bits through inverters, the sum is an XOR2 with ``~x[0]`` and the
AOI21 reads the same net. At bit 1 the script finds the cells
that read only ``~t0[1]`` and ``~t1[1]``, works out the function of every net
that leaves them, and gives each the value it has with c in place of the
constant. Either polarity of the sum becomes its XNOR2 with c, the carry
becomes the majority of ``~t0[1]``, ``~t1[1]`` and c (MAJx2), and the inverted
carry a full adder's carry output. The OR2 that gave the old carry is then
unused and is removed. The rest of the carry chain and the saturation stay
as they are. Per component that is seven or eight cells added, and one
removed where the carry was an OR2.

Cells, places, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - cells added
     - cells removed or resized
   * - eight round flops, SDFHx4 SLVT
     - 8
     -
   * - eight carry chains of ten cells
     - 80
     -
   * - four bit-0 and bit-1 patches of the subtract, SLVT
     - 28
     - 3 removed, 4 resized
   * - buffers on the scan hops out of the round flops
     - 8
     -
   * - in all
     - 124
     - 3 removed, 4 resized, none moved

The table gives the ECO on the 1.0 base. On the 1.1 base the stage adds 128
cells, removes 2 and resizes 3, and moves none (record ``power-recovery``):
synthesis of 1.1 gave two of the four components a bit-0 full adder that reads
x[0] inverted and the truncated bits true, and put the bit-1 constant into a
half adder of x[1] and one truncated bit. The stage finds both forms by their
functions, so only the small patch cells differ.

Each round flop drives four pins and starts the stage-20 carry chain, so it is
a strong SLVT flop. The four existing bit-0 full adders, whose carry-in is now
the new sum bit, move from LVT to SLVT in place.

The new cells are placed beside the pins they connect to, in free sites
among the lanes and the output stage, and no existing cell moves. On the 1.0
base they did not go into the ECO strip that the floorplan kept for them:
placement put the lanes' registers and the output stage near the ``out_``
pins, 9 to 21 um east of the strip, and a first trial with every new cell in
the strip missed setup on the stage-20 registers by 236 ps at placement. The
1.1 base keeps no strip (see "ECO room").

Each round flop joins the clock leaf and scan-enable net of its lane's
bit-10 flop, a register of the same lane and stage beside it. The round flops
go into the eight scan chains, one each, so the chains stay within one flop of
each other (367 or 368 flops). Each goes in just ahead of the flop of a chain
not yet taken that lies nearest its lane's bit-10 flop. The chains were
stitched by location and chains 0 to 3 hold the west half of the pass, so four
round flops reach their chains over a long scan wire, which the 10 ns shift
period allows. One flop in a chain turns the chain's inversion over, and the
scan checks take each chain's inversion from the netlist. The hop out of each
round flop gets a buffer (BUFx2), because the fast SLVT flop left only 8 ps of
hold on it at FF.

Metal-only change on the 1.2 base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 the ECO changes connections only: no cell is added, removed,
moved or resized, and the base layers of the routed 1.2 pass stay as they
are, fill cells included. The stage starts from the routed 1.2 pass and
builds the same logic as above out of spare cells:

* For each cell that the 1.1 stage would add, it takes the free spare of that
  master (type and Vt) from the group that serves the cell, nearest the cells
  that drive its inputs, and connects it; each pin leaves the tie net only
  when it is connected, so unused pins stay tied. A group that has no free
  spare of the master stops the stage.
* The round flops are the flop groups' SDFHx4 spares. Each joins the clock
  leaf and scan-enable net of its lane's bit-10 flop (behind the lane's
  stage-19 clock gate, so it is clocked exactly when the product registers
  are), and a scan chain by a rewired hop: it goes in ahead of the chain flop
  nearest it, a chain taking two round flops at most, and a spare BUFx2 of
  the group buffers the hop out of it for hold. The bit-10 flops of all four
  lanes lie in the chains of the east half, so the eight round flops go into
  four of them and no hop crosses the pass; those chains grow by two flops.
* Where the 1.1 stage resized a bit-0 full adder to SLVT, the stage leaves it
  as it is, since the stage-20 registers meet setup with the LVT adder (the
  component groups keep a spare SLVT FAx1 to take its place if a later base
  needs it).
* A cell that the change no longer uses (the OR2 of the old bit-1 carry, two
  of them in the standard grade and four in the fast) stays in place; its
  inputs move onto the nearest spare tie net and its output is left open.
* In releases 1.2 and 1.3 a net that only gains pins keeps its wire and the
  router adds the new branches; a net that loses a pin loses its wire and is
  drawn again, and so are the new nets. The router draws on the pass's own
  layers, M2 to M6 (with the pins on M1), so all six metals and the five via
  layers between them change: eleven masks. Holding M4 and above that way
  would need the router's top layer lowered, which draws every net with wire
  above it again (7,015 nets in a trial). From release 1.4 the change draws
  on M1 to M3 alone and holds every other mask (next section).

Timing can then change only through the choice of spares and the routes:
setup at SS must stay at least +15 ps and hold at FF at least 0, and spare
buffers serve for hold. The proof of the routed netlist against the patched
RTL, the ECO revision's benches and the scan shift through the round flops
stand as for the 1.1 ECO. If three well-founded attempts had failed, release
1.2 would have shipped the placement ECO on the 1.2 base, as 1.1 did; the
stage keeps that mode (``eco_mode placement``).

Masks of the metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 makes the same change as 1.3, from the same spare plan on the
same routed base (neither grade's base revision changes), in five masks: M1,
V1, M2, V2 and M3. Every other mask is the base's: V3, M4, V4, M5, V5 and
M6, the pass's upper routing layers, the grid's V6 to V9 and M7 to M9, and
the base layers. The stage's setting ``eco_routing`` picks this way
(``held``) or 1.3's (``open``, eleven masks), which stays buildable for
comparison and then makes 1.3's edit. Of the 357 changed nets of the
standard grade, 103 have wire on M4 to M6 in the base and 19 of those lose
a pin (365, 96 and 22 in the fast grade), so both the cut and the join must
work below M4.

* Layers. The change may draw on the metals from M1 (the cells' pins) to M3
  and the vias between them. Wire of the base on V3 and above never moves,
  on any net, changed or not.
* Cut. Where a net loses a pin, the pieces of its wire that touch the pin's
  shapes go: the V1 via onto the pin and any M1 on it, or, for the full
  adders whose pins also carry M2, the V2 via that lands on that M2. This is
  the lowest layer that reaches the pin, so nothing on a held layer is cut;
  a cut that would touch a held layer stops the stage. The branch that led
  only to that pin then goes back to where it joins the rest of the net, on
  M1 to M3 alone, so that it does not lie over the pin and shut the router
  out of it. Wire on a held layer stays as an open stub of the same net, with
  the M3 shape that its lowest vias land on kept whole (a V2 via under that
  shape that goes leaves its M3 landing as a patch), so the shape keeps its
  area and its ends. A stub stays in the DEF and so in the extraction: its
  capacitance is timed at every corner. The stage reports each net's stub
  and their total length. An output of a retired cell whose net keeps no
  load and no wire is left open, as in 1.3.
* Tie nets. A spare tie net runs along the spares' input pins, so its wire
  can lie over a pin that the change now joins. A tie net that lost pins
  and has no wire on a held layer is routed again whole on M1 to M3; one
  with held wire is cut as any other net, since drawing it again would leave
  its held wire reaching no pin, which the extraction refuses.
* Join. Each new branch joins its net on M1 to M3, at a pin of the net that
  the net's old wire reaches: of each wired part of the net, the pin nearest
  the new pins. The router makes its own way into that pin; where that way
  is the old wire's via, the old via serves and the new one is left out, and
  a new via that overlaps the old one gives way to a patch of its upper
  metal on the old via's landing. Old segments on M1 to M3 are split where
  new wire meets them, with the same shapes, so that an extraction that
  joins a net's paths by their points finds every joint. Nothing joins above
  M3. A net whose old
  wire still reaches all its pins (a tie net that only lost pins) is not
  routed. New nets are routed whole on M1 to M3.
* Holding the rest. The new wire is drawn in a routing session of its own,
  from a DEF of the edited pass with the cuts made. There every net that is
  not routed becomes special and its wire fixed special wiring, so the
  router can neither move nor cross it; a routed net keeps its old wire as
  special wiring too, but for the shapes on the pins it joins, and only its
  new pins and join pins stay on it. The router's layers are M2 to M3 (the
  pins on M1), and nets of the base that gain a branch are routed first. The
  session writes the new wire piece by piece, and the stage adds those
  pieces to the routed nets in the pass's own database, where no other wire
  was touched.
* Rounds. After each session the router's checker runs over the whole pass.
  A violation next to new wire takes that wire out again, and the next
  round routes its nets with a routing blockage over the place, each
  joining at its next nearest pin. A minimum-area violation where a cut left
  a shape too small brings back the first two widths of the pruned wire next
  to it. Four rounds at most; a violation left after them, a changed net
  left in more than one part, or a piece on a held layer stops the stage.
* Clock pins of the round flops. Each round flop joins the clock leaf of its
  lane's bit-10 flop at the clock pin of that leaf nearest the new pins, on
  M1 to M3. The leaf's buffer and its wire above M3 stay, so the round
  flops' clocks arrive through a low-layer branch. Where both of a lane's
  round flops join one leaf, the branch reaches both, and the leaf's other
  sinks see its load (design review, K4); sign-off times all of them, and its
  frozen check lets these eight clock pins change.
* Timing of the branches. On M2 and M3 a branch is slower and, these layers
  being dense, loads its net more than the same length higher up. The
  operands of the carry chains are outputs of the stage-18 registers, whose
  own paths into stage 19 are the lanes' critical ones, so where a buffer of
  a register's output stands (a hold buffer of a scan hop), the chain takes
  the operand from it, and the operands take the gates' lightest input pins
  (the carry, which has time to spare, the heaviest). A round flop more than
  30 um from its bit-9 adder gets a repeater beside the adder, a free MAJx2
  of the lane's group with all three inputs on the sum: on M2 and M3 the
  adder's sum output reached a round flop 48 um away in the fast grade at
  0.36 ns of slew, above the limit of 0.32 ns (record ``eco-masks``).
* Spares. Each cell takes the free spare of its master in its group nearest
  the cells that drive it, as in 1.2. If a connection finds no way on M1 to
  M3, the next attempts, one at a time and each from the cause found, are:
  another free spare of the master in the group, another pin or wire of the
  same net to join (the rounds above), another cut point. Only if three
  such attempts fail may V3 and M4 change as well (seven masks); more than
  seven is not taken, and the ECO of release 1.3 then stays the shipped one.
  The fast grade needs the first attempt once: ``spare_lane10_9_MAJx2``'s
  three input pins lie under the M2 of its tie net's only way from its wire
  on M4 to a pin, so the edit passes over it (setting
  ``eco_avoid_spares``) for the next free MAJx2 of the group.
* Sign-off. The ECO passes' frozen check holds the base layers, the clock
  tree (but for the round flops' clock pins), ports, pins, pin order,
  outline and the layers V3 to V9 and M4 to M9. A run of that check with
  every metal and via layer held fails on exactly the layers that change,
  which is the mask count of each grade.

Timing
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - registers
     - SS setup before
     - SS setup after
     - FF hold before
     - FF hold after
   * - stage-19 products, worst lane
     - 48.2
     - 34.6
     - 29.5
     - 29.6
   * - stage-20 ``result``, worst component
     - 80.7
     - 56.8
     - 31.1
     - 31.3
   * - the whole pass
     - 17.5
     - 17.5
     - 13.4
     - 13.4

The figures are in picoseconds, from ``make closure`` on the flow's own
extraction of the base and the ECO layouts, and the run record ``eco-final``
gives them per lane and component with sign-off's.

One-peak derivative
-------------------

The one-peak derivative is a lower-cost tile for panels whose peak-to-average
target is met by cancelling one peak in each pass. It is the same design with
``PEAKS`` = 1, built from the same sources: the design descriptions of its
levels define ``CFR_ONE_PEAK``, which sets ``PEAKS`` to 1 and names the pass
``cfr_pass_p1`` and the top ``cfr_top_p1``, so that both products' views can
stand in one library. Its levels are ``cfr_pass_p1`` and ``cfr_top_p1``, and
``cfr_pass_p1_eco`` and ``cfr_top_p1_eco`` for the rounding ECO. There is no
fast grade of it. Everything seen from outside stays as in the two-peak
product: the ports and their edges, the stream, one vector every 8 cycles,
the latency of 22 cycles a pass and 138 in all, the register map, the clocks
and modes, the port budgets and the stage table (section "Pipeline").

What each unit keeps
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - with ``PEAKS`` = 1
   * - framing
     - unchanged
   * - peak finder
     - the first slot. It holds the largest candidate, and between equal
       keys the earlier element (the lower index), so it is peak 0 of the
       interface. A vector with two or more candidates is corrected for the
       largest alone. Nothing reads the second slot, and synthesis drops it.
       A stage-2 flag, made beside the keys from the same magnitudes, names
       the larger candidate of each pair (the odd element when it is the only
       candidate or the larger one, so equal keys go to the even element)
   * - scalar units
     - one. Within a pair the first slot can only take the larger candidate,
       so one unit forms that element's scalar. It carries both elements
       through stages 1 and 2 and keeps the flagged one in stage 3, with its
       key and candidate flag. The other unit's output is not read, and
       synthesis leaves it out. The stage table does not change
   * - scalar selection
     - one slot. Its code never keeps the second slot, and the tracker's gate
       opens on pair 0 and on every first-slot code but "keep"
   * - bank control
     - one read lane: one read address, two macro enables, one 48-bit
       coefficient register and one pair of lane enables. The active-bank
       and bank-usable flags, the swap, ``stat_invalid_swap`` and the write
       rules are unchanged
   * - operator macros
     - two, bank 0 and bank 1 of the one read lane
   * - lanes
     - two, peak 0's elements, behind the peak's two clock gates (19 gates
       in the pass instead of 21)
   * - delay line
     - unchanged
   * - output stage
     - subtracts one peak's corrections; saturation, the stage-20 window and
       the ``out_`` registers are unchanged

Loading and banks
~~~~~~~~~~~~~~~~~

The register map is unchanged. No register or port names a lane: an operator
word write names a bank (OP_ADDR bit 8) and a word address, and every pass
writes it into its copy of that bank, which in the derivative is the only
copy. So no access can reach a bank that the derivative lacks, and a write to
either bank is performed or dropped by the same rules as before (interface,
"Load writes"). The bank swap, the committed flags, STATUS and BANK behave as in the
two-peak product.

Size
~~~~

The limits plan the derivative at about 82% of the two-peak pass's 24,000
cells, because a first count kept both scalar units and the second slot
(18,526 cells and 2,546 registers against 22,822 and 2,953 for ``cfr_pass``).
With one scalar unit and one slot, synthesis gives 13,339 cells and 1,922
registers, 58% of the two-peak pass: each scalar unit is about 5,000 cells.
That is far from the plan, so the derivative's planned size is corrected to
14,000 cells a pass, under the locked ceiling of 40,000. The top's own logic
is the same as in the two-peak product.

Floorplan
~~~~~~~~~

The derivative's outline follows from its own cell area by the same sum as
the two-peak pass (section "Pass outline"). The netlist holds 2,035 um2 of
cells with their scan flops, and the macros are two ``fakeram7_128x64`` and
one ``fakeregfile_64x64``, 956 um2. At 54% with 10% growth the core is
2,035 x 1.10 / 0.54 + 956 = 5,100 um2, so at 1:2, narrow along the
west-to-east data flow, 50.4 x 101.3 um on whole rows and sites (375 rows of
934 sites), and with the margin of 1.08 um the die is 52.6 x 103.4 um.

The three macros stand in one column with the same west share of the core
width, from the top lane 0's bank 1 and bank 0 and then the delay line, the
two-peak column without lane 1. They are mirrored to face east, with the
same hold band in front of their pins. The column is 2 x 21.6 + 28.0 + 2 x
0.54 = 72.3 um tall and is centred in the core, with about 14.5 um of rows
above and below it. The pins stand on the same
edges, layers and order as in the two-peak pass, each ``in_`` pin level with
its ``out_`` pin, over the shorter edges.

The grid has the same rails, straps, pitches and macro straps. The three
macros draw 10 mW at SS against 16 mW in the two-peak pass, over 59% of its
core area. The delay line's 4 mW sets the worst drop, and it keeps its macro
straps, so the pass's drop is expected within the 2.0% share. The clock tree
has the same buffers, skew and slew bounds. Scan keeps eight chains a pass,
since the top's chains 0 to 7 run through all six passes: about 240 flops a
chain. Spares follow the same rules: a generic set in each 20 um window that
holds logic (3 x 6 windows), and rounding groups for the two lanes that exist
(lane and flop groups of lanes 0.0 and 0.1) and the four output components,
eight groups instead of twelve. Synthesis gives the one-peak lanes other
operand polarities, so a lane's carry chains take four full adders and an
AND2 where the two-peak lanes take three and none, and a one-peak lane group
holds five full adders and two AND2 for the margin of a quarter or more.

The top holds six ``cfr_pass_p1`` in a row with channels of about 8 um
(limit 12 um), and the same band, south strip and pin rules, so its outline
follows from the pass's by the top's floorplan script: the pass step is the
pass width and the channel rounded up to the M5 pitch. The row is a fifth
lower than the two-peak one, so the input stage's strip widens from 12 to
15 um to keep its area (12 x 152.0 / 121.2 um). At 12 um its cells stood 26%
denser and global routing overflowed at the strip's south end. The top's M7 straps keep seven a pass at the new
pass pitch.

Goals
~~~~~

The derivative keeps the product's goals: setup at SS at least +15 ps at both
levels and in the flat timing, hold at FF at least 0 at every level and flat,
at most 500 hold buffers and 32% SLVT a pass, utilization 54%, channels of at
most 12 um, static IR within 3% per rail over both levels, latency 22 and 138
cycles and one vector every 8 cycles. The pass's logic power at SS must stay
below the two-peak pass's 6.28 mW (release 1.4).

ECO revision
~~~~~~~~~~~~

``cfr_pass_p1_eco`` is the rounding ECO of the routed ``cfr_pass_p1``, made by
the same ECO stage, patches and rules (sections "Metal-only change on the 1.2
base" and "Masks of the metal-only change"): no cell added, removed, moved or
resized, routing on M1 to M3 alone, so that five masks change. It rounds the
two lanes and the four output components that exist. With one peak the
stage-20 sum is x + ~t0 + 1, whose constant 1 synthesis folds into the bit-0
column, so the round flop's inverted output takes the constant's place there
(x - (t0 + r0) = x + ~t0 + (1 - r0)): each component takes one XNOR2 for the
new bit-0 sum, one MAJx2 for the new carry and an inverter, and the columns
above stay.

At every level the stage chooses spares by query on the held wiring, not by
name: for each spare it would take, every pin that the change joins must keep
a free via landing (a via-1 landing on an M2 track over an M1 pin, a via-2
landing on an M3 track over an M2 pin), clear of other nets' wires, other
cells' pins and obstructions, and what the spare's own tie net and every net
cut so far keep of their wires. A spare that fails is passed over for the next
of its group, and the edit records it.
``cfr_top_p1_eco`` is the base top's layout with the ECO pass in each place.
