# Southport-CFR

Southport-CFR is the spatial crest-factor reducer of one 16-element tile of a direct-radiating-array
transmit chip. It takes the beamformed stream at two complex 16-bit elements per cycle (one vector
every 8 cycles at 1.125 GHz, or at 1.25 GHz in the fast grade), and in each of six identical passes cancels the two largest peaks above
a threshold with corrections that lie in the null space of the active beams, so the clipping noise is
not radiated toward users as long as no pass saturates a sum. The top adds the input gain, an AHB-Lite register port on the 250 MHz
fabric clock, operator loading, and rounding to 14 bits for the DAC serializer. It is built in ASAP7
as six hardened `cfr_pass` partitions (four operator SRAMs and one delay-line register file each) in
a row under `cfr_top`. A one-peak derivative, `cfr_pass_p1` under `cfr_top_p1`, cancels one peak a pass
with three SRAMs a pass, from the same sources.

![Routed top level: six passes in a row, input stage west, DAC stage east, register band north](doc/images/cfr_top.png)

## Targets and results

Release 1.6. The pass's scan chain ports now keep the 40% of a chain hop that the budgets document
derives for each side: their maximum external delay is 60% of the period (6.0 ns in shift, 533.28 ps
in func at both grades), where release 1.5 set 40% and so let each pass take 60% (budgets document,
section "Pass"; record `scan-chain-budgets`). The flow's placement is timing driven, so all twelve
layouts are new from global placement on. Two scripts changed with them: the ECO's subtract reads
x[0] from the inverter that already drives it to the output stage, because on the new standard-grade
layout the delay line's flop could not drive the new gates over that distance, and a generic spare
set is seeded where all of its cells stay inside their window, because one fast-grade set spilled
three cells into the next window. Nothing else changes: the RTL, benches, model, limits, floorplan
and spare plan are release 1.5's, and synthesis gives release 1.5's pass netlists byte for byte.

The two-peak product comes in two speed grades from one RTL and one floorplan: the standard grade at
1.125 GHz, which is the released product, and a fast grade at 1.25 GHz for a panel with wider bandwidth
(specification, section "Speed grade 1.25 GHz"; integration notes, "Speed grades"). Each grade has both
revisions: the base truncates the lane products, the ECO revision rounds them, made from the base's
spare cells by a change of connections alone in five masks, M1, V1, M2, V2 and M3; every other wire of
the pass stays as it is (specification, "Masks of the metal-only change"; records `eco-masks` and
`scan-chain-budgets`). A one-peak derivative (`PEAKS` = 1) is built from the same sources with
`CFR_ONE_PEAK` defined (specification, "One-peak derivative"; integration notes, "One-peak
derivative"; record `p1-derivative`).

All twelve levels give SIGNOFF PASS in sign-off runs with `--record`, one level at a time, on the
layouts that `make` builds at commit 4f04a29, and the project's own scripts pass 15 of 15 on each
of the six revisions (record `scan-chain-budgets`). Those runs came from several `make` calls as the
layouts were fixed; no single `make signoff --release` of this release has run yet. Release 1.5
stands at commit 6c1dbc1 (its release run of 0b62e8a passed at every level, record `release-1.5`),
and the record `scan-chain-budgets` compares its figures with these. Timing of a top reads the
passes through their Liberty views, and the flat rows time both levels together. Timing and power
through the SRAMs rest on their typical-only views, so they are estimates.

Standard grade, 1.125 GHz:

| target | limit | `cfr_pass` | `cfr_top` | `cfr_pass_eco` | `cfr_top_eco` |
|---|---|---|---|---|---|
| core clock 1.125 GHz, setup at SS with OCV | slack >= 0; goal: +15 ps | +27.7 ps | +72.6 ps (flat: +20.1 ps) | +24.4 ps | +72.6 ps (flat: +18.2 ps) |
| hold at FF (and SS, TT) | slack >= 0 | +9.8 ps | +9.8 ps (flat: +9.5 ps) | +8.7 ps | +9.8 ps (flat: +9.5 ps) |
| fabric clock 250 MHz, asynchronous | slack >= 0 | | +1,609.7 ps (flow's extraction) | | as base |
| scan shift 100 MHz, setup at SS | slack >= 0 | +3,762 ps | +523.5 ps | +3,742 ps | +523.5 ps |
| latency, fixed; throughput | at most 26 a pass, 164 in all; one vector every 8 cycles | 22 cycles; 8 | 138 cycles; 8 | 22; 8 | 138; 8 |
| pass logic power at SS, workload run (`power_mw - macro_power_mw`) | goal: at most 8.5 mW | 6.43 mW | | 6.48 mW | |
| power at SS, workload run | (no limit) | 41.30 mW | 251.1 mW | 41.35 mW | 251.4 mW |
| hold buffers (closure record; no spare counts) | goal: at most 500 a pass | 442 | 376; 3,028 in the chip | | |
| SLVT share | at most 32% | 11.7% | 9.9% | | |
| cells | about 24,000 a pass, 6,000 top (planned) | 22,817 synthesized, 25,611 placed | 5,299 synthesized, 9,337 placed; 163,003 placed in all | 22,767 synthesized (patched RTL) | |
| pass utilization (cells over the core less macros) | 54% | 54.4%; cell area 3,745.0 um2 | | same | |
| static IR drop, per rail, both levels added | within 3% | 1.04% (limit 2%) | 0.53% (limit 1%); sum 1.56% VDD, 1.53% VSS | 1.04% | sum as base |
| ECO: cells added, removed, moved, resized | goals: 0 each | | | 0, 0, 0, 0; 131 spares used; 359 nets routed again; 5 masks (M1, V1, M2, V2, M3) | 0 |

Fast grade, 1.25 GHz (the same limits but for the period, the macros' power for IR drop and a setup
goal of +10 ps):

| target | limit | `cfr_pass_fast` | `cfr_top_fast` | `cfr_pass_fast_eco` | `cfr_top_fast_eco` |
|---|---|---|---|---|---|
| core clock 1.25 GHz, setup at SS with OCV | slack >= 0; goal: +10 ps | +23.9 ps | +59.7 ps (flat: +20.1 ps) | +24.0 ps | +59.7 ps (flat: +19.9 ps) |
| hold at FF (and SS, TT) | slack >= 0 | +9.9 ps | +9.7 ps (flat: +5.1 ps) | +9.9 ps | +9.5 ps (flat: +5.1 ps) |
| fabric clock 250 MHz | slack >= 0 | | +1,608.0 ps (flow's extraction) | | as base |
| scan shift 100 MHz, setup at SS | slack >= 0 | +3,771 ps | +432.8 ps | +3,759 ps | +432.8 ps |
| latency; throughput | as above | 22 cycles; 8 | 138 cycles; 8 | 22; 8 | 138; 8 |
| pass logic power at SS, workload run | goal: at most 8.5 mW | 7.57 mW | | 7.62 mW | |
| power at SS, workload run | (no limit) | 46.24 mW | 281.2 mW | 46.29 mW | 281.5 mW |
| hold buffers (closure record) | goal: at most 500 a pass | 443 | 400; 3,058 in the chip | | |
| SLVT share | at most 32% | 20.7% | 14.1% | | |
| cells | as above | 23,447 synthesized, 26,391 placed | 5,530 synthesized, 9,729 placed; 168,075 placed in all | 23,368 synthesized (patched RTL) | |
| pass utilization | 54% | 55.6%; cell area 3,833.7 um2 | | same | |
| static IR drop, both levels added | within 3% | 1.15% (limit 2%) | 0.61% (limit 1%); sum 1.73% VDD, 1.72% VSS | 1.15% | sum as base |
| ECO: cells added, removed, moved, resized | goals: 0 each | | | 0, 0, 0, 0; 136 spares used; 365 nets routed again; 5 masks (M1, V1, M2, V2, M3) | 0 |
| top bench at 0.8 ns and its gate-level runs | pass | | 12 of 12 runs, and 24 of 24 on the netlists | | the same |
| coverage, lines and branches; mutants, all and control | at least 90%, 85%, 70% | | 99.8%, 99.6%; 29 of 30, 20 of 20 | | 99.8%, 99.6%; 29 of 30, 20 of 20 |

At both grades and revisions: the port budgets, uncertainty and port delays stand in the constraints,
the outline is 67.9 x 134.2 um (9,115.8 um2) a pass and 467.8 x 154.2 um (72,121 um2) at the top,
routing uses M2-M6 in the pass and M2-M7 at the top, the channels between passes are 8.0 um (at most
12), the chip holds 30 SRAMs, 5 a pass, DRC, LVS and the router report 0, the spares are 536
and 60 tie cells a pass and 165 and 15 at the top (176 and 16 at the fast grade's top), the ECO
changes five masks (M1, V1, M2, V2, M3) and holds V3-V9 and M4-M9, and coverage and mutants of the shared RTL are 98.9%/98.5% lines/branches and 27 of
30 and 20 of 20 at the pass, 99.8%/99.6% and 29 of 30 and 20 of 20 at the top, by the project's benches
alone, which is what binds at a release, at both grades.

One-peak derivative, 1.125 GHz (the standard grade's limits and goals, cell ceilings of 40,000 a pass and
24,000 at the top, and a goal of logic power of at most 6.28 mW, release 1.5's two-peak pass); the
two-peak pass's figures are given for comparison:

| target | limit | `cfr_pass_p1` | `cfr_top_p1` | `cfr_pass_p1_eco` | `cfr_top_p1_eco` | `cfr_pass` (two-peak) |
|---|---|---|---|---|---|---|
| core clock 1.125 GHz, setup at SS with OCV | slack >= 0; goal: +15 ps | +27.3 ps | +86.2 ps (flat: +20.2 ps) | +27.3 ps | +86.2 ps (flat: +20.2 ps) | +27.7 ps |
| hold at FF (and SS, TT) | slack >= 0 | +7.9 ps | +10.7 ps (flat: +7.6 ps) | +7.9 ps | +10.7 ps (flat: +7.7 ps) | +9.8 ps |
| scan shift 100 MHz, setup at SS | slack >= 0 | +3,750 ps | +549.8 ps | +3,749 ps | +549.8 ps | +3,762 ps |
| latency, fixed; throughput | at most 26 a pass, 164 in all; one vector every 8 cycles | 22 cycles; 8 | 138 cycles; 8 | 22; 8 | 138; 8 | 22 cycles; 8 |
| pass logic power at SS, workload run | goal: at most 6.28 mW | 5.22 mW | | 5.25 mW | | 6.43 mW |
| power at SS, workload run | (no limit) | 27.76 mW | 169.9 mW | 27.79 mW | 170.1 mW | 41.30 mW |
| hold buffers (closure record) | goal: at most 500 a pass | 383 | 247; 2,545 in the chip | | | 442 |
| SLVT share | at most 32% | 11.9% | 13.5% | | | 11.7% |
| cells | 14,000 a pass (corrected from about 19,700), 6,000 top (planned) | 13,336 synthesized, 15,071 placed | 5,285 synthesized, 9,177 placed; 85,219 synthesized in all | 13,323 synthesized (patched RTL) | | 22,817 synthesized, 25,611 placed |
| pass utilization (cells over the core less macros) | 54% | 54.4%; cell area 2,217.5 um2 | | same | | 54.4%; 3,745.0 um2 |
| outline (die) | follows from 54% | 52.6 x 103.4 um (5,439 um2) | 378.9 x 123.4 um (46,755 um2) | same | same | 67.9 x 134.2 um (9,116 um2) |
| static IR drop, per rail, both levels added | within 3% | 1.05% (limit 2%) | 0.65% (limit 1%); sum 1.70% VDD, 1.56% VSS | 1.05% | 0.65%; sum as base | 1.04% |
| ECO: cells added, removed, moved, resized | goals: 0 each | | | 0, 0, 0, 0; 60 spares used; 187 nets routed again; 5 masks (M1, V1, M2, V2, M3) | 0 | 0, 0, 0, 0; 131 spares (ECO pass) |
| coverage, lines and branches; mutants, all and control | at least 90%, 85%; 26 of 30, 14 of 20 | 98.9%, 98.5%; 26 of 30, 19 of 20 | 99.8%, 99.6%; 28 of 30, 20 of 20 | as base | as base | 98.9%, 98.5%; 27 of 30, 20 of 20 |

The derivative's chip holds 18 SRAMs, 3 a pass, routes M2-M6 in the pass and M2-M7 at the top with
channels of 8.0 um, and DRC, LVS and the router report 0. Against the two-peak pass it has 42% fewer
synthesized cells, 41% less cell area, 40% less die area and 19% less logic power.

![Routed one-peak pass cfr_pass_p1: the column of three macros west of centre, lanes and output stage east](doc/images/cfr_pass_p1.png)

What the fast grade costs at the pass, against the standard grade on the same commit: logic power
+17.6% (the clock alone gives +11%), leakage +17.0%, cell area +2.4%, 2.8% more cells after synthesis,
SLVT 20.7% against 11.7%, and one more hold buffer (443 against 442). It found its 62 ps (and 10 ps for
the goal) in synthesis at 800 ps and in threshold and sizing, with no change to the RTL, the stage
table, the clock tree or the floorplan (record `speed-grade`).

## Status

| item | state |
|---|---|
| specification, interface, budgets, review table | written; the budgets document derives the chain ports' 60% external delay (section "Pass"); the one-peak derivative's plan and its review stand in the specification ("One-peak derivative") and the review table ("Release 1.5 one-peak derivative", P1 to P19), the five-mask ECO's in "Masks of the metal-only change" and "Release 1.4 masks of the metal-only change" (K1 to K9), the fast grade's in "Speed grade 1.25 GHz" and "Release 1.3 speed grade" |
| standard grade: `cfr_pass`, `cfr_top`, `cfr_pass_eco`, `cfr_top_eco` | SIGNOFF PASS with `--record` (base levels at commit c119720, ECO levels at 387ffa0, on the layouts that `make` builds at 4f04a29); the ECO pass's faults are caught (ties rounded downward, a spare moved, a used spare left on its tie, the routing let onto M4) |
| fast grade: `cfr_pass_fast`, `cfr_top_fast`, `cfr_pass_fast_eco`, `cfr_top_fast_eco` | SIGNOFF PASS with `--record` at commit 4f04a29, with the same ECO faults declared and caught. The fast tops run the top bench, its gate-level runs, coverage and mutants at 0.8 ns |
| one-peak derivative: `cfr_pass_p1`, `cfr_top_p1`, `cfr_pass_p1_eco`, `cfr_top_p1_eco` | SIGNOFF PASS with `--record` at commit 387ffa0, with the two-peak ECO pass's faults declared and caught |
| ECO masks | five at every ECO pass, M1, V1, M2, V2 and M3: sign-off's frozen check holds the base layers, clock tree, ports, pins, pin order, outline and V3 to V9 and M4 to M9, and a run of it with every metal and via layer held fails on those five layers alone at all three ECO passes (record `scan-chain-budgets`). The edit chooses its spares by query on the held wiring and passes over one at each level (`spare_lane00_24_MAJx2`, pins A and C, at the standard grade, `spare_comp1_0_XOR2x1`, pin Y, at the fast grade and `spare_lane00_21_MAJx2`, pin A, at one peak) |
| goals | standard: logic power 6.43 mW against 8.5, setup +27.7 ps, +24.4 ps at the ECO pass and +20.1 ps flat (+18.2 ps for the ECO revision) against +15, hold +9.8 ps and +9.5 ps flat, 442 hold buffers against 500, ECO cell counts 0: met. Fast: logic power 7.57 mW against 8.5, setup +23.9 ps, +24.0 ps at the ECO pass and +20.1 ps flat (+19.9 ps for the ECO revision) against +10, hold +9.9 ps and +5.1 ps flat, 443 hold buffers, ECO cell counts 0: met. One-peak: logic power 5.22 mW against 6.28, setup +27.3 ps and +20.2 ps flat against +15, hold +7.9 ps and +7.6 ps flat, 383 hold buffers, ECO cell counts 0: met |
| global routing | every final congestion report is 0. The main pass ends clean at `cfr_top`, `cfr_top_fast` and `cfr_pass_p1`; it ends 1 track over on 1 edge at `cfr_pass` and 2 tracks over on 2 edges at `cfr_pass_fast`, which one extra round clears, and 12 tracks over on 6 edges at `cfr_top_p1`, which 20 extra rounds clear with two clock leaves giving up their wide-spacing rule (record `scan-chain-budgets`). The ECO's own routing session leaves the router's checker at 0 in its second round at all three ECO passes |
| own scripts (scan shift, four-state reset, flat timing, SLVT, utilization, channels, IR sum, equivalence, spare map) | 15 of 15 on each revision of each grade and of the one-peak derivative (`make own-checks`, `make own-checks-eco`, with `GRADE=fast` for the fast grade and `PEAKS=1` for the derivative) |
| hand-off views | built by `make handoff` into `build/handoff/`, by `make handoff GRADE=fast` into `build/handoff_fast/` and by `make handoff PEAKS=1` into `build/handoff_p1/` (views named `cfr_pass_p1` and `cfr_top_p1`), each with the base and ECO revisions, both levels' views and SDC by mode, spare lists and a list of its files |
| benches | unchanged since release 1.5: they take `PEAKS` and the module under test from the design's `CFR_ONE_PEAK` (commit dc60db5), and `signoff lock` passes (15 locked files). They differ from release 1.2's by two changes alone: a complete coefficient search where the rounding sets' 400 random draws miss (record `coefficient-search`), and `+test=invalid_swap` in the top bench, run as the last test of `+test=held_writes` because sign-off takes at most 12 runs (record `top-mutant-invalid-swap`) |
| `signoff/pending` | none: the file is gone |
| CI (`.ci/run`, which runs `make ci`) | passes on a fresh clone of commit 4f04a29 with an empty HOME, all eight steps (the fast pass's placement, stop checks, equivalence proof and early sign-off, the one-peak bench runs and the one-peak pass's placement, stop checks and equivalence proof among them), in 12.9 minutes at the lowest priority beside sign-off runs, within the 20-minute aim (record `scan-chain-budgets`) |
| `make signoff SIGNOFF_FLAGS=--release` from a fresh clone | not run for release 1.6. The record runs above came from several `make` calls, one level at a time, as the ECO stage and the spare stage were fixed. Release 1.5's run of 0b62e8a passed at all twelve levels (record `release-1.5`) |

Known weaknesses, each written down in its run record:

- No single `make signoff SIGNOFF_FLAGS=--release` of release 1.6 has run: its levels passed in sign-off
  runs with `--record`, one at a time, from several `make` calls (record `scan-chain-budgets`).
- At the fast grade the chain ports' budget binds in the ECO revision. The path to `scan_out[5]`
  starts at a flop whose clock comes 28.6 ps after the pass's mean arrival, and the ECO's lane chain
  adds a load to it: in the flow's timing, counted from the mean arrival, it takes 245.8 ps of the
  241.7 ps that the pass keeps (232.0 ps in the base). Sign-off passes it, at +24.0 ps for the level,
  because the register that marks the mean in its timing (`g_peak[1].g_lane[0].u_lane.product_qq[3]`)
  shares the launching flop's clock branch and earns common-path credit; a session of the flow at SS
  alone picks another register and gives 6.7 ps (record `scan-chain-budgets`).
- The ECO's routing leaves, by design, open stubs of held wire where nets lost pins (11 nets and
  11.6 um at the standard grade, 8 nets and 16.1 um at the fast grade, 5 nets and 2.6 um at one
  peak), which are timed with their capacitance, and the router's wiring check counts them as dead
  ends (48, 34 and 12); sign-off's routing check passes them (record `eco-masks`).
- The ECO's query for shut-in spares is the project's own geometric model of a via landing (a free M2
  track over an M1 pin, a free M3 track over an M2 pin, with the wires cut so far as the cuts leave
  them), not the router's pin access, and it keeps each answer for the rest of the edit, so a spare
  that it found shut in stays passed over even after later cuts (records `p1-derivative` and
  `scan-chain-budgets`). A spare that it lets through and the router cannot reach still stops the stage.
- In the flow's final reports the ECO passes keep 18.2 ps (standard), 19.9 ps (fast) and 20.6 ps (one
  peak) of setup, against 20.1, 20.1 and 21.0 ps at the base.
- The fast pass's utilization is 55.6% against the planned 54% (54.4% at the standard grade): the same
  outline holds 2.4% more cell area.
- The scalar units' clock gates are exact only at the pass's outputs; the proof against release 1.0
  passes with the multipliers as uninterpreted functions, from any pair of states that meets its
  invariant (that reset reaches such a state is not proved). The gates' enables stuck on change only
  power: the top's mutants leave one such survivor (`read_enable_stage17` stuck at 1).
- Surviving mutants: three in the pass's clamp of the scaled product, which no legal input can reach,
  and at the top `read_enable_stage17` stuck at 1. At one peak the pass keeps 26 of 30, exactly the
  bar: besides the clamp, `first_code[0]` stuck at 1 changes no output at one peak (it turns "keep
  first" into "keep second" and "take even" into "take odd", which are the same there), and the top's
  two are `held_first[8]` of pass 1, loaded only at a pair 0 with no candidate, and `read_enable_stage17`.
- The one-peak top's global routing ends its main pass 12 tracks over on 6 edges; 20 extra rounds
  clear them, two clock leaves give up their wide-spacing rule, and the final congestion report is 0.
  The standard pass's main pass ends 1 track over on 1 edge and the fast pass's 2 tracks over on 2
  edges, each cleared in one extra round (record `scan-chain-budgets`).
- The one-peak pass's spare windows depend on where its column stands: the column sits 0.7 um further
  east than the two-peak share so that its hold band lies whole in one window, and its spare stage
  seeds a set from 10 cells (record `p1-derivative`).
- The one-peak clock-gate proof `assembly_p1` checks its own copy of the one-peak wiring, which matches
  the pass's by reading; the one-peak bank control and lanes are in no proof.
- Sign-off's proof of each final netlist against the RTL leaves some compare points to random
  simulation. The own checks prove both final netlists of each revision equal to their RTL in full,
  with scan held off; at the top, glitches on clocks and resets are not looked for.
- The top bench's bus master, called at each falling `hclk` edge, assigns with `=` what other blocks
  read on the same edge. The simulator's own build orders those differently from sign-off's, so its
  random stream drifts from sign-off's at a given seed; bench runs that must match sign-off use
  sign-off's build (record `coefficient-search`). The bench keeps the race, because it is frozen apart
  from the two changes in the status table.
- Both rounding tests run at T = 0 and again at one threshold above zero, and reach the saturation
  edges and the largest product only at 0. The top bench sees the saturation edges only through the
  DAC's 14 bits.
- The top's `scan_en` tree to the passes is held to the 500 ps that the budgets give it only by the
  budgets document; the top's flow times the path end to end through the pass's view.
- The kit has no antenna rules and no LVS deck. LVS traces metal to the cells' pins and extracts no
  device, and the DRC deck runs on a sample of windows (36 of the pass's 98), so it may not see every
  window that the ECO changed; the router's checker covers the whole pass.
- The two SRAMs have only typical timing views and no layout, so their timing, power and IR share
  are estimates, and the GDS holds them as empty cells.

## Building

The project needs the sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst) (with their versions and the step
that each runs), OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. Builds go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench checks of both levels (with mutants and coverage), bench checks of the ECO revision's patched copy and every run of its benches in `+base` mode on the base RTL, the pass flow to placement with its stop checks and equivalence proof, the top placed on views estimated from the placed pass, the early sign-off of both placed levels, the fast grade's pass to placement with its stop checks, equivalence proof and early sign-off, the bench runs of both one-peak levels, and the one-peak pass to placement with its stop checks and equivalence proof |
| `make layouts` | both levels of the base revision from synthesis to GDS and views (about 4 minutes on 15 cores); every target takes `GRADE=fast` for the 1.25 GHz grade, which builds in `build/cfr_pass_fast` and so on, and `PEAKS=1` for the one-peak derivative, in `build/cfr_pass_p1` and so on |
| `make eco-layouts` | the ECO revision: the patched sources, their synthesis, the metal-only ECO stages on the routed base pass, the ECO pass's GDS and views, and the ECO top's GDS and views (about 2 minutes) |
| `make eco-bench`, `make eco-bench-base` | sign-off's bench checks of the ECO revision's patched copy, and every run of the copied benches in `+base` mode on the base RTL (the second is part of the first) |
| `make handoff` | the hand-off folders of both revisions, `build/handoff/base` and `build/handoff/eco` (`build/handoff_fast/` with `GRADE=fast`, `build/handoff_p1/` with `PEAKS=1`), with each level's spare list |
| `make doc-images` | copies the small routed pictures and the ECO region's picture into `doc/images`, named by level (`GRADE=fast` gives `cfr_pass_fast.png` and so on) |
| `make signoff` | for each grade of the two-peak product and then for the one-peak derivative: both revisions' layouts, then the whole sign-off of its four levels (`cfr_pass`, `cfr_top`, `cfr_pass_eco`, `cfr_top_eco`, the same with `_fast`, and with `_p1`), the project's own scripts on both revisions and the hand-off folders; fails if any step fails |
| `make own-checks`, `make own-checks-eco` | scan shift through every chain, four-state reset simulation, flat timing, SLVT share, utilization, channel widths, IR sum, full equivalence of both final netlists and the spare map of both levels, on one revision |
| `make closure` | the worst paths of each level and of both flat, worst slack and failing endpoints by work, the ECO stage's slack and the hold buffers by class |
| `make gate-proof`, `make gate-proof-bad` | the five proofs of the pass's clock gates against release 1.0's RTL (SymbiYosys), two of them at one peak, and the same proofs on six copies with a wrong gate, which must fail on a trace that also fails with real multipliers |
| `python3 scripts/power_groups.py` | the pass's power by register group from a sign-off folder, or two runs compared by clock-gate group (`--gates`) |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with its floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, formats, arithmetic, registers and outcomes
- [doc/budgets.rst](doc/budgets.rst): port budgets, drivers and loads
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/verification.rst](doc/verification.rst): the benches and the project's own scripts
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [runs/runs.rst](runs/runs.rst): the run table and a record of each run that decided something
