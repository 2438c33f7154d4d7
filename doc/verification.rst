Southport-CFR verification plan
===============================

Southport-CFR is verified against a reference model that implements
*Southport-CFR interface* and is written before the RTL. Two self-checking
testbenches drive the ports, compute every expected output with the model,
and compare bit for bit. One bench tests a single pass and the other the whole
top level with its six passes. The sign-off command runs both benches on the
RTL and on the synthesized and final netlists, and measures coverage and
mutants. Our own scripts cover the targets that sign-off does not measure.

At the time of writing no bench, script or flow step has run. Each result
goes into the run table as it arrives.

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
benches, following the interface's rules. Both benches select the revision by
one define, so the ECO's configuration runs the same tests with the rounding
rule.

Test operators
--------------

The operators are generated files in ``tests/cases/``, each with a first line
naming its generator, which stands beside them in ``tests/``. We plan these:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - operator
     - purpose
   * - zero
     - a corrected vector must come out equal to its input
   * - identity
     - 1024 on the diagonal, so each peak is clipped to the threshold and
       nothing else moves. Easy to read in a waveform
   * - address-tagged
     - each word encodes its own bank, column and pair, so any read of a
       wrong word, column or bank shows in the output
   * - null-space projector
     - I - A (A^H A)^-1 A^H for a few random beam steering vectors, rounded
       to 12 bits. This is the operator of normal use
   * - full scale
     - coefficients of -2048 and 2047, to drive the lanes and the subtract
       stage into saturation

Stimulus draws random elements and places peaks on chosen elements, including
pairs 0 and 7, equal magnitudes, elements exactly at the threshold, and full
scale. Nothing is taken from outside the project.

Pass testbench
--------------

``tb/cfr_pass_tb.sv`` drives one ``cfr_pass`` at 888.8 ps, including the load
spine, the ``cfg_`` settings and ``cfg_bank_valid`` that the top would drive.
Every run checks every ``out_`` word against the model, the fixed latency of
22 cycles whether the stream is valid or idle, ``out_data`` at zero while
``out_valid`` is low, and each ``stat_`` pulse.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - what it does and checks
   * - ``+test=workload``
     - a sustained back-to-back stream with the projector. Measures cycles
       per vector and the latency, and gives the activity for power
   * - ``+test=r1_back_to_back``
     - vectors with no idle cycle between them and peaks in pairs 0 and 7 of
       consecutive vectors, with the address-tagged operator
   * - ``+test=r2_settings``
     - threshold and enable changes at every offset within a vector. Each
       vector must use wholly the settings sampled with its pair 0
   * - ``+test=r6_hop``
     - hops on a disabled pass, on a malformed vector and on well-formed
       vectors, then load writes to both banks. Checks the active bank, the
       bank-usable flag and dropped writes
   * - ``+test=malformed``
     - short vectors, a ninth pair, pairs after a gap, and ``first`` inside
       a vector. Those pairs pass unchanged and ``stat_malformed`` pulses
   * - ``+test=reset``
     - ``core_rst_n`` in mid-traffic and in the middle of a load, then a
       vector in the first cycle after release. Control state clears, the
       operator keeps its contents

Top testbench
-------------

``tb/cfr_top_tb.sv`` drives ``cfr_top`` with ``core_clk`` at 888.8 ps and
``hclk`` at 4.0 ns, an AHB-Lite master, a stream source on ``tile_`` and a
checker on ``dac_``. It loads operators only through the registers, as
software would. Every run checks every ``dac_`` word against the model
through all six passes, the latency of 138 cycles, and each AHB response,
its wait states and its read data against the register rules.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - what it does and checks
   * - ``+test=workload``
     - load, commit and hop to a projector, then a sustained back-to-back
       stream with all passes enabled. Measures cycles per vector and the
       latency, and gives the activity for power
   * - ``+test=r2_settings``
     - threshold, enable and gain writes during traffic. Each vector is
       processed wholly with the old or wholly with the new value, and the
       change is never undone by a later vector
   * - ``+test=r3_resets``
     - each reset alone and both together at the minimum length of 40 ns, in
       mid-traffic and in each cycle of an access crossing between the
       clocks, followed by an access in the first cycle after release. It
       also runs from a random start state under the simulator's random
       initialization
   * - ``+test=r4_full_scale``
     - last-pass outputs of +32,767, +32,766 and -32,768, which must reach
       the DAC as 8191, 8191 and -8192
   * - ``+test=r6_hop``
     - hops on disabled passes, on malformed vectors and without ``first``
       or ``valid``. Every pass's active bank in BANK, and STRAY_HOPS
   * - ``+test=r7_hop_load``
     - a hop in the middle of loading a bank, and a write sent in the same
       cycle as a hop. Wait states, the response and the status bit
   * - ``+test=hop_storm``
     - markers closer together than the transit time while a write waits.
       The write ends with ERROR after 160 core cycles and is not performed
   * - ``+test=hreset_held_write``
     - an ``hresetn`` pulse while a write is held. The write is cancelled
       and the next access gets its own answer
   * - ``+test=commit_hop``
     - a commit sent during a hop. All six passes agree on the bank's
       committed flag
   * - ``+test=pass_settings``
     - settings written while vectors are between passes. Each pass applies
       them from the first vector whose pair 0 reaches it afterwards

Where the interface leaves an outcome free, the benches accept either result
and check only what is fixed. A settings write near a vector boundary, or an
access right after a reset, are the main cases.

Figures and pass criteria
-------------------------

The workload runs print ``FIGURE cycles_per_vector``, which must be at most
8.0. Every run prints ``FIGURE latency_cycles``, and the largest must be at
most 26 for the pass and 164 for the top. Each run ends with ``BENCH PASS``
only if no check failed, and a watchdog ends a run that hangs. All runs of a
bench together stay under 40 seconds, because sign-off repeats them for every
netlist and mutant.

Sign-off reruns every run on the synthesized and the final netlist from random
and all-ones start states, so the benches judge no output before reset has
acted. A test that fails stays in and is listed as a miss until the design is
fixed.

Coverage and mutants
--------------------

From the first landing whose benches pass, sign-off draws mutants of the RTL.
The benches must catch 26 of 30 drawn over all modules and 14 of 20 drawn in
control logic. A surviving mutant gets a better test, and the design is never
changed to remove one. From RTL freeze on, the runs together must reach 90%
of the RTL's lines and branches. An exclusion is written only for code that no
input can reach, with its reason.

Own scripts
-----------

These cover what sign-off does not measure. Each script fails when it can't
run, and each is shown to fail once on a bad input before it is trusted.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - script
     - check
     - state
   * - scan shift simulation
     - shifts a pattern through each of the ten chains of the final netlist
       in ``shift`` mode at 100 MHz and checks that it arrives intact after
       the chain's length
     - planned
   * - four-state reset simulation
     - a short four-state simulation of each level from an unknown state, in
       which no control output (``dac_valid``, ``dac_first``,
       ``ahb_hreadyout``, ``ahb_hresp``, the pass's ``out_`` flags and
       ``stat_`` outputs) is unknown after reset
     - planned
   * - flat timing
     - setup and hold of the top with the six passes' netlists and
       parasitics read flat, in both modes at SS and FF
     - planned
   * - SLVT share
     - SLVT cells over all cells at each level, at most 32%
     - planned
   * - floorplan and scan targets
     - utilization by our definition and by sign-off's, keep-outs, pin sides,
       macro orientation, scan chains and routing layers of the placed
       design. Runs in CI
     - planned
   * - channel widths
     - every channel between passes and stages of the top at most 12 um
     - planned
   * - IR sum
     - the pass's worst drop plus the top's worst drop on each rail, at most
       3%
     - planned

The ECO revision runs the same benches with the rounding rule, the same
scripts, and a proof that its routed netlist is equivalent to the patched
RTL.
