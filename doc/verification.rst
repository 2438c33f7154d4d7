Southport-CFR verification
==========================

Southport-CFR is verified against a reference model that implements
*Southport-CFR interface*. Two self-checking testbenches drive the ports,
compute every expected output with the model, and compare bit for bit. One
bench tests a single pass and the other the whole top level with its six
passes. The sign-off command runs both benches on the RTL and on the
synthesized and final netlists, and it measures coverage and mutants. Our own
scripts cover the targets that sign-off does not measure.

Reference model
---------------

The model is a SystemVerilog package, ``model/cfr_model_pkg.sv``, so that
both benches can call it without a foreign interface. It gives, as functions:

* the squared magnitude, the candidate test, the top-two choice with its tie
  rule, the reciprocal square root from the 49-entry table, and the clipping
  scalar,
* the correction of one vector by the operator of one bank, with the
  product rule of either revision (truncate, or round to nearest for the
  ECO),
* the input gain with its rounding and saturation, and the output rounding
  with its clamp.

The state that decides whether a vector is corrected (enable, active bank,
bank-usable flag, committed flags, the malformed-vector rule) is kept by the
benches, following the interface's rules. The model takes the product rule
as an argument. The benches check the base revision's truncation, and with the
plusarg ``+eco`` they check the ECO's rounding instead (see "ECO revision"
below).

Before its test, every run of the pass bench checks the model on hand-worked
cases: table entries, clipping scalars at T = 20,000, 15,000 and 0, the gain
and DAC rounding at saturation, the tie order, an element exactly at the
threshold, and two rows of a corrected vector under both product rules. It
also checks the examples of product rounding in *Southport-CFR interface*,
section "Pass arithmetic", under both rules, and the rounding of the largest
lane products.

Test operators and stimulus
---------------------------

Three operators are generated files in ``tests/cases/``. The generator,
``tests/gen_operators.py``, forms the null-space projector
I - A (A^H A)^-1 A^H of the 16-element tile for a set of beam steering
vectors, checks that it nulls its own beams before quantization, and rounds
it to 12-bit coefficients with 10 fraction bits. The first line of each file
names the generator.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - operator
     - beams
   * - ``operator_beam1.hex``
     - one beam at 20 degrees
   * - ``operator_beam2.hex``
     - two beams at -30 and 10 degrees
   * - ``operator_beam4.hex``
     - four beams at -45, -15, 15 and 40 degrees

The benches also make random operators of their own. The pass bench draws
each coefficient as a random 12-bit value, as -2048, as 2047, or as a small
value within 300 of zero. The top bench's operator for lane saturation draws
each coefficient from 2047, -2048, 1024 and a random value. For the rounding
tests both benches build an operator around peak scalars of their own
choosing, as ``+test=rounding`` describes. The lane product, the row sums
and the row fit, the peak draw and the aim counts that both use stand once,
in ``tb/rounding_rows.svh``.

Stimulus draws Gaussian and uniform elements and places peaks on chosen
elements, including pairs 0 and 7, equal magnitudes in one pair and across
pairs, elements exactly at the threshold and one above it, zeros and full
scale. Nothing is taken from outside the project.

Pass testbench
--------------

``tb/cfr_pass_tb.sv`` drives one ``cfr_pass`` at 888.8 ps, including the load
spine, the ``cfg_`` settings and ``cfg_bank_valid`` that the top would drive.
Every run checks each ``out_`` word and flag against the model exactly 22
cycles after its pair was sampled, whether the stream is valid or idle, and
``out_data`` at zero while ``out_valid`` is low. Each ``stat_`` output must
match the model at one delay that holds for the whole run, any of 0 to 3
cycles for the bank flags and the swap and drop pulses, and any of 8 to 27
cycles for ``stat_malformed``. The bench also fails on its own rule breaks, such as a
corrected vector that reads an operator word never loaded. The runs are those
that sign-off takes from ``designs/cfr_pass.json``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - what it does and checks
   * - ``+test=workload``
     - 600 Gaussian vectors back to back through the two-beam projector at
       T = 10,000. Every vector must come out, at least a quarter of them
       changed, at exactly one vector every 8 cycles. Gives the activity for
       power
   * - ``+test=back_to_back``
     - 240 vectors with no idle cycle and peaks in pair 0 of one vector and
       pair 7 of the next, with a swap every third vector between a random
       operator and the four-beam projector
   * - ``+test=settings``
     - threshold and enable changes at every offset within a vector, then on
       every edge. Each vector must use wholly the settings sampled with its
       pair 0
   * - ``+test=latency``
     - single pairs and vectors after gaps of 0 to 25 idle cycles, first
       bypassed and then corrected, so that the 22-cycle latency is checked
       at every spacing
   * - ``+test=hop``
     - a hop on a disabled pass, on a vector cut short by idle and on one cut
       by a new ``first`` all swap. A hop without ``first``, without
       ``valid`` or on pair 3 does not. Writes to the active bank are dropped
       and those to the standby bank performed
   * - ``+test=malformed``
     - vectors of 1 to 7 pairs cut by idle or by a new ``first``, orphan
       pairs after idle, ninth pairs, two ``first`` pairs in a row and a
       vector of nine. Those pairs pass unchanged and ``stat_malformed``
       pulses, while the well-formed vectors around them are corrected
   * - ``+test=corners``
     - thresholds of 0, 1, 100, 15,000, 46,340, 46,341, 65,535 and 10,000
       with ties, elements at the threshold and one above, full scale and
       zeros, under a random operator with extreme coefficients and the
       one-beam projector, then 60 vectors of ties within and across pairs
   * - ``+test=banks``
     - no bank usable after reset, a swap into an uncommitted bank
       (``stat_invalid_swap``, bypass, dropped writes), a commit of the
       active bank that takes effect only at the next swap, a flag cleared
       under the active bank, a standby bank loaded during traffic, and
       swaps back to back into and out of an uncommitted bank
   * - ``+test=reset``
     - ``core_rst_n`` for its minimum of 45 cycles in mid-vector with traffic
       on the pins and writes queued, a vector and writes in the first cycle
       after release, a reset while a marked vector waits for its decision,
       and one a few cycles after a swap into an uncommitted bank. Control
       state clears and the operator keeps its contents. From the second
       edge that samples ``core_rst_n`` low, every run requires the reset
       values at the outputs: ``stat_active_bank`` 0, ``stat_bypass`` 1, no
       status pulse and no ``out_`` traffic
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - 4,000 cycles of random settings, committed flags, word and bank
       writes, vectors, idles, short vectors, orphan pairs and stray markers,
       with one reset at a random point
   * - ``+test=rounding``
     - lane products at a tie, one below and one above it in every lane, and
       sums at the saturation edges. At T = 0 a peak's scalar is the element
       itself, so six sets of two peak columns get scalars that we choose
       and coefficients made for them. One set has coefficients of 0.5,
       -0.5, 0.5j and -0.5j and odd scalar components, so every product is
       a tie. In four sets each lane of each row aims at bits 9:0 of 512,
       511 or 513 with a chosen sign. The last set has full-scale scalars
       and extreme coefficients and reaches the largest product, 2^27. Each
       set sends a vector whose other rows come out near zero, and six
       whose rows sum to one inside, at and one past either edge (32,766
       to 32,768 and -32,767 to -32,769) in I or in Q. This is done with
       two operators, one in each bank. The run fails unless every lane
       (two peaks, two elements, I and Q) has ties of both signs that
       saturate in neither revision and products at 511 and at 513 of both
       signs, every output component has every edge sum, and the product
       of 2^27 lands in a sum that does not saturate. The first five sets
       are then made again at a random T from 3,000 to 9,000, where the
       scalars come from the reciprocal square root. The bench draws peaks
       until both components of each scalar are odd and sends only the
       near-zero vectors, because no threshold above zero gives full-scale
       scalars. Every lane must again have ties and products at 511 and
       513 of both signs

Top testbench
-------------

``tb/cfr_top_tb.sv`` drives ``cfr_top`` with ``core_clk`` at 888.8 ps and
``hclk`` at 4.0 ns, started apart so that the two clocks drift through every
phase. It has an AHB-Lite master, a stream source on ``tile_`` and a checker on
``dac_``, and it loads operators only through the registers, as software
would. Every run checks each ``dac_`` word against the model through all six
passes exactly 138 cycles after its pair was sampled, ``dac_data`` at zero
while ``dac_valid`` is low, and each AHB response, its wait states and its
read data against the register rules. Where a settings write meets a vector
in flight, the checker accepts the old or the new value for each pass, and
fails if a later vector goes back to the old one. The runs are those that
sign-off takes from ``design.json``. All but ``r3_resets`` start with both
resets held for their minimum length. Sign-off takes at most 12 runs, so two
of them run more than one test: ``+test=pass_rules`` runs ``pass_arithmetic``,
``pass_settings``, ``settings_split`` and then ``pass_rounding``, and
``+test=held_writes`` runs ``hreset_held_write``, ``commit_hop`` and then
``invalid_swap``.
Between two tests of one run both resets are held for their minimum length,
so that each test starts with bank 0 active and no bank committed, as it does
alone. The table lists the
tests, and each can also be run alone by its own name. Each run also fails if
an operator image in ``tests/cases`` is missing or does not hold 128 words,
which the simulator's two-state run would otherwise read as zeros.

In both benches each test runs in a process of its own, which the main block
starts and waits for. The simulator that sign-off uses inlines every task
into its caller, and with all tests under one block the top bench became a
single function that took over ten minutes to compile (run
``bench-compile``).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - test
     - what it does and checks
   * - ``+test=workload``
     - the four-beam projector loaded and committed, a gain of 0.94 and six
       thresholds from 9,000 down to 7,000, then 1,000 vectors back to back
       with peaks in pair 7 and pair 0 and a hop on the first. The output
       must take exactly 8 cycles a vector and 138 cycles of latency, and at
       least half the vectors must be corrected. Gives the activity for power
   * - ``+test=registers``
     - reset values, read-write fields, the OP_ADDR wrap, writes to
       read-only registers, ERROR for unmapped offsets, wrong sizes and
       unaligned addresses, BUSY and SEQ beats, transfers to another slave,
       pipelined accesses, STATUS clears and the STRAY_HOPS count up to its
       saturation at 255
   * - ``+test=r2_settings``
     - threshold and enable writes to each pass at every offset within a
       vector, and gain writes at every offset, during traffic
   * - ``+test=pass_settings``
     - writes to all six passes back to back in both orders, to the last
       pass alone and to the first and last in turn, while vectors are
       between passes. Each pass applies a value from the first vector whose
       pair 0 reaches it afterwards
   * - ``+test=settings_split``
     - each pass enabled alone in turn under the four-beam projector, with
       vectors back to back that hold a peak in pair 0 above both thresholds
       of 10,000 and 14,000 and one element between them in every later
       pair, the largest in pair 7. Threshold writes up and down, and writes
       that enable the pass with the other threshold, have their address
       phase on each of the eight offsets of the vector grid at that pass, so
       that most of them reach the pass inside a vector. A vector split
       between the two values matches neither whole-vector result and fails.
       The run also fails unless, at every pass, the outputs place a write
       of each kind on every offset between two adjacent vectors
   * - ``+test=r3_resets +verilator+rand+reset+2 +verilator+seed+7``
     - starts from a random state of every register and then holds both
       resets for 40 ns, with a BANK read in the first cycle after
       ``hresetn``. Then each reset alone and both together at 40 ns, in
       mid-traffic and in mid-transfer, with accesses during a core reset
       (ERROR), a write in the first cycle after each reset, and a 160 ns core
       reset under stray markers. A sweep then moves a reset across an access
       in steps of one core period, 44 steps for each reset alone and for
       both. Scan mode with both resets closes the run
   * - ``+test=r4_full_scale``
     - last-pass outputs of +32,767, +32,766 and -32,768, which must reach
       the DAC as 8191, 8191 and -8192, the input gain at saturation for nine
       gains, threshold equality and ties, and lane saturation in the last
       pass under an operator of extreme coefficients
   * - ``+test=r6_hop``
     - writes and commits to the active bank refused, hops with one pass and
       with every pass disabled and on a malformed vector, stray markers
       without ``first`` or ``valid``, and malformed shapes. Every pass's
       active bank and bypass flag in BANK, STATUS and STRAY_HOPS
   * - ``+test=r7_hop_load``
     - a hop in the middle of loading a bank, whose later writes are held and
       then refused, and a write swept across a hop in 36 steps of 600 ps, so
       that some writes are answered before the marker and some are held.
       Wait states, the response and the status bit
   * - ``+test=hop_storm``
     - 50 marked vectors back to back while a write and then a commit wait.
       Each ends with ERROR after the hold limit of 160 core cycles and is
       not performed
   * - ``+test=hreset_held_write``
     - an ``hresetn`` pulse while a word write and later a commit are held.
       Neither is answered or performed, and the next access gets its own
       answer
   * - ``+test=commit_hop``
     - a commit of the incoming bank during a hop, held and then refused,
       and a commit of the retiring bank during a hop, held and then
       performed. All six passes agree on the committed flags in BANK
   * - ``+test=invalid_swap``
     - 12 vectors with a marker, each into an uncommitted bank, after idle
       gaps of 0 to 11 cycles. STATUS must read 0x2 from 8 to 12 cycles
       after pass 0's swap edge, before pass 1 swaps, and once the marker has
       left pass 5, BANK must show every pass on the new bank with its
       bypass flag set
   * - ``+test=random +seed=1``
     - 400 random register operations (settings, gain, reads, operator words
       from the three projectors, commits, STATUS and STRAY_HOPS writes,
       reads of mapped and unmapped offsets) against a random stream with idles, short vectors,
       orphan pairs, stray markers and a hop at most every 300 cycles
   * - ``+test=scan_reset``
     - a 120 ns ``core_rst_n`` pulse in traffic with ``scan_mode`` at 1 and
       ``scan_en`` at 0, after settings, a committed bank, a stray marker and
       a malformed pair have moved the registers from reset. Because the
       bypass reaches every flop, ``dac_valid`` must be low from the first
       core edge of the reset, a read during it gets ERROR, and every
       register reads its reset value afterwards. The run then returns to
       functional mode, corrects vectors and ends with a functional reset
   * - ``+test=pass_arithmetic``
     - each pass enabled alone in turn, the others passing the stream
       unchanged. Two vectors meet coefficients chosen so that, on the eight
       rows away from the peaks, the Q sum of every lane sits one below a
       carry out of its ten fraction bits and the output lands on a DAC
       rounding step. A change of one in the lowest bit of aI cQ (on
       alternate rows) or of aQ cI (on the others) then reaches the DAC, in
       either revision. Then three vectors at a threshold of 32,768 or more,
       with peaks above it and the other elements between the threshold less
       32,768 and the threshold, and 16 vectors of three to six candidates
       whose squared magnitudes are equal or differ by at most 80
   * - ``+test=pass_rounding``
     - six sets made as in the pass bench's ``+test=rounding``, in one
       operator, with a gain of 1.0 and each pass enabled alone at T = 0.
       Each pass takes every set's near-zero vector, with the other rows'
       outputs at 1 or 2 modulo 4, where a change of one in the pass output
       moves the DAC word (up or down). It also takes one set's vectors at
       the edges. Because the DAC drops two bits, these sum to 32,761,
       32,762, 32,767 and 32,768, and to -32,766 to -32,769. The run fails
       unless every lane has ties of both signs on which the two revisions
       give different DAC words and products at 511 and at 513 on outputs of
       1 and of 2 modulo 4, every output component has every edge sum, and
       the product of 2^27 lands in a sum that does not saturate. The first
       five sets are then made again at a random T from 3,000 to 9,000, as
       in the pass bench, and each pass alone takes their near-zero vectors
       at that T. Every lane must again have such ties and near-ties

Where the interface leaves an outcome free, the benches accept either result
and check only what is fixed. A settings write near a vector boundary, an
access right after a reset, and a write that meets a marker are the main
cases.

Status between two swaps
------------------------

``+test=invalid_swap`` was added for a mutant that the other top tests left
alive: pass 0's ``invalid_swap`` register with its reset inverted (record
``top-mutant-invalid-swap``). With that mutant pass 0 never pulses
``stat_invalid_swap`` outside reset, but pass 1 still sets STATUS bit 1 22
cycles later, and no other test reads STATUS in between. After both resets no
bank is committed, so each of the test's 12 trials sends a vector with a
marker into an uncommitted bank. It then reads STATUS with its address phase
at the first ``hclk`` edge more than 8 cycles after pass 0's swap edge, which
is the slack that the model gives a status event, and bit 1 must be set. The
idle gap before the vector grows by one cycle a trial, so the reads start 8
to 12 cycles after the swap edge. The test fails on its own if a read starts
after pass 1's swap edge or if the reads spread over less than 3 cycles.
Every read is also checked by the model. The test calls no random function,
so its trials are the same for every seed. Because sign-off takes at most 12
runs, it runs as the last test of ``+test=held_writes``, and it can be run
alone as ``+test=invalid_swap``.

Speed grades
------------

The fast grade runs the same benches with ``+period_ns=0.8``, which sign-off
passes from the design description's core clock. Every figure the benches
check is in cycles, and the resets are held for their length in ns. The draws
follow the random stream, which the bus's wait states move with the period, so
the two grades see different stimulus from the same seed.

At 800 ps with seed 1 the rounding sets of ``+test=pass_rules`` drew a
clipping scalar of -32,725 + 25,643j whose I and Q are congruent modulo 1024.
For the near-tie aims of 511 and 513 with their required sign, every free
component between -64 and 64 then gave the wrong sign, and the bench stopped
on its own stimulus. Both benches now follow the random search, where all its
400 draws miss, with a complete search over every 12-bit coefficient that
gives the residue, keeping the smallest. A solution exists for every scalar
with an odd I component, as the function's comment shows. Only runs that
failed before draw anything new. ``+coefficient_search=N`` runs the search
alone on N drawn scalars and on the extremes of their range (record
``coefficient-search``).

One-peak derivative
-------------------

The one-peak levels run the same benches with the same plusargs. Their design
descriptions define ``CFR_ONE_PEAK``, which sign-off gives to the RTL and to
the bench alike, and each bench takes ``PEAKS`` and the module under test
from it. Without the define nothing new is drawn or printed, so every run of
the two-peak levels prints the same lines as before (record
``p1-derivative``).

At one peak every corrected vector is compared with the one-peak model, and
the benches count, with the model, what only one peak shows: corrected
vectors whose result a second peak would change, and vectors where peak 0
ties with a later element and taking that element would change the result.
Every run that corrects a vector needs at least one of the first, and a run
fails without it. ``+test=corners`` (pass) and ``r4_full_scale`` and
``pass_rules`` (top) need a decisive tie, and in ``+test=rounding`` and
``pass_rounding`` every corrected vector needs a second peak that would
change it. The rounding sets aim at the two lanes of peak 0 (``PEAKS`` in
``tb/rounding_rows.svh``); the largest product can appear there only in a
saturated sum, which shows a sign wrap but not smaller errors of the high
bits. The top's ``settings_split`` meets threshold writes with two one-peak
shapes, because the two-peak vector cannot show a split threshold when its one
peak and that peak's threshold both come from pair 0. Operator loading, swaps
and STATUS run unchanged against the one-lane model.

ECO revision
------------

The ECO's changes to the RTL and to the benches are patches in ``eco/``.
``make eco-sources`` copies ``rtl/``, ``model/`` and ``tb/`` to
``build/eco/src``, applies every patch there, and writes the design
descriptions of the copy, which the configurations ``cfr_pass_eco`` and
``cfr_top_eco`` name. ``eco/rtl_rounding.patch`` rounds the lane products,
and ``eco/bench_rounding.patch`` makes rounding the default of both copied
benches. Sign-off therefore runs the same plusargs on both revisions, and on
the copy they check the rounded result. The copied benches check truncation
again with ``+base``. The model is the same file in both revisions.

``make eco-bench-base`` runs every run of both copied benches with ``+base``
on the base revision's RTL, one file list a run written by
``checks/bench_lists.py`` from the design descriptions. All 24 must pass, as
the base benches do. Without ``+base`` 22 of the 24 fail. The two that pass,
the top's ``registers`` and ``held_writes``, send no vector whose output the
rounding changes (run ``eco-bench-base``).

The bench-side checks need no layout. ``make eco-bench`` makes the copy and
runs sign-off's lock, design and bench checks of ``cfr_pass_eco`` and
``cfr_top_eco`` and then ``make eco-bench-base``, and CI runs it on every
landing. Sign-off with ``--only mutants`` on the same configurations draws
its mutants from the patched RTL.

``make own-checks-eco`` runs the same own scripts on the ECO revision, in
``build/checks-eco``: the scan shift through every chain of the ECO pass (the
round flops included) and of the top built on it, the four-state reset runs
of the patched RTL, flat timing of the ECO top with the ECO pass, the SLVT
shares, utilization, channels, the IR sum from the ECO sign-off reports, and
the full proof of each ECO netlist against the patched RTL. The proof of the
ECO pass's netlist against the base RTL fails, as it should.

Clock gates
-----------

Release 1.1 gates the clocks of register groups in the pass (specification,
section "Power"). Every gate except those of the scalar units is exact: a
gated register holds exactly the value that release 1.0 would load in that
cycle. The scalar units are exact only for candidates. A non-candidate's
stages keep the previous candidate's values, so the units' own outputs differ
from release 1.0, and only the outputs of the peak finder, the units and the
selection taken together must stay the same. The benches see no difference.
We also compare the gated RTL with the release 1.0 RTL in five proofs, which
``make gate-proof`` runs with SymbiYosys. The target takes the 1.0 sources of
the gated modules from the release commit, renames their modules and writes
them to ``build/gate_proof/release``, so ``rtl/`` holds only the current
sources.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - proof
     - what is compared
     - invariant
   * - ``finder_select``
     - the peak finder and the scalar selection, whose two releases take the
       same free scalars. The pair data, T squared and the framing flags are
       free. Outputs are the peak columns, the peak flags and both peak
       scalars
     - every register that both releases hold is equal, and each candidate
       flag is set exactly when its key is not zero
   * - ``lanes``
     - the bank control, the lane read register (not gated) and the four
       lanes with their gates, wired as in the pass. The macros' read data, the peak
       scalars, the reset and every control input are free. Outputs are the
       macro pins, the corrections, the apply and window flags and the
       status outputs
     - every register that both releases hold is equal. The read register
       holds a word only in the cycle after a read, a closed gate of stage
       18 finds it at zero, and a closed gate of stage 18 or 19 finds the
       products or sums behind it at zero
   * - ``assembly``
     - the peak finder, both scalar units and the scalar selection. The pair
       data, both thresholds and the framing flags are free. Outputs as in
       ``finder_select``
     - as in ``finder_select``, and a gated stage of a scalar unit must be
       equal only while it holds a candidate, stage 8 only while the select
       code of stage 8 takes that element. A select code that takes an
       element finds that element's candidate flag set
   * - ``finder_select_p1``
     - as ``finder_select`` with ``PEAKS`` = 1, on peak 0 alone (column,
       flag and scalar). The one-peak selection takes the free scalar of the
       element that the pair's stage-2 flag chose, carried to stage 8 by a
       shadow pipeline in the proof
     - the registers of the first slot equal, the first slot's codes of
       stages 3 to 8 never "keep second" and name the odd element exactly
       when the shadow does, and the stage-2 flag equals the compare of the
       two keys
   * - ``assembly_p1``
     - the one-peak peak finder, its one scalar unit (``CHOOSE``) and the
       selection, wired as in the one-peak pass, against release 1.0 with
       both units, on peak 0
     - as in ``finder_select_p1``, the unit's stages 1 and 2 equal the
       release's even unit and its odd stages the odd unit, and a gated
       stage of the one unit equals that of the unit of the chosen element
       while it holds a candidate

Each proof starts from any pair of states that meets its invariant (for
example equal registers with each candidate flag made from its key), asserts
the outputs and the invariant in every solver step, and proves them by
k-induction. The clock is a free input, the inputs change only on its falling
edges, and the clock-gating cell is taken with its latch, so a gated register
loads exactly when the cell passes the edge. The reset is free in ``lanes``,
so a reset at any point is covered there. In ``lanes`` the release 1.0 lanes
take the new read register, which is the same input because the read
registers of both releases are asserted equal, and this gives the multipliers
of both releases the same operands. The threshold stages of the framing are
in no proof. Their gate opens on the start flag delayed by one to three
cycles through flops without reset, like the held threshold, so a reset
between the capture of T and its stages changes nothing.

``assembly`` cannot be decided on the real multipliers. The two releases hold
the operands of each multiplier in separate registers, which are equal only
while the stage holds a candidate, and the solvers bit-blast both copies of
the multiplier without finding that they agree. The first runs stalled at the
first clock edge, for 25 minutes on z3 and 20 minutes on yices. Smaller cones
did not help. One clock edge of a single scalar unit, from a state with equal
stage-5 registers and the stage-5 flag set, stayed open for 15 minutes on z3.
With one 16 x 17 bit product as the only goal it was still open when stopped
after 150 seconds, while the same edge without the products passed at once.

Therefore ``make gate-proof`` runs ``assembly`` with every multiplication made
an uninterpreted function of its width. The script
``checks/gate_proof/uninterpreted_multiply.py`` stands in for the SMT checker:
it rewrites the model that Yosys wrote and starts the checker on the copy.
Yosys writes each multiplier as a function of its own, with both operands
already extended to the result width, so one uninterpreted function per width
(21 and 32 bits) serves every multiplier of both releases, and the solver gets
equal products from equal operands by congruence alone.

The claim is the same as before: from any pair of states that meets the
invariant, the gated peak finder, scalar units and selection give the same
peak columns, peak flags and peak scalars as release 1.0 in every cycle, for
all inputs. A proof that holds for every function of those widths also holds
for the real product, which is one of them. No part of the invariant needs to
know what a product is (a candidate's key is not zero because it is greater
than T squared, not because it is a sum of squares). The abstraction errs
only the other way: a change to a multiplier's operands, widths or signedness
in either release gives the function different arguments and fails the proof,
even where the real products would still agree.

``make gate-proof-bad`` proves six copies with a wrong gate and passes only
if each proof fails: a running top two whose gate ignores the odd candidate, a
scalar unit whose stage-4 gate opens one cycle early (on the flag of stage 2),
the same with the stage-6 gate (on the flag of stage 4, so the partial
products that come from uninterpreted multipliers load too early), a bank
control whose stage-19 enables come one cycle early, a one-peak tracker whose
gate is blind to an odd element, and a one-peak unit that takes the even
candidate flag alone. Each fails at the first
clock edge, on the invariant (both scalar-unit copies on the even unit's
registers). A trace of uninterpreted multipliers need not be a trace of the
design, so the target replays every failing trace on the model with the real
multipliers (``yosys-smtbmc --check-witness``), where the trace must force the
same failure. It does for all six copies.

Each proof has a time-out, 2 minutes for ``finder_select``, ``lanes`` and
``finder_select_p1`` and 10 minutes for ``assembly`` and ``assembly_p1``, so an
undecided proof ends as a failure and ``make gate-proof`` ends within 26
minutes. The two assemblies run at depth 2 and the other three at depth 3.
``assembly_p1`` checks its own copy of the one-peak wiring, which matches the
pass's by reading, not by proof, and the one-peak bank control and lanes are
in no proof. The times below are from the run ``gate-proof-assembly``, and
for the one-peak proofs from the run ``p1-derivative``, with the base case and
the induction of each proof side by side on two threads.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - target
     - result
     - time
   * - ``make gate-proof``
     - PASS, 3 of 3 (5 of 5 with the one-peak proofs)
     - 1 min 23 s in all: ``finder_select`` 1 s, ``lanes`` 4 s,
       ``assembly`` 1 min 16 s (base case 20 s, induction 74 s); with the
       one-peak proofs 2 min 49 s, ``finder_select_p1`` 1 s and
       ``assembly_p1`` 1 min 24 s (base case 22 s, induction 83 s)
   * - ``make gate-proof-bad``
     - PASS, every wrong gate found and replayed
     - 26 s in all, 41 s with the one-peak copies

Figures and pass criteria
-------------------------

The workload runs print ``FIGURE cycles_per_vector``, and every run prints
``FIGURE latency_cycles``. Sign-off turns these into the goals of the
specification: at most 8.0 cycles per vector at both levels, and a largest
latency of at most 26 cycles for the pass and 164 for the top. The benches
themselves hold the latency to exactly 22 and 138. Each run ends with
``BENCH PASS`` only if no check failed, and a watchdog ends a run that hangs.
All runs of a bench together must stay under 40 seconds, because sign-off
repeats them for every netlist and mutant.

Sign-off reruns every run on the synthesized and the final netlist from three
random starts and from all ones, so the benches judge no output before reset
has acted. A test that fails stays in and is listed as a miss until the design
is fixed.

Coverage and mutants
--------------------

Coverage and mutants are run by the sign-off command on the RTL, with every
run of the level's bench. From the first landing whose benches pass, it draws
30 mutants over all modules and 20 more in control logic, and the benches must
catch 26 and 14 of them. A surviving mutant gets a better test, and the design
is never changed to remove one. From RTL freeze on, the runs together must
reach 90% of the RTL's lines and branches. An exclusion is written only for
code that no input can reach, with its reason.

Own scripts
-----------

These cover what sign-off does not measure. They are listed in
``flow/checks.mk``, with their sources in ``checks/``. ``make own-checks``
runs every one of them as part of ``make signoff``, and ``make check-NAME``
runs one (``check-scan-shift-pass``, for example). They read what is current
(the RTL, or the final layouts and sign-off reports) and never rebuild it. A
script that can't run, or prints no verdict, fails, and each must be seen to
fail once on a bad input before it is trusted.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - check
     - what it checks
   * - ``scan_shift_pass``, ``scan_shift_top``
     - traces every chain of the final netlist for its length and
       inversions, then shifts a random pattern longer than the longest
       chain through all chains (8 at the pass, 10 at the top) at 100 MHz
       with ``scan_en`` and ``scan_mode`` held at 1, on the kit's cell
       models, and compares what leaves each chain
   * - ``reset_x_pass``, ``reset_x_top``
     - a short four-state simulation of each level's RTL from an unknown
       state, with each reset held for its minimum length and then traffic
       and accesses, in which no control output (``dac_valid``,
       ``dac_first``, ``ahb_hreadyout``, ``ahb_hresp``, the pass's ``out_``
       flags and ``stat_`` outputs) is unknown after reset. The top's run
       fails if it has no verdict after 20 us, because an unknown
       ``ahb_hreadyout`` can hold a transfer for ever
   * - ``flat_timing_ss``, ``flat_timing_ff``
     - setup and hold of the top with the six passes' netlists and
       parasitics read under their instances, in both modes, one corner a
       session. Every driver with loads must have parasitics, and the worst
       slacks must not be negative
   * - ``slvt_share_pass``, ``slvt_share_top``
     - SLVT cells over all standard cells of each level's final netlist, at
       most 32%, with macros, passes, taps and filler left out
   * - ``utilization_pass``
     - utilization of the final pass by our definition, within 6 points of
       54%, and by sign-off's
   * - ``channels_top``
     - every plain channel between neighbouring passes of the final top at
       most 12 um
   * - ``equivalence_pass``, ``equivalence_top``
     - each level's final netlist proved equal to its RTL in full, with
       ``scan_en`` (and at the top ``scan_mode``) held at 0 and the scan
       outputs left out. Sign-off's own proof may leave compare points to
       random simulation, and this one must decide every point. At the top
       the passes are compared at their pins, and with two clocks glitches
       on clocks and resets are not looked for. On the ECO revision the
       pass's proof reads a copy of the final netlist in which the eight
       spare flops that became round flops take the names of the registers
       they stand for (the ECO stage's map, ``checks/register_names.py``);
       under their spare names the proof ends undecided, with those
       registers unpaired
   * - ``ir_sum``
     - the pass's worst static drop plus the top's on each rail, taken from
       the two levels' sign-off reports, which must have been made on the
       current layouts, at most 3%
   * - ``spare_map_pass``, ``spare_map_top``
     - every window of the level's core that holds logic, as the
       specification's section "Spare cells" defines the windows, keeps a
       free spare of each generic type. A spare is free while its inputs are
       on a spare tie net and its outputs drive nothing. The check also
       prints the map of the windows and the spares by type, free and used,
       with their area

Each check writes its verdict line to ``build/checks/NAME.txt``, and
``make own-checks`` gathers them in ``build/checks/summary.txt``. The line of
a failing check, without its verdict word, is the row that ``signoff/pending``
lists under the check's name until the miss is fixed. The figures that decide
something go into the run table and its records in ``runs/``.

``make own-checks PEAKS=1`` runs the same checks on the one-peak derivative
into ``build/checks_p1``. Its simulations and proofs take the define
``CFR_ONE_PEAK``, so the testbenches instantiate ``cfr_pass_p1`` and
``cfr_top_p1``, and the checks expect those module names and three macros a
pass.

Two more checks run in CI at the stop after placement. ``make pass-check`` and
``make top-check`` fail on a constraint that matches nothing, an unconstrained
endpoint, a macro or pass that is not fixed and legal, or a supply pin off its
net. They then hold the placed design and the flow's settings to the
floorplan and scan targets of the specification. At the pass these are a
utilization between 48% and 60%, the aspect of the outline, the macro column
and its orientation, the halo, the hold band and the ECO strip. At the top
they are the pass row, its channels and the places of the stages. At both
levels they cover pin sides and layers, facing pins, routing layers and the
scan chains. ``make pass-check`` also
proves the placed pass netlist equal to the RTL. ``make early`` and the top's
``top-early`` run sign-off's early check on the placed layouts.

What has run
------------

The run table (``runs/runs.rst``) and its records hold every result. Both
levels of the base revision pass the whole sign-off (runs ``pass-final``,
``top-final`` and, with the tests added for surviving mutants,
``bench-mutants``), with every bench run on the RTL and on both netlists,
coverage of 98.8% and 98.6% of the pass's lines and branches and 99.8% and
99.6% of the top's, and 27 and 30 of 30 mutants caught. The surviving
mutants are listed in those records. Every own script passes on the final
layouts, and each was seen to fail once on a bad input (run
``own-checks-bad-inputs``).

The ECO revision runs the same benches on the patched copy, the same
scripts, and a proof that its routed netlist is equivalent to the patched
RTL. With the rounding tests added, sign-off's lock, design and bench checks
pass for ``cfr_pass``, ``cfr_top``, ``cfr_pass_eco`` and ``cfr_top_eco``, every
run of both benches in both revisions. The ECO's mutants, drawn from the
patched RTL, are 27 of 30 and 20 of 20 caught at the pass and 30 of 30 and
20 of 20 at the top. The three survivors at the pass are the clamp of
``scaled`` in ``cfr_scalar_unit`` again, which no input can reach (run
``bench-mutants``). Coverage and the netlist runs of the ECO benches were not
part of these runs.

To see the rounding tests fail, we changed the model's rounding to ties toward
minus infinity, (prod + 511) >>> 10, in a scratch copy of the patched
sources. Every run of the ECO pass bench then fails, ``+test=rounding`` with
40 mismatches, first on the model's own examples and then on the first
vector of 0.5 coefficients. Nine of the top bench's twelve runs fail,
``+test=pass_rules`` among them, and ``+test=pass_rounding`` alone fails on
the first vector that it sends. A scratch RTL that rounds ties down instead
fails ``+test=rounding`` and ``+test=pass_rounding`` in the same way.

Both levels of the ECO revision then passed the whole sign-off (run
``eco-final``), coverage and the netlist runs of its benches included, and
every own script passes on its layouts.
