Southport-CFR interface
=======================

Southport-CFR lowers the peak-to-average ratio of one 16-element tile's
beamformed stream. This document gives what is seen at the ports and
registers of the two levels, ``cfr_pass`` and ``cfr_top``, exactly enough to
verify from. The arithmetic is defined bit for bit here, and the reference
model (``model/cfr_model_pkg.sv``) follows it.

Conventions
-----------

The stream, the registers and the passes run on ``core_clk``, and the AHB-Lite
front end on ``hclk``. A signal is sampled at the rising edge of its
clock. "Cycle n" is the cycle that ends with edge n. Signed values are two's
complement. ``>>>`` is an arithmetic shift right, so it rounds toward minus
infinity. ``sat16(v)`` clamps v to [-32768, 32767].

Both speed grades behave the same, cycle for cycle. The standard grade runs
``core_clk`` at 888.8 ps (1.125 GHz) and the fast grade at 800 ps (1.25 GHz),
and ``hclk`` and scan shift are the same at both. Every figure below that is
given in cycles holds at both grades. Where a time in ns is given with its
cycles, the cycles are the standard grade's, and at the fast grade they are
the ns over 0.8: the held write's time-out of 160 ``core_clk`` cycles is
128 ns there.

Data formats
------------

Stream word
   64 bits holding two elements. Each element is {Q[15:0], I[15:0]}, signed.
   The even element of a pair sits in bits 31:0 and the odd element in bits
   63:32. Pair j of a vector holds elements 2j and 2j+1.

Vector
   Eight pairs on eight consecutive valid cycles. Pair 0 carries ``first``.
   Vectors may be separated by idle cycles (``valid`` low).

Well-formed vector
   A valid pair with ``first`` set, followed by seven valid pairs with
   ``first`` clear on the next seven cycles. Every other valid pair is
   malformed: the pairs of a vector cut short by an idle cycle or by a new
   ``first``, and valid pairs that follow no ``first`` (a ninth pair, or a
   pair after an idle gap). Malformed pairs pass every pass uncorrected.

Operator word
   48 bits holding one column of the null-space projector for one pair of
   rows. Bits 23:0 hold the even row 2j and bits 47:24 the odd row 2j+1, each
   {Q[11:0], I[11:0]} signed with 10 fraction bits (so 1024 is 1.0). The word
   address is {column[3:0], pair[2:0]}. Bits 63:48 of the memory word are
   written as zero and never read.

Threshold
   T is an unsigned 16-bit amplitude, one for each pass.

DAC word
   56 bits holding two elements of {Q[13:0], I[13:0]}, the even element in
   bits 27:0.

Pass arithmetic
---------------

For one vector a pass works on elements x[0] to x[15] with the threshold T
and the enable captured with pair 0 (see "Settings and banks" below).

Magnitude and peaks
   m[e] = xI*xI + xQ*xQ, an unsigned 32-bit value. Element e is a candidate
   when m[e] > T*T, with T*T computed as an unsigned 32-bit value. An element
   exactly at the threshold is not a candidate. The candidates are ordered by
   m, larger first, and equal values by the lower element index. Peak 0 is the
   first candidate and peak 1 the second. With ``PEAKS`` = 1 only peak 0
   exists. A peak that does not exist has the scalar c = 0 and no correction.

Reciprocal square root
   For m > 0, let z be the number of leading zeros of m in 32 bits and
   s = z rounded down to an even number. The normalized value is
   n = (m << s) modulo 2^32, so bits 31:30 of n are not both zero, and the
   scale is k = 15 - s/2 (0 to 15). The table index is i = n[31:26] (16 to
   63) and the fraction f = n[25:16]. The table holds, for i = 16 to 64,

   R[i] = floor(2^18 / sqrt(i) + 0.5)

   so R[16] = 65536 and R[64] = 32768. The interpolated value is

   r = R[i] - (((R[i] - R[i+1]) * f) >> 10)

   an unsigned 17-bit value between 32768 and 65536. It approximates
   2^(16+k) / sqrt(m). For m = 0 the element cannot be a peak and r is not
   used.

Clipping scalar
   For each component v of x (I and Q):

   p = T * v (signed, at most 32 bits)

   q = p * r (signed, at most 49 bits)

   y = (q + 2^(15+k)) >>> (16+k)

   c = sat16(v - y)

   This approximates c = x (1 - T / \|x\|). It is formed for every element, and
   only the peaks' values are used.

Correction
   Let P[row][col] be the complex operator coefficient of the active bank and
   col0, col1 the element indices of peaks 0 and 1. For every row e of a
   corrected vector and every existing peak k:

   aI = P[e][colk].I, aQ = P[e][colk].Q, cI = ck.I, cQ = ck.Q

   prodI = aI*cI - aQ*cQ, prodQ = aI*cQ + aQ*cI

   dI = prodI >>> 10, dQ = prodQ >>> 10 (the base revision truncates)

   out.I = sat16(x.I - dI0 - dI1), out.Q = sat16(x.Q - dQ0 - dQ1)

   with d = 0 for a peak that does not exist. The ECO revision rounds each
   product to nearest instead, as "Product rounding" below defines.

   A sum that saturates keeps only part of its correction, and the rest is
   radiated toward the beams. The input level and GAIN must therefore leave
   every element e room for its corrections, which are at most the sum over
   the peaks of \|P[e][colk]\| \|ck\|.

Product rounding
   A lane product is a 29-bit signed value, bits 28:0, with 10 fraction bits.
   The base revision takes bits 28:10 as d, which rounds toward minus
   infinity. The ECO revision takes the same bits and adds bit 9, the first
   fraction bit, as the rounding bit. Bits 8:0 are not used.

   d = prod[28:10] + prod[9] = (prod + 512) >>> 10

   A product whose bits 9:0 are exactly 512 lies halfway between two
   integers and rounds toward plus infinity, so +1.5 LSB (1,536) gives 2 and
   -1.5 LSB (-1,536) gives -1. The rule holds for the I and the Q product of all four
   lanes (two peaks times two elements), and each lane is rounded on its own.
   The subtract and the saturation do not change. Both peaks' values are
   subtracted from x at full width and the sum is saturated once, so before
   saturation the two revisions differ by 0, 1 or 2. With ``PEAKS`` = 1 the
   rule holds for the two lanes of peak 0, and before saturation the
   revisions differ by 0 or 1.

   No overflow can occur. A 12-bit coefficient component times a 16-bit
   scalar component is at most 2048 x 32768 = 2^26 in magnitude, so a lane
   product is at most 2^27 in magnitude. Only the Q product reaches +2^27, with
   aI = aQ = -2048 and cI = cQ = -32768. So prod + 512 stays below 2^28, d lies between -131,070 and 131,072 in both revisions (19 bits), and
   x - d0 - d1 is at most 294,912 in magnitude (21 bits) before the
   saturation.

   The examples below take one peak (d1 = 0). The ties come from a
   coefficient of 0.5 (512) times a scalar component of 3 or -3.

   .. list-table::
      :header-rows: 1
      :widths: 12 14 10 10 10 22 22

      * - x.I
        - prodI
        - bits 9:0
        - d base
        - d ECO
        - out.I base
        - out.I ECO
      * - 100
        - 1,536
        - 512
        - 1
        - 2
        - 99
        - 98
      * - 100
        - -1,536
        - 512
        - -2
        - -1
        - 102
        - 101
      * - 100
        - 1,535
        - 511
        - 1
        - 1
        - 99
        - 99
      * - 100
        - 1,537
        - 513
        - 1
        - 2
        - 99
        - 98
      * - 100
        - -1,535
        - 513
        - -2
        - -1
        - 102
        - 101
      * - 32,765
        - -1,536
        - 512
        - -2
        - -1
        - 32,767
        - 32,766
      * - 32,766
        - -1,536
        - 512
        - -2
        - -1
        - 32,767 (sum 32,768)
        - 32,767
      * - -32,767
        - 1,536
        - 512
        - 1
        - 2
        - -32,768
        - -32,768 (sum -32,769)
      * - -32,766
        - 1,536
        - 512
        - 1
        - 2
        - -32,767
        - -32,768

A vector is corrected when it is well formed, the enable captured with its
pair 0 is 1, and the pass's bank-usable flag is set when its read-stage
decision is made. Every other pair, and every pair of a vector with no
candidate, leaves the pass unchanged.

Pass ports
----------

Every input is registered inside the pass at its edge, and every output comes
from a register. The pass has one parameter, ``PEAKS`` (default 2, accepted 1
and 2). The one-peak derivative's pass, ``cfr_pass_p1``, has ``PEAKS`` = 1 and
the same ports, and its top, ``cfr_top_p1``, the same ports and registers as
``cfr_top`` (see "One-peak derivative" below).

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - edge
     - meaning
   * - ``core_clk``
     - in
     - south
     - core clock, 888.8 ps, or 800 ps at the fast grade (10 ns in shift)
   * - ``core_rst_n``
     - in
     - south
     - synchronous reset, active low, from the top's synchronizer
   * - ``in_valid``
     - in
     - west
     - a pair is present
   * - ``in_first``
     - in
     - west
     - pair 0 of a vector
   * - ``in_hop``
     - in
     - west
     - hop marker, read only with ``in_valid`` and ``in_first``
   * - ``in_data[63:0]``
     - in
     - west
     - stream word
   * - ``out_valid``, ``out_first``, ``out_hop``
     - out
     - east
     - the input's flags, 22 cycles later. ``out_hop`` is ``in_hop`` and
       ``in_first`` and ``in_valid``
   * - ``out_data[63:0]``
     - out
     - east
     - corrected stream word, zero while ``out_valid`` is low
   * - ``load_valid``
     - in
     - north
     - operator word write
   * - ``load_bank``
     - in
     - north
     - bank of the write
   * - ``load_addr[6:0]``
     - in
     - north
     - word address {column, pair}
   * - ``load_data[47:0]``
     - in
     - north
     - operator word
   * - ``cfg_enable``
     - in
     - north
     - correction enable
   * - ``cfg_threshold[15:0]``
     - in
     - north
     - T
   * - ``cfg_bank_valid[1:0]``
     - in
     - north
     - committed flag of each bank
   * - ``stat_active_bank``
     - out
     - north
     - bank that the next read window uses
   * - ``stat_bypass``
     - out
     - north
     - bank-usable flag is clear
   * - ``stat_malformed``
     - out
     - north
     - one-cycle pulse, at least once within 24 cycles after a malformed
       valid pair is sampled, and never while every vector is well formed.
       The RTL pulses with each malformed pair's ``out_valid``
   * - ``stat_invalid_swap``
     - out
     - north
     - one-cycle pulse when a swap selects a bank whose ``cfg_bank_valid``
       bit is 0
   * - ``stat_write_dropped``
     - out
     - north
     - one-cycle pulse when a load write is dropped
   * - ``scan_en``
     - in
     - south
     - scan shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - south
     - eight scan chains, stitched after placement. In the RTL the outputs
       are tied low

Pass reset
   ``core_rst_n`` must stay low for at least 45 cycles (50 at the fast
   grade), which the top's
   synchronizer always gives. It is registered like every other input, so the
   pass accepts pairs from the second edge that samples it high, and its
   outputs may show one more cycle of traffic after the first edge that
   samples it low.

Pass latency
   A pair sampled at the ``in_`` pins at edge n appears at the ``out_`` pins
   after edge n+21, so the next stage samples it at edge n+22. The latency is
   22 cycles, fixed, whether the stream is valid or idle.

Settings and banks
   The threshold and the enable of a vector are the values on ``cfg_enable``
   and ``cfg_threshold`` at the edge that samples its pair 0 at the ``in_``
   pins. They hold for all eight pairs, so a change between vectors never
   reaches half a vector.

   The pass keeps an active-bank flag and a bank-usable flag. After reset the
   active bank is 0 and the bank-usable flag is clear. A vector whose pair 0
   carries ``in_hop`` swaps the active bank at its read-stage decision, 14
   cycles after its pair 0 is sampled, whether the pass is enabled and whether
   the vector is well formed. The bank-usable flag is then loaded from
   ``cfg_bank_valid`` of the new active bank, as sampled at the pins one edge
   before the swap (edge n+13 for a swap at edge n+14, where n samples pair
   0), and ``stat_invalid_swap`` pulses after the swap edge if it is 0.
   ``stat_active_bank`` and ``stat_bypass`` change after the swap edge too. The marked vector and every later
   one read the new bank. The previous vector's reads still use the old bank.

Load writes
   A load write sampled at edge n is written into both lane copies of the
   named bank (into its one copy with ``PEAKS`` = 1) at edge n+1, with bits 63:48 zero. A write to the active bank is
   dropped, and ``stat_write_dropped`` pulses after edge n+1. From a swap until the previous
   vector's last read, which is at most two cycles later, a write to either
   bank may be performed or dropped: the order is free there, and the top
   never sends a write then.

Top ports
---------

Every top port is registered at the top.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - edge
     - clock
     - meaning
   * - ``core_clk``
     - in
     - south
     -
     - core clock, 888.8 ps, or 800 ps at the fast grade (10 ns in shift)
   * - ``core_rst_n``
     - in
     - south
     -
     - core reset, active low, asserted asynchronously
   * - ``tile_valid``, ``tile_first``, ``tile_hop``
     - in
     - west
     - core
     - stream flags
   * - ``tile_data[63:0]``
     - in
     - west
     - core
     - stream word
   * - ``dac_valid``, ``dac_first``
     - out
     - east
     - core
     - stream flags. ``dac_first`` is set only with ``dac_valid``
   * - ``dac_data[55:0]``
     - out
     - east
     - core
     - DAC word, zero while ``dac_valid`` is low
   * - ``hclk``
     - in
     - north
     -
     - fabric clock, 4.0 ns, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - north
     - hclk
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hready``,
       ``ahb_hwdata[31:0]``
     - in
     - north
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - north
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - in
     - south
     -
     - scan shift enable, and scan mode, which bypasses the reset
       synchronizers
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - south
     -
     - chains 0 to 7 run through the six passes in order, chain 8 holds the
       top's ``core_clk`` flops and chain 9 its ``hclk`` flops. ``scan_out``
       is free in functional mode

Stream path
   The top adds six register stages: the ``tile_`` register, two gain stages,
   rounding and saturation, the output rounding with clamp, and the ``dac_``
   register. Pass 0 samples a pair four edges after the ``tile_`` register
   does. A pair sampled at the ``tile_`` pins at edge n reaches the ``dac_``
   pins after edge n+137, so the latency is 4 + 6 x 22 + 2 = 138 cycles.

Input gain
   G is an unsigned 16-bit gain with 14 fraction bits (16384 is 1.0). For each
   component v, v' = sat16((v * G + 8192) >>> 14). The gain of a vector is the
   GAIN register's value at the edge that samples ``tile_first`` with
   ``tile_valid`` at the ``tile_`` pins. Pairs outside a vector use the gain
   of the last vector, or 1.0 if no vector has come since the core reset.

Output rounding
   For each component v of the last pass's output,
   d = (v + 2) >>> 2, clamped to [-8192, 8191]. Without the clamp +32767 would
   round to +8192 and wrap to -8192.

Stray markers
   ``tile_hop`` without both ``tile_valid`` and ``tile_first`` is dropped at the
   ``tile_`` register and counted in STRAY_HOPS.

Registers
---------

The AHB-Lite slave decodes 12 address bits. Only 32-bit word accesses
(``hsize`` = 2, address bits 1:0 zero) are allowed. Every register lives in
the core domain. An access to a mapped address crosses into the core domain,
is executed there, and its answer crosses back, so the slave inserts wait
states and the read data and response are those of the access itself. An
access gets at most 8 wait states, and an OP_DATA_HI or OP_COMMIT write held
by markers at most 43 (39 at the fast grade). IDLE and BUSY transfers get a
zero-wait OKAY.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - reads 0x43465201
   * - 0x008
     - STATUS
     - W1C
     - bit 0 malformed pair seen in some pass, bit 1 swap into a bank that was
       not committed, bit 2 load write dropped by some pass. Sticky, cleared
       by writing 1
   * - 0x00C
     - STRAY_HOPS
     - RO
     - bits 7:0 count of dropped ``tile_hop`` markers, saturating at 255.
       Any write clears it
   * - 0x010
     - BANK
     - RO
     - bit 0 active bank as the top sees it, toggled by each marker at the
       ``tile_`` register, bit 1 marker in flight (a marker was sampled at
       the ``tile_`` register within the last 136 core cycles), bits 3:2
       committed flags of banks 1 and 0, bits 13:8 ``stat_active_bank`` of
       passes 5 to 0, bits 21:16 ``stat_bypass`` of passes 5 to 0
   * - 0x014
     - GAIN
     - RW
     - bits 15:0 G, reset 0x4000
   * - 0x020 + 4p
     - PASS0 to PASS5
     - RW
     - bits 15:0 T of pass p (reset 0xFFFF), bit 31 enable (reset 0)
   * - 0x040
     - OP_ADDR
     - RW
     - bits 6:0 word address {column, pair}, bit 8 bank. It increments (modulo
       128) after each OP_DATA_HI write that is performed
   * - 0x044
     - OP_DATA_LO
     - RW
     - bits 23:0, the even row of the next operator word
   * - 0x048
     - OP_DATA_HI
     - RW
     - bits 23:0, the odd row. A write issues the operator word write. Reads
       return the odd row of the last word write that was performed
   * - 0x04C
     - OP_COMMIT
     - WO
     - bit 0 names a bank and marks it committed. Reads 0

Fields reset to the values given, and to 0 where none is given. Bits outside
the fields read 0. Other offsets, and accesses of another size or alignment,
give an ERROR response and have no effect. Writes to RO registers are ignored
with OKAY, except that any write clears STRAY_HOPS.

One-peak derivative
   In ``cfr_top_p1`` every pass cancels peak 0 alone, as "Magnitude and
   peaks" defines it: of two or more candidates only the largest is
   corrected, and of equal magnitudes the lower element index. The register
   map, the accesses and their responses are those above. No register names
   a lane: an OP_DATA_HI write puts the word into the bank that OP_ADDR bit 8
   names, in the pass's one lane copy, so every word address of both banks
   exists and no access reaches a missing bank. A write to the active bank,
   the commit, the swap and STATUS follow the same rules as in ``cfr_top``.
   ID reads the same value in both products, so software cannot tell them
   apart through the register port; the integration notes name each
   product's views.

Outcomes where requests meet
----------------------------

Operator word write
   An OP_DATA_HI write broadcasts {HI[23:0], LO[23:0]} to every pass at
   OP_ADDR. The first word written to a bank clears its committed flag. The
   write is held with wait states while a marker is in flight, which is for
   136 core cycles after a marker is sampled at the ``tile_`` register. If it
   is still held 160 core cycles after it reached the core domain, it gets an
   ERROR response and is not performed. After the hold, a write to the active
   bank gets an ERROR response and is not performed, and OP_ADDR does not
   increment. Markers less than 137 core cycles apart make every held write
   time out, so the stream source must pause its markers while software loads
   a bank.

Commit
   An OP_COMMIT write is held in the same way, so that all six passes see the
   same committed flags for a marker, and a commit to the active bank gets an
   ERROR response.

Marker and write in the same cycle
   A write that reaches the passes in the same cycle as a marker is sampled at
   the ``tile_`` register lands in the standby bank before pass 0 swaps, 18
   cycles later.

Register writes during traffic
   A threshold or enable write applies per pass. Each pass captures its
   settings with pair 0 at its own ``in_`` pins, so the first vector to take
   a new value at pass p is the first whose pair 0 reaches pass p after the
   value does. A vector that has already passed pass p keeps the old value
   there, and may still take the new one at the passes after it if the write
   reached them first. A gain write applies to the vectors whose
   ``tile_first`` is sampled after the new value reaches the input stage.

   Seen from the bus, at each pass, a vector whose pair 0 reaches that pass
   before the write's address phase keeps the old value there, and one whose
   pair 0 reaches it after the write's response uses the new one. Pair 0 of a
   vector sampled at the ``tile_`` pins at edge n reaches pass p at edge
   n + 4 + 22p. Vectors in between may take either value at that pass, but
   each takes it wholly for all eight pairs, and once one vector has taken the
   new value at a pass no later vector takes the old one there. The gain
   follows the same rule at the ``tile_`` pins, with the edge that samples
   ``tile_first``.

Status events and clears
   A STATUS bit set by an event in the same cycle as a write that clears it
   stays set. A stray marker in the same cycle as a write to STRAY_HOPS
   leaves a count of 1.

   Seen from the bus, a read of STATUS, STRAY_HOPS or BANK shows every event
   that reached the top two ``core_clk`` cycles or more before its address
   phase, and none after its response. Such an event is a pass's ``stat_``
   pulse or flag change, or a marker or stray marker at the ``tile_``
   register.

Ties and the threshold
   Equal magnitudes go to the lower element index. An element exactly at the
   threshold is not a peak.

Resets
------

``core_rst_n`` is asserted asynchronously. It is synchronized to each clock
by an asynchronously asserted synchronizer followed by two plain flops, so
that every flop it feeds sees assertion and release synchronously. It resets
every core register, the passes' control, the registers' fields, the bank
flags and the counters. The delay lines and operator memories keep their
contents, and the stream's data registers are not reset. While the core
domain is in reset, ``tile_`` inputs are ignored, ``dac_valid`` is low, and
every AHB access gets an ERROR response. After ``core_rst_n`` falls,
``dac_valid`` is low after the fourth ``core_clk`` edge at the latest, and the
pairs shown before then are correct. An access that completes within 4
``hclk`` cycles after ``core_rst_n`` falls may get OKAY with its own result.
Every later answer is ERROR, and an access answered ERROR this way may still
have been executed.

``hresetn`` is released synchronously to ``hclk``, as AHB-Lite requires, and
the AHB front end uses it directly. A copy synchronized into the core domain
clears the core half of the bridge and cancels a held operator write or
commit, so no answer is left for a later access. Any other access open when
``hresetn`` is asserted may or may not be executed. The registers, the
operator and the stream are not touched.

After ``core_rst_n`` rises, ``tile_`` inputs are ignored for at most 8
``core_clk`` cycles and accepted from then on. AHB accesses that start within
6 ``hclk`` cycles after ``core_rst_n`` rises may still get ERROR, and later
ones are executed. After ``hresetn`` rises the slave accepts an access in the
first ``hclk`` cycle, and executes it once the core half of the bridge has
left reset.

Each reset must stay asserted for at least 10 ``hclk`` cycles and 45
``core_clk`` cycles (50 at the fast grade), about 40 ns. That covers the
synchronizer and plain stages into the other domain and the bridge's
handshake. An access may start in the first cycle after either reset ends, and
gets OKAY or ERROR by the rules above.
