Top mutants: STATUS between the first and the second swap
=========================================================

The mutant check of the top left mutant 29 alive::

  survivor 29 (all): rtl/cfr_bank_control.sv:78: u_pass0.reset_n inverted in 'if (!reset_n) begin',
    in the logic of u_pass0.u_bank_control.invalid_swap

The mutant inverts the reset condition of one register only, pass 0's
``invalid_swap``. That register is cleared while ``reset_n`` is high and
takes ``stage13_hop & ~bank_valid_reg[next_bank]`` while it is low. Outside
reset, pass 0 therefore never pulses ``stat_invalid_swap``. In reset the pass's
hop flags are cleared one edge after ``reset_n`` falls, so the register can
only catch a marker that was at stage 13 in the first reset cycle. The pulse
would then reach STATUS while the registers are still in reset, because their
reset arrives one edge before the pass's and lasts at least 45 cycles.

The pulse is still seen at the top, only later. STATUS bit 1 is the OR of
the six passes' pulses. A marker swaps all six passes against the same
committed flags, because commits are held while a marker is in flight. So
with the mutant, pass 1 sets the bit 22 cycles after pass 0 would have. For a
marker whose pair 0 is sampled at the ``tile_`` register at edge n, pass 0
swaps at edge n + 18 and pass 1 at edge n + 40. No run of the locked top
bench caught the difference, so none of them reads STATUS in that window after
such a swap.

Test
----

``tb/cfr_top_invalid_swap_tb.sv`` is a second bench of the top, checked
against the interface rules directly. Both resets are held for their
minimum of 40 ns, which leaves no bank committed, so every marker is a swap
into an uncommitted bank. Each trial clears STATUS, reads 0, sends one
well-formed vector with a marker on pair 0, and reads STATUS with its address
phase at the first ``hclk`` edge more than 8 cycles after pass 0's swap edge.
This read must return 0x2 with OKAY. The 8 cycles are the slack that the top
bench allows between a pass's pulse and STATUS, because the interface does
not give that delay. The bench fails on its own if the read starts after pass
1's swap edge. Once the marker has left the last pass, STATUS must still read
0x2 and BANK must show every pass on the new bank with its bypass flag set.
The idle gap before the vector grows by one cycle a trial, so across the 12
trials the read starts 8.2 to 12.0 cycles after the swap edge.

The entry in ``signoff/cfr_top.toml``::

  [[extra_bench]]
  top = "cfr_top_invalid_swap_tb"
  files = ["tb/models/AO22x1_ASAP7_75t_R.sv", "tb/models/INVx1_ASAP7_75t_R.sv", "tb/models/ICGx1_ASAP7_75t_R.sv",
           "tb/models/fakeram7_128x64.sv", "tb/models/fakeregfile_64x64.sv", "tb/cfr_top_invalid_swap_tb.sv"]
  plusargs = ["+trials=12"]

Runs
----

In the simulator the bench passes on the RTL, also from three random start
states of ``cfr_top``. We also ran it on a scratch copy of the RTL in which
only pass 0's bank control had the mutant's reset. There it fails in every
trial::

  MISMATCH 1 at 229.373 ns: STATUS read 12.0 cycles after pass 0 swapped into an uncommitted bank
    (marker 0): expected OKAY 00000002, seen OKAY 00000000
  BENCH FAIL: 12 mismatches

The sign-off command's checks of lock, design, bench and mutants then ran
before and after the entry, on the same sources::

  signoff run signoff/cfr_top.toml --only lock,design,bench,mutants --out build/signoff/top-mutants -j 4
  signoff run signoff/cfr_top.toml --only lock,design,bench,mutants --out build/signoff/top-mutants2 -j 4

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - mutants, all
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - mutants, control
     - 20 of 20 (100%)
     - 20 of 20 (100%)
   * - mutant 29
     - survived
     - caught by ``trials=12``
   * - runs with no mutant
     - 12 of the top bench passed
     - 12 of the top bench and the extra bench's one passed

The extra bench counts for the mutant figures while we work, but not at a
release, where the locked benches are the release's benches. The check says
so itself::

  note: all: 93.3% by the design's own bench alone, which is what binds at a release

So a release run will list mutant 29 as a survivor until the locked top bench
reads STATUS in this window. Mutant 25 (pass 1's ``read_enable_stage17[0]``
stuck at 1) is still a survivor and is not treated here. The lock check was
not applicable in this working copy, gate-level simulation of the new bench
was not run, and the ECO configuration ``cfr_top_eco`` does not carry the
entry.

Test in the top bench
---------------------

The extra bench is now ``+test=invalid_swap``, a test of the top bench, and
``tb/cfr_top_invalid_swap_tb.sv`` and its entry in the sign-off
configuration are gone. Sign-off takes at most 12 runs of a bench and the
design description already lists 12, so the test runs as the third and last
test of ``+test=held_writes``, after ``hreset_held_write`` and
``commit_hop``. Both resets are held for their minimum length before it, as
before every later test of a run, which leaves bank 0 active and no bank
committed. It can also be run alone with ``+test=invalid_swap``.

The trials are those of the extra bench: 12 marked vectors after idle gaps
of 0 to 11 cycles, a STATUS read with its address phase at the first
``hclk`` edge more than 8 cycles after pass 0's swap edge, and STATUS and
BANK once the marker has left pass 5. The test uses the bench's own bus
master and stream, so the model checks every access and output pair as
well. It calls no random function, and the tests before it in
``held_writes`` see the same stimulus as before (their debug output is
unchanged). It fails on its own if a timed read starts after pass 1's swap
edge or if the reads spread over less than 3 cycles, and both checks were
seen to fail on a copy of the bench whose read came too late or whose gap
kept one ``hclk`` phase. The reads start 8.2 to 12.2 cycles after the swap
edge at 0.8 ns and 8.1 to 12.3 cycles at 0.8888 ns.

We built the bench with the sign-off command's simulator options and ran it
from the repository's root, on the RTL and on a scratch copy of the RTL
outside the repository. In that copy the ``invalid_swap`` register has an
always block of its own whose reset condition a new parameter inverts, and
only ``u_pass0`` sets it. On the mutant the timed read fails first::

  MISMATCH 1 at 4479.373 ns (core cycle 5039):  read 008 (size 2, address phase 4457.373 ns,
    answer 4477.373 ns): hrdata expected 00000002 (bits ffffffff checked), seen 00000000
  MISMATCH 2 at 4483.373 ns (core cycle 5043): STATUS read 10.4 cycles after pass 0 swapped
    into an uncommitted bank (trial 0): expected OKAY 00000002, seen OKAY 00000000
  BENCH FAIL: 12 mismatches in test held_writes

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - RTL
     - pass 0 mutant
   * - ``+test=invalid_swap``, 0.8 ns
     - seeds 1 to 8 pass
     - fails, 12 mismatches
   * - ``+test=invalid_swap``, 0.8888 ns
     - seeds 1 to 8 pass
     - fails, 12 mismatches
   * - ``+test=held_writes``, 0.8 ns
     - seeds 1 to 8 pass, 7 us simulated
     - fails, 12 mismatches (passed without the test)
   * - ``+test=held_writes``, 0.8888 ns
     - seeds 1 to 8 pass, 8 us simulated
     - fails, 12 mismatches (passed without the test)

The run ``held_writes`` now simulates about 7.5 us instead of 4.3 us,
against a watchdog of 200 us, in 0.07 s. The 12 runs together took 2.2 s in
the sign-off command. The sign-off checks of lock, design, bench and mutants
then ran with the test in place::

  signoff run signoff/cfr_top.toml --only lock,design,bench,mutants --out build/signoff/top-mutants -j 4

  PASS  bench        16 of 16 items passed, 29 s
  PASS  mutants      2 of 2 items passed, 392 s
  29,all,caught,test=held_writes,"rtl/cfr_bank_control.sv:78: u_pass0.reset_n inverted in ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - extra bench
     - test in the top bench
   * - mutants, all
     - 29 of 30 (96.7%), 28 by the top bench alone
     - 29 of 30 (96.7%), all by the top bench
   * - mutants, control
     - 20 of 20 (100%)
     - 20 of 20 (100%)
   * - mutant 29
     - caught by ``trials=12``
     - caught by ``test=held_writes``
   * - runs with no mutant
     - 12 of the top bench and the extra bench's one passed
     - 12 of the top bench passed

Mutant 25 (pass 1's ``read_enable_stage17[0]`` stuck at 1) still survives.
This run was made in a working copy with no lock to compare, so the lock
check was not applicable, and the fast grade's and the ECO's configurations, the ECO bench
(whose patch of the top bench still applies, 82 lines lower) and the
gate-level runs were not run.
