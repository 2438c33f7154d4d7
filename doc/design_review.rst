Southport-CFR design review
===========================

Before design work began, the Southport-CFR plan was checked by working
concrete cases through it: back-to-back vectors, register writes and resets in
mid-traffic, hops during loading, and the area, latency and routing budgets.
Each row below is a fault that a case showed, with the fix now in the
specification and the test or run that covers it. Tests are named by the
plusargs of the pass testbench (``cfr_pass_tb``) and the top testbench
(``cfr_top_tb``), and runs by their record in ``runs/``. Results are kept in
the run table and its records.

Severity is high where a vector is corrected wrongly or an access is lost in
normal use, medium where it takes an unusual but legal sequence, and low where
only a budget or a definition was wrong.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - With vectors back to back, vector B's peak columns overwrote vector
       A's while A's pairs 5 to 7 were still being addressed, and pair 7
       took B's scalar because the lane read register was missing. Idle gaps
       hid it.
     - high
     - Every per-vector value used across the read window is captured once,
       one cycle before the window opens, and lives 8 cycles. The lane read
       register is in the pipeline.
     - ``cfr_pass_tb +test=back_to_back``, ``cfr_top_tb +test=workload``
   * - R2
     - T is used for longer than a vector period, so every write landed
       inside some vector. Raising T from 20,000 to 24,000 after a 22,000
       peak was chosen gave c = -2,000 and the peak grew. Enable and gain had
       the same fault.
     - high
     - Each pass captures T, T squared and the enable with pair 0, and the
       input stage captures the gain with ``tile_first``. A write applies
       from the next vector.
     - ``cfr_pass_tb +test=settings``, ``cfr_top_tb +test=r2_settings``
   * - R3
     - With ``hresetn`` synchronized again on the ``hclk`` side, a write in
       the first cycle after release got OKAY while the slave was still in
       reset and was lost.
     - high
     - The AHB front end uses ``hresetn`` directly. Each reset is
       synchronized into the other domain, clears that side's half of the
       bridge, and lasts long enough to cover it.
     - ``cfr_top_tb +test=r3_resets``
   * - R4
     - A pass output of +32,767 rounded to +8,192 and wrapped to -8,192 at
       the DAC.
     - medium
     - The output stage clamps to [-8192, 8191] in the rounding cycle.
     - ``cfr_top_tb +test=r4_full_scale``
   * - R5
     - The scalar path needed 6 to 8 stages after the last pair, not 5,
       which pushed the pass latency to 26 to 30.
     - medium
     - The scalar is formed for every element while the vector arrives, so
       only selection is left after pair 7. The read window may move later up
       to a cap of 24.
     - placed timing of the pass at SS (run ``pass-first-place``), and the
       latency of every ``cfr_pass_tb`` run, which sign-off holds to 26
   * - R6
     - A disabled pass or a malformed marked vector made no read and did not
       swap, so the passes' banks diverged and later writes were refused or
       hit a live bank.
     - medium
     - Every pass swaps at the marked vector's read-stage capture, enabled or
       not, well formed or not. A hop without ``first`` and ``valid`` is
       dropped at the ``tile_`` register and counted.
     - ``cfr_pass_tb +test=hop``, ``cfr_top_tb +test=r6_hop``
   * - R7
     - A hop after columns 0 to 7 of a bank were loaded put the half-loaded
       bank in use, and ERROR served as a busy signal in every hop window.
     - medium
     - Writes are held with wait states while a marker is in flight. ERROR is
       kept for a write to the active bank. A bank is used only after a
       commit, and a swap into an uncommitted bank bypasses and sets a sticky
       status bit.
     - ``cfr_top_tb +test=r7_hop_load``, ``cfr_pass_tb +test=banks``
   * - R8
     - The latency count left out one register per pass, so the margin to
       164 was smaller than stated.
     - low
     - Latency is counted in register stages from pins to pins: 22 per pass,
       6 at the top, 138 in all, 162 if every pass reached 26.
     - the latency of every run of both testbenches, which the benches
       hold to 22 and 138 and sign-off to 26 and 164
   * - R9
     - Utilization was ambiguous. Sign-off's utilisation_pct counts the
       macros and reads about 63% for the planned outline.
     - low
     - The specification defines utilization without the macros, and our
       floorplan check reports both figures.
     - floorplan check of ``make pass-check`` in CI, and the
       ``utilization_pass`` script on the final pass
   * - R10
     - No layer was given for the about 150 nets that cross the macro column
       west to east, and M5 is vertical.
     - low
     - The crossings use M6, and the load spine's drops use M5.
     - global routing of the pass in run ``pass-macro-grid``, which ended
       without overflow
   * - R11
     - The locked cell counts of 48,000 and 24,000 are twice the estimate.
     - none
     - Not changed. The sizes are estimates and synthesis settings alone
       move the count by half, so the locked figure is a ceiling. The
       pass's planned 24,000 stays and ``PEAKS`` is chosen against it. The
       top's plan was corrected to 6,000 after its first synthesis gave 5,349.
     - cell count of the first synthesis in run ``pass-first-place``

Resets, bridge and loading
--------------------------

The revised plan and the interface were then worked through in the same way,
with cases aimed at the resets, the bridge and the load rules.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - A synchronizer with asynchronous assertion fed synchronous-reset
       flops directly, so its assertion reached them at any point of the
       cycle and could leave them metastable or reset on different edges.
     - high
     - Two plain flops follow each synchronizer, so every flop it feeds sees
       assertion and release on a clock edge.
     - sign-off's crossings check, which holds ``core_rst_n`` to the reset
       scheme, and ``cfr_top_tb +test=r3_resets``
   * - S2
     - ``hresetn`` was described both as asynchronous and as used directly
       by the front end, which left its timing undefined.
     - medium
     - ``hresetn`` is released synchronously to ``hclk`` and timed with an
       input delay against ``hclk``. Only its copy in the core domain is
       synchronized.
     - the input delay of ``hresetn`` against ``hclk`` in the top's SDC
       (sign-off's sdc and constrained checks), and
       ``cfr_top_tb +test=r3_resets`` with its access in the first cycle
       after ``hresetn``
   * - S3
     - Markers closer together than the transit time kept a write held
       without end, which stalled the bus.
     - medium
     - A write or commit still held 160 core cycles after it reached the
       core domain gets ERROR and is not performed.
     - ``cfr_top_tb +test=hop_storm``
   * - S4
     - An ``hresetn`` pulse left a held write in the core half, and its
       answer completed a later, different access.
     - high
     - The core-domain copy of ``hresetn`` cancels a held write or commit.
     - ``cfr_top_tb +test=hreset_held_write``, part of the run
       ``+test=held_writes``
   * - S5
     - A commit during a hop reached some passes before the marker and
       others after it, so the passes disagreed on whether the new bank was
       usable.
     - medium
     - Commits are held while a marker is in flight, like operator writes.
     - ``cfr_top_tb +test=commit_hop``, part of the run ``+test=held_writes``
   * - S6
     - The rule for new pass settings did not say whether they applied to
       vectors already in flight between passes.
     - low
     - Settled per pass. A write applies from the first vector whose pair 0
       reaches that pass after the new value does, and a vector already past
       it keeps the old value.
     - ``cfr_top_tb +test=pass_settings`` (in the run ``+test=pass_rules``),
       by the rule in *Southport-CFR interface*, section "Outcomes where
       requests meet"

ECO
---

The plan of the ECO in the specification (section "ECO") was worked through
before it was built, bit by bit against the base netlist, with cases aimed at
ties, the saturation edges, reset, scan and the budgets. The last row was
found while building it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - The patched RTL added the rounding bit to the 19-bit truncated value,
       which wraps at 0x3FFFF, while the planned gates add it inside the
       21-bit subtract. No product reaches the wrap, but the equivalence
       proof leaves the product registers free, so the proof stayed
       inconclusive. With x = 0, t0 = 0x3FFFF and r0 = 1 the RTL gives
       0x7FFF and the gates 0x8000.
     - high
     - The patched correction is 20 bits wide, so the RTL computes exactly
       what the gates do.
     - the equivalence check of the own checks on the ECO revision
       (``make own-checks-eco``), and sign-off's equiv and rtl checks of
       ``cfr_pass_eco``
   * - E2
     - With the new cells in the ECO strip, 9 to 21 um west of the lanes and
       the output stage, and inverters on the round bits, the stage-20
       registers missed setup at SS: -115 ps by wire-load estimate, -236 ps
       at placement in the first trial.
     - high
     - The new cells stand beside their pins, the round flops are SDFHx4
       SLVT, the bit-0 column uses the round flops' inverted outputs
       directly with x[0] as the late input, and the four bit-0 full
       adders move to SLVT. The stage keeps 56.8 ps.
     - run ``eco-final``, and sign-off's slack check of ``cfr_pass_eco``
   * - E3
     - Component 1's bit-1 column is a NOR2 and an AOI21, not an XOR2 and
       an OR2, and the NOR2 gives the inverted carry. The plan's inverter
       would have put that carry in the wrong polarity (x = 100 with a tie
       on peak 0 gives 95, not 99).
     - medium
     - The script finds the bit-1 cells and matches each net that leaves
       them by its function, so each polarity gets its own replacement.
     - equivalence of the ECO netlist in full, and the ECO benches' rounding
       tests
   * - E4
     - Chain cells placed toward the strip load the stage-18 outputs that
       also feed the stage-19 adder (one stage-19 register fell from +49.9
       to about -55 ps). The plan also quoted 23 ps for stage 19, which is
       the stage-18 figure.
     - medium
     - Chain cells stand beside their operand flops. The stage-19 registers
       keep at least 34.6 ps.
     - run ``eco-final``
   * - E5
     - Both round flops of a lane went into the chain of its bit-10 flop, so
       chains 6 and 7 grew by four and the chains no longer stayed within
       one flop of each other.
     - medium
     - One round flop goes into each of the eight chains, so they hold 367
       or 368 flops, and stays on its lane's clock leaf. The hop out of each
       gets a buffer for hold.
     - the scan shift checks of the own checks on the ECO revision
   * - E6
     - The plan used the inverting majority cell, which the project's rules
       bar, and so undercounted the cells.
     - low
     - A full adder's carry output inverts where a chain changes polarity.
       124 cells are added in all, hold buffers included.
     - sign-off's frozen check of ``cfr_pass_eco`` (cells_added)
   * - E7
     - Taken in the polarity for which inverters exist, the bit-9 full
       adder's sum is the complement of bit 9, which the synthesized
       reference keeps true.
     - low
     - The carry into bit 9 is always made inverted, so the sum output is
       the true bit 9.
     - equivalence of the ECO netlist in full

Release 1.1 power plan
----------------------

The plan of release 1.1 in the specification (section "Power": the clock
gates, the port budgets' minimums, and threshold and size recovery) was worked
through against the RTL of release 1.0, its documents and run records, before
the RTL changed. The cases were a gated register across reset, a bank swap
with a read window open or closing, vectors back to back with no, one or two
peaks, bypass, scan shift and capture through a gated group, the enables'
setup at SS and hold at FF, the ECO's round flops next to a gated group, and a
port budget at its minimum.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - Recovery down to +15 ps of setup would take the room that the ECO
       needs: its rounding lengthens the paths into the lanes' stage-19
       sums by 13.6 ps and into the subtract stage's result by 23.9 ps
       (run ``eco-final``), and the ECO may add only 150 cells with the tree
       and placement frozen. Rebuilt without the ECO strip, the 1.0 RTL's
       pass left those registers only 17.7 and 26.2 ps, so the ECO would
       miss the goal at both.
     - high
     - While the layout is made, those registers take the clock's 25 ps of
       setup uncertainty plus 17 ps (stage 19) and 27 ps (stage 20), so that
       repair and recovery leave the ECO its room. Sign-off and the records
       time the constraints alone. The ECO runs on the recovered 1.1 base.
     - sign-off's timing of ``cfr_pass_eco`` and its goal of +15 ps, record
       ``power-recovery``
   * - P2
     - Mutants of power-only enables: a scalar unit's candidate flag stuck at
       1 loads every cycle, exactly as release 1.0 does, so no run of the
       locked benches can fail on it. Sign-off replaces such a mutant only
       when its proof decides that no output changes, which here needs the
       peak finder's invariant through the scalar units' multipliers. The
       pass already has three survivors (27 of 30), and the bar leaves room
       for one more.
     - medium
     - Sign-off's mutants were run on the gated RTL before it was
       integrated; the result stands in the record ``power-recovery``. A
       survivor can't get a better test while the benches are locked, so it
       would stay listed.
     - sign-off's mutants of ``cfr_pass``
   * - P3
     - The threshold stages' gate, opened by the pair-0 flags that the reset
       clears, stays shut when a reset falls between the capture of T and
       its stages: ``threshold_held`` takes T of the cancelled vector, and
       the three stages keep the old T where release 1.0 shows the new one.
       No output changes, but the register-by-register claim fails.
     - low
     - The gate opens from the capture's enable delayed through three flops
       without reset, like ``threshold_held`` itself. The scalar units are
       proved against release 1.0 together with the peak finder and the
       selection, since their own outputs differ for non-candidates by
       design.
     - the proof against release 1.0 (verification document, "Clock
       gates"), ``cfr_pass_tb +test=reset``
   * - P4
     - A minimum input delay above 0 fails sign-off's constraint check while
       the pass's sign-off configuration still gives 0 as the bound.
     - low
     - The configuration's port entries change with the constraints, and
       the driving side's minimum is written in both.
     - sign-off's sdc and timing checks of every level
   * - P5
     - The hold-buffer count cannot reach 500 from the port budgets alone:
       851 - 346 = 505.
     - low
     - The record counts every class after the change and says where the
       rest comes from.
     - the closure record of the 1.1 pass
   * - P6
     - The expected savings add up to 3.6 mW, which gives 6.95 mW, not the
       7.5 mW that the plan stated.
     - low
     - The plan states 3.6 mW less about 0.1 mW for the gates and their
       enable flops, about 7.0 mW.
     - sign-off's power run of the 1.1 pass

Release 1.2 spare cells
-----------------------

The plan of release 1.2 in the specification (sections "Spare cells" and, in
"ECO", "Metal-only change on the 1.2 base") was worked through against the
requirements, the 1.1 ECO's scripts and record, and a first placed trial of
the spares, before the metal-only stage was written. The cases were a spare
flop joining a leaf behind a lane's stage-19 clock gate, a used spare whose
tie stays connected, an unused spare's inputs after the ECO, a scan chain one
flop longer with its hop into the next pass, hold on a rewired scan hop, a
spare too far from its pins for the stage's setup, the metal fill that a
change of wiring disturbs, and the top's views of the ECO pass.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Each lane's group stood at its two bit-10 registers, but its carry
       chains read the 40 stage-18 flops of bits 0 to 9, which stand 23 to
       40 um away (up to 46 um). Each of 160 stage-18 outputs would gain a
       branch of that length, about 25 to 50 ps on the stage-19 paths, with
       no resizing left to win it back. The first metal-only trial showed it:
       lane 0.1's stage 19 fell from +63.3 to +10.4 ps at SS.
     - high
     - Each lane has two groups: the chain cells at the mean place of its
       stage-18 low bits, and the round flops and hop buffers at its bit-10
       pair. Each chain cell is taken nearest the cells that drive its
       inputs.
     - the closure record of the ECO pass (stage 19 at SS), record
       ``spare-cells``
   * - R2
     - Spare flops with a tied clock, in no chain, fail the project's own
       checks: the floorplan check gave 40 times "scan flop ... is in no
       chain", the check at the stop after placement 40 unclocked register
       pins, and the scan check of the netlist would fail the same way. The
       spares' supply pins were also unconnected, since the spare stage did
       not join them to the grid. Exempting spares by name would hide an
       unchained round flop, which keeps its spare name.
     - high
     - The spare stage joins every new cell to the supplies. The three
       checks pass a scan flop off the chains, and an unclocked register,
       only when it is a spare whose clock pin is still on a spare tie net;
       a used spare flop is held to every rule. Clocking and chaining the
       spare flops in the base, which the review proposed instead, would
       keep the clock tree and the chains out of the ECO, but the plan keeps
       them off until they are used, so it was not taken.
     - ``make pass-check`` and ``top-check`` on the 1.2 base; the fault
       ``eco_round_flop_unchained`` (a round flop left off its chain) still
       caught by the scan check
   * - R3
     - In the trial every spare flop had become an SDFHx1 of RVT: the
       repair after placement swapped 9,257 cells' thresholds and sized the
       flops, which were not yet dont_touch. The ECO then found no SDFHx4 of
       SLVT for a round flop.
     - high
     - Every spare is dont_touch from its creation; the flops give it up
       only while the clock tree is built, since a dont_touch flop stops the
       tree builder. Threshold recovery skips spares.
     - the ECO stage, which takes spares by master and stops when a group
       has none of the type it needs; the hand-off spare list
   * - R4
     - The bit-10 flops of all four lanes lie in chains 5 and 6, so "ahead of
       the chain flop nearest it" puts all eight round flops into two chains,
       and 1.1's "one per chain" rule needs four hops from the west half.
     - medium
     - A round flop joins the chain flop nearest itself, and a chain takes
       two round flops at most, so the eight go into four chains of the east
       half and no hop crosses the pass. The specification gives the chain
       lengths.
     - the scan check of the ECO pass (chain lengths), record ``spare-cells``
   * - R5
     - The 1.1 ECO's rerouted nets used every layer from M1 to M6, and the
       router also drew nets that the edit never touched, so "the layers that
       change are the masks" left nothing for the frozen layer list. The
       stage still removed the fill cells and ran detailed placement.
     - high
     - The metal-only stage keeps the fill and every cell, and keeps the
       wire of each net that only gains pins; only nets that lose a pin lose
       their wire. The changed layers are measured by sign-off's frozen check
       and every layer above them is held. Holding masks below M6 needs the
       router's top layer lowered, which redraws every net with wire above it
       (7,015 nets in a trial), so the change keeps M1 to M6 (listed as open).
       The configuration holds base_layers and the four cell counts at 0.
     - sign-off's frozen check and goals of ``cfr_pass_eco``; the fault
       ``eco_spare_moved``
   * - R6
     - The groups left no margin on some types that 1.1 used (OR2x2 2 of 2,
       XOR2 and XNOR2 2 of 2 in a component), and the ECO stage would then
       take a cell from another lane's group without saying so.
     - medium
     - One more OR2x2 and MAJx2 in each lane group, and XOR2, XNOR2 and FAx1
       in each component group. The stage takes spares from the group it
       works for only, and stops if that has none.
     - the ECO stage's record of spares used by group
   * - R7
     - Used spares keep their names, so the closure record, which finds the
       stage-19 registers by name, would leave the round flops out, and the
       frozen exception still named ``product_i[9]``.
     - medium
     - The closure record lists each lane's round flops by use (a spare flop
       of the lane's flop group whose clock has left the tie); the frozen
       exception names the spare flops.
     - the closure record of the ECO pass; sign-off's frozen check
   * - R8
     - The first stage took every tied pin of a used spare off its tie, so a
       pin that the function does not use would float; sign-off's proof reads
       an undriven pin as 0, like the tie, and would not see it.
     - medium
     - A pin leaves the tie only when it is connected. A base cell that the
       change no longer uses keeps its place with its inputs on the nearest
       spare tie net and its output open.
     - the fault ``eco_spare_left_tied`` (a used spare with an input left on
       its tie) for sign-off's equivalence
   * - R9
     - A round flop on its lane's bit-10 leaf: handled. ``product_i`` is on
       the stage-19 gate's clock, so the round flop loads in exactly the
       cycles of the product registers; the leaves take two to four more
       sinks.
     - none
     - none needed
     - sign-off's equivalence of ``cfr_pass_eco``
   * - R10
     - Hold on a rewired hop: the hop out of each round flop gets a spare
       buffer as in 1.1; the hop into it has none.
     - low
     - The hop into a round flop comes from a flop a few um away through the
       base's own wire; its hold is in the closure record.
     - the closure record of the ECO pass at FF
   * - R11
     - The leakage in the plan is the Liberty's default figure; with the
       spares' inputs low it is 3.0, 10.8 and 1.8 uW. Either way it is
       negligible.
     - low
     - The specification gives both.
     - specification, "What the spares cost"
   * - R12
     - Metal fill: the flow has none, only fill cells, which base_layers
       covers. Handled.
     - none
     - none needed
     - sign-off's frozen check
   * - R13
     - The top's views of the ECO pass: pins and abstract unchanged, the
       round flops sit inside chains, so the scan arcs stay. Handled.
     - none
     - none needed
     - sign-off's frozen check of ``cfr_top_eco``
   * - R14
     - At the top, a set could be seeded from a cell that global placement
       left over a pass, before the stage cells are pulled back to their
       sides.
     - low
     - A cell over a macro or pass does not seed a set.
     - the spare map of the top
   * - R15
     - The spare stage counts a window's logic after global placement and
       the spare map at the end: one top window held 32 cells at the stage
       and 44 at the end, so it got no set and the map failed.
     - medium
     - The stage places a set wherever 20 cells stand, half the map's
       threshold of 40.
     - the spare map of both levels

Release 1.3 speed grade
-----------------------

The plan of the 1.25 GHz grade in the specification (section "Speed grade
1.25 GHz") was worked through against the requirements, the interface and
budgets documents, the RTL, both constraint files and the first fast layouts,
before the grade was closed. The cases were a retimed stage that shifts a
per-vector register's capture, a hop whose bank swap at cycle 14 meets a
retimed read stage, the rounding ECO's spares after a lane changes, the
register bridge, the reset length and the held write's time-out at 800 ps,
hold on scan hops and macro inputs after upsizing, the top's ``dac_`` and
``tile_`` budgets, the IR drop sum, and the pass's port budgets. No retimed
stage is planned, so the first two cases hold as they are (the stage table and
the capture cycles do not depend on the period), and the ECO at the fast grade
takes 128 spares with no group short. The grade found the 62 ps that the 1.2
pass lacked at 800 ps, and 10 ps more for its goal, in synthesis at the
grade's period and in threshold and sizing, at a cost of 17% more logic
power, 2.4% more cell area and 8.4 points more SLVT at the pass
(specification, "Where the fast grade finds its time").

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - The fallback that the plan named, the scalar units' partial products
       moved into the idle cycles between 11 and 14, has no idle cycle for
       pair 7: its T x is formed at 12, its partial products at 13 and 14,
       and the scalar register loads at 17 for the first product at 18. One
       more scalar stage either loads the register without pair 7 or makes
       the first product read the previous vector's scalar, unless the read
       window, the capture and the bank swap move a cycle together, which
       makes a pass 23 cycles and the top 144.
     - medium
     - The specification no longer names that fallback. It says that a
       stage added to the scalar path moves the window, the capture and the
       swap together and costs a cycle a pass. The fast grade closed without
       it.
     - the fast levels' sign-off (no stage added)
   * - S2
     - The operator loading's hold window is a constant of 136 cycles, from
       a pass latency of 22. The specification let a pass grow to 24 cycles.
       At 24 the last pass swaps at 4 + 5 x 24 + 16 = 140 cycles, after the
       window, and would drop a write that the other passes perform, with
       an OKAY on the bus. This holds at both grades.
     - medium
     - No pass grows in release 1.3, and the latency stays 22 at both grades.
       The specification now ties the window to that latency: a pass that
       grows needs the window recomputed in the same change.
     - the top bench's hop and held-write tests at 22 cycles, both grades
   * - S3
     - The fast pass's closure record counted 514 hold buffers against the
       goal of 500 (426 at the standard grade): 161 on scan hops against 93
       and 68 on port paths against 19, while threshold recovery swapped
       4,787 cells back to LVT after hold repair.
     - medium
     - Setup repair had left launching flops and port buffers at SLVT or LVT
       with setup slack to spare. The clock tree stage now moves such cells
       on paths under the hold margin to a higher threshold before hold
       repair: 456 at the fast grade and 379 at the standard.
     - the closure record of both passes (run ``speed-grade``)
   * - S4
     - The fast pass's first sign-off run ended FAIL on its record check
       alone, since the run table had no row for it, and the record that the
       specification cites did not yet exist.
     - medium
     - The fast levels are run with ``--record`` and the record
       ``speed-grade`` is written.
     - sign-off's record check of the four fast levels
   * - S5
     - The interface document gave only the standard period, and called the
       40 ns reset 45 ``core_clk`` cycles, which is 36 ns at 800 ps.
     - low
     - The interface document now gives both grades: 40 ns is 50 cycles at
       800 ps, and the held write's time-out is 128 ns.
     - the top bench's reset tests at +period_ns=0.8
   * - S6
     - The budgets document derived the standard grade alone. At 800 ps a
       pass keeps 175 ps of the stream's boundary (263.8 at the standard
       grade) and the channel 425 ps, and the functional scan budget of
       355.52 ps a side leaves 64 ps for the wire between passes against
       153 ps. Nothing fails: the top's ``scan_out`` keeps +188 ps.
     - low
     - The budgets document gives the fast grade's splits.
     - the flat timing check at ``GRADE=fast``


Release 1.4 masks of the metal-only change
------------------------------------------

The plan of the ECO in five masks (specification, "Masks of the metal-only
change") was worked through against the spare-cells record, the ECO stage
and the specification, with the first routed layouts of both grades, before
the stage was closed. The cases were a net whose only reachable wire lies
above M3, a cut that leaves held wire on a pin of another net, stubs that
sign-off's routing, deck or extraction could read as faults, hold on the
longer low-layer routes and at the round flops' clock pins, scan hops across
the pass, and each rule of the plan against the scripts. No changed net was
left in parts or with floating wire, the upper layers V3 to M6 read the
same as the base's in both grades, every stub stays joined to its net, hold
kept 12.6 ps or more on the round flops' D, scan-in and scan-out hops at FF,
and the round flops stay in chains 4 to 7, two a chain, with no hop longer
than about 19 um.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - K1
     - Fast grade: lane 0.1's bit-9 adders reach their round flops 49 and
       51 um away, and on M3 in place of 1.3's M5 the sum nets read 0.36 ns
       of slew at the round flops' D at SS against 0.32 (1.3 read 0.319).
       Sign-off's electrical check failed.
     - high
     - A round flop more than 30 um from its bit-9 adder now gets a
       repeater beside the adder, a free MAJx2 of the lane's group with all
       three inputs on the sum (four in the fast grade, none in the
       standard). The specification gives the rule.
     - sign-off's electrical check of ``cfr_pass_fast_eco``
   * - K2
     - Standard grade: the branch from ``product_iq[9]`` of lane 0.1 to its
       bit-9 adder, 13 um on M2 and M3, took the register's load from 2.2 to
       6.6 fF, and the lane's stage-19 path fell from 45.2 to 11.8 ps on the
       flow's extraction (23.1 ps at sign-off), under the 15 ps that the
       flat timing check asks.
     - medium
     - The chains now take an operand from a buffer of the register's output
       where one stands (a hold buffer of a scan hop), and put the operands
       on the gates' lightest pins. The same path reads 20.7 ps and the
       pass 18.9 ps on the flow's extraction. Two attempts that did not help
       are in the record ``eco-masks``.
     - the flat timing check of the ECO revision, ``make closure``
   * - K3
     - The minimum-area repair brings back pruned wire that is checked only
       against the same net's lost pins, so it can short another net's new
       way into such a pin; an early fast build did, and the rounds then ran
       out. The plan did not describe the repair.
     - medium
     - The restored wire is now the first two widths of the pruned segment
       from the small shape, and the plan describes it. A short that it
       made would be a violation of the next round with no new wire to take
       out, so the stage stops; it is not passed over.
     - the rounds' rule check; the fast and standard builds restore 1 and 0
       pieces
   * - K4
     - The plan and the scripts disagreed: three rounds against four; tie
       nets routed again whole where the plan said they are not routed;
       the fast grade's passed-over spare absent from the plan; both round
       flops of a lane joining one clock leaf at one pin, which grows
       ``clknet_leaf_0__1072_`` by 22.7 um and moves its sinks' clocks 2 to
       4 ps; four retired OR2 cells in the fast grade, not two.
     - medium
     - The specification now gives four rounds, the tie-net rule, the
       passed-over spare with its cause, the shared clock branch and its
       cost, and both counts of retired cells.
     - sign-off's slack checks of both ECO passes
   * - K5
     - A retired cell's output kept a net with no load and no wire, where 1.3
       left the output open.
     - medium
     - Such an output is now left open as in 1.3 (two in the standard grade,
       four in the fast). Sign-off's structure check passes.
     - sign-off's structure check
   * - K6
     - Checks that could pass silently: the router's wiring faults were
       counted and not read (dead ends, overlaps, one loop and one tie a
       grade); a group of held wire with no pin would pass the open check;
       an empty edit record would route nothing and pass; files of earlier
       rounds stayed in the build folder.
     - low
     - The stage now lists every wiring fault in its log and the record
       gives them by kind (the dead ends are the stubs); a group of wire
       with no pin is an open; an edit record with no changed net or lost
       pin stops the stage; the round files are deleted first. The
       finishing stage still only reports slew, which sign-off judges.
     - the stage's own checks, each seen to stop the stage on a bad input
       (record ``eco-masks``)
   * - K7
     - The stage's guards were never seen to fail, and the new fault, which
       lets the router use M4, also widens the stage's own layer guard, so
       it tests sign-off's frozen check alone.
     - low
     - The guards against a piece on a held layer, a cut on a held layer, a
       net left in parts and violations left after the last round were each
       seen to stop the stage on a bad input (record ``eco-masks``). The
       fault stays as sign-off's test.
     - record ``eco-masks``
   * - K8
     - Sign-off's deck ran on 36 of the 98 windows of the pass, and may have
       missed the band that holds lane 1.1's round flops.
     - low
     - The router's checker runs over the whole pass in every round and
       finds nothing; the deck's sampling stays a listed weakness, as for
       the base.
     - the rounds' rule check
   * - K9
     - The plan's figures (355 changed nets, 99 with upper wire, 21 of
       those cut) came from the 1.3 trial.
     - low
     - The specification gives the figures of the 1.4 layouts of both
       grades.
     - record ``eco-masks``

Release 1.5 one-peak derivative
-------------------------------

The plan of the one-peak derivative (specification, "One-peak derivative",
and the interface's paragraphs "One-peak derivative" and "Load writes") was
worked through against the rest of both documents, the budgets and
integration documents, the records ``spare-cells``, ``eco-final``,
``eco-masks`` and ``release-1.4``, the RTL at ``PEAKS`` = 1, the flow's
settings and scripts, the ECO stage, the sign-off configurations and the
netlist of the first one-peak synthesis. The cases were two candidates and
two equal candidates in one vector, loading, swaps and STATUS with one read
lane, scan with eight shorter chains, the ECO with two lanes, the pins,
channels and straps of a shorter pass, IR drop and hold at the macros, every
script that names the two-peak pass or counts its macros, lanes, groups or
rows, and the choice of scalar units. As an example, take elements 3 and 11
both at 9,000 + j12,000 (magnitude 15,000) with T = 10,000. The first slot
takes element 3 at edge 4 and keeps it at edge 8, where element 11 only
equals it, and the scalar of element 3 is captured at edge 17 as peak 0.
Benches, a copy of the ``finder_select`` proof at one peak and one trial
synthesis were run for the review; the layouts came after it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - P1
     - ``make PEAKS=1 pass-synth`` wrote the two-peak pass into the
       derivative's folder: no define reached synthesis, and the make
       includes and layout settings named ``cfr_pass`` and ``cfr_top``.
     - high
     - Synthesis and the equivalence reference take the product's defines,
       make names the modules ``PASS_MODULE`` and ``TOP_MODULE``, and the
       layout settings read the product from ``CFR_PEAKS``.
     - ``make PEAKS=1 pass-synth`` writing ``cfr_pass_p1``; sign-off's rtl
       and equiv checks of ``cfr_pass_p1`` (record ``p1-derivative``)
   * - P2
     - Neither bench built for the derivative (module name and ``PEAKS``
       fixed), and the rounding runs of both benches place two peaks.
     - high
     - The benches take the module and ``PEAKS`` from ``CFR_ONE_PEAK``, and
       the rounding sets get a one-peak form. CI runs the bench checks of
       both one-peak levels.
     - sign-off's bench checks of ``cfr_pass_p1`` and ``cfr_top_p1``
   * - P3
     - The plan said synthesis drops the second slot, but 76 of its flops
       stayed live: the first slot's "keep second" reads the second slot.
     - medium
     - With ``PEAKS`` = 1 the first slot's "keep second" returns the first
       slot, so no second-slot register stays; the two-peak netlists are
       unchanged byte for byte.
     - the register record of the one-peak synthesis (1,922 registers)
   * - P4
     - The tracker's one-peak gate enable had no proof.
     - medium
     - ``finder_select_p1`` and ``assembly_p1`` prove the one-peak finder,
       unit and selection against release 1.0, with wrong-gate copies.
     - ``make gate-proof`` and ``make gate-proof-bad``
   * - P5
     - The ECO stage took lanes 1.0 and 1.1 and a two-peak bit-0 full adder,
       which the one-peak netlist lacks: it folds the constant 1 of x + ~t0 +
       1 into bit 0 as an OR2 carry and an AO21 sum.
     - high
     - The stage takes the lanes from ``PEAKS``, and with one peak the round
       flop's inverted output takes the place of the constant 1 in the bit-0
       column (one XNOR2, one MAJx2 and one inverter a component).
     - the ECO stage on ``cfr_pass_p1``; sign-off's equiv and faults of
       ``cfr_pass_p1_eco``
   * - P6
     - No sign-off configuration or design description for the ECO revision
       of the derivative.
     - medium
     - ``cfr_pass_p1_eco`` and ``cfr_top_p1_eco`` with the two-peak ECO's
       frozen layers, goals and faults; ``eco-sources`` writes their
       descriptions.
     - sign-off of both one-peak ECO levels
   * - P7
     - The stage passed over a spare by name, one list a grade, so a new
       layout met a shut-in spare only when routing stopped on it.
     - low
     - The edit asks, for each spare it would take, whether every pin it
       joins keeps a free via landing under the held wiring, the tie net's
       own cut included, and passes over one that does not.
     - the edit's record of passed-over spares at every ECO level
   * - P8
     - The pass kept the two-peak outline (489 rows of 1,218 sites) and a
       column of five macros.
     - medium
     - The fixed outline stays with the two-peak product; the derivative's
       comes from its netlist, and the column and macro counts from the
       instances.
     - ``make PEAKS=1 pass-check``; ``utilization_pass``
   * - P9
     - About twenty places in the make includes, scripts and checks named
       ``cfr_pass`` or ``cfr_top``, and the hand-off would have named the
       derivative's views as the two-peak ones.
     - medium
     - Each takes the module names from make or from the settings.
     - ``make PEAKS=1 layouts``, ``own-checks`` and ``handoff``
   * - P10
     - The closure stage skipped its ECO-point figures and hold-buffer count
       for any design but ``cfr_pass``.
     - medium
     - The stage tells the pass by its level, and a missing report fails.
     - ``make PEAKS=1 closure``
   * - P11
     - The plan kept both scalar units, although the larger candidate of a
       pair can be chosen in stage 2 beside the keys. Each unit is about
       5,000 cells, 27% of the first one-peak netlist.
     - medium
     - One unit with ``CHOOSE``: the stage-2 flag picks the pair's larger
       candidate, the unit carries both elements through stages 1 and 2 and
       keeps that one. The pass falls from 18,526 to 13,339 cells, the
       planned size is corrected to 14,000, and the stage table stays.
     - ``assembly_p1``; the benches at one peak; the first synthesis
   * - P12
     - The interface's rounding figures counted four lanes, and ID reads the
       same in both products.
     - low
     - The interface gives the one-peak figures (0 or 1 before saturation)
       and says that ID does not tell the products apart.
     - the rounding runs at one peak
   * - P13
     - The top's outline was given only roughly, and the integration notes
       said nothing of the derivative.
     - low
     - The specification gives core and die from the floorplan scripts, and
       the integration notes get a part on the derivative.
     - the floorplan records of both one-peak levels
   * - P14
     - Lint warned of a module name that differs from its file at the
       derivative's module lines.
     - low
     - A waiver on those lines, with its reason.
     - lint with ``CFR_ONE_PEAK``
   * - P15
     - Loading, swaps and STATUS with one read lane.
     - none
     - No register, address bit or port names a lane; every pass writes its
       one copy of the named bank, and the rules of dropped writes hold.
     - the bank and hop runs of both benches at one peak
   * - P16
     - Two candidates and equal candidates.
     - none
     - The first slot keeps the larger key and, between equal keys, the
       earlier element, within a pair and across pairs.
     - ``cfr_pass_tb +test=corners`` at one peak
   * - P17
     - Scan with eight chains of about 240 flops a pass and the mode change
       back.
     - none
     - The stitching reads no count or name, and the clock gates' test
       enables and the reset bypass are the product's.
     - the scan shift checks of both one-peak levels
   * - P18
     - Pins, channels, spine and straps over the shorter pass.
     - none
     - The top's floorplan and grid take the pass step, pin heights and
       strap places from the pass's view.
     - the top's floorplan check and ``channels_top`` at one peak
   * - P19
     - IR drop with three macros over a smaller core, and hold at the macros'
       inputs.
     - none
     - The delay line keeps its macro straps, and the pass draws 10 mW of
       macro power against 16.
     - sign-off's ir and slack checks of both one-peak levels; ``ir_sum``
