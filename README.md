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

Release 1.5. It adds the one-peak derivative (`PEAKS` = 1) to the eight levels of release 1.4, at the
standard grade and in both revisions, built from the same sources with `CFR_ONE_PEAK` defined
(specification, "One-peak derivative"; integration notes, "One-peak derivative"; record
`p1-derivative`). The eight levels of release 1.4 are unchanged: their netlists and final DEFs are
release 1.4's byte for byte, and every run of their benches prints the same lines as at release 1.4.
The ECO stage now chooses its spares by query on the held wiring at every level, where release 1.4
passed over one spare by name at the fast grade; it makes the same choices there.

The two-peak product comes in two speed grades from one RTL and one floorplan: the standard grade at
1.125 GHz, which is the released product, and a fast grade at 1.25 GHz for a panel with wider bandwidth
(specification, section "Speed grade 1.25 GHz"; integration notes, "Speed grades"). Each grade has both
revisions: the base truncates the lane products, the ECO revision rounds them, made from the base's
spare cells by a change of connections alone. Release 1.4 makes that change in five masks, M1, V1, M2,
V2 and M3, where release 1.3 changed eleven (M1 to M6 and V1 to V5): every other wire of the pass stays
as it is (specification, "Masks of the metal-only change"; record `eco-masks`). Nothing else changes:
the RTL, benches, model, limits, constraints, base revision and spare plan are release 1.3's, and the
base revision's build gives release 1.3's final DEFs byte for byte at both grades.

All twelve levels are signed off: both grades and both revisions of the two-peak product and both
revisions of the derivative, in one `make signoff --release` on a fresh clone of commit 0b62e8a (record
`release-1.5`). The figures of the derivative follow the two-peak tables.

The two-peak figures come from the sign-off runs with `--record` at commit 4eb0eef and the project's own scripts
(records `eco-masks` and `release-1.4`); the base revision's layouts are those of commit 022e4f5, and
the ECO revision's those that the stage of commit 4eb0eef makes. The release run of commit f33dae1 rebuilt
those layouts byte for byte from a fresh clone and passed at every level (record `release-1.4`).
Release 1.4 stands at commit c0342ac (figures of 4eb0eef), and these two-peak figures are its own; release
1.3 stands at commit 4db145b (figures of 54e653a), and its figures are in brackets where they changed;
release 1.2 stands at commit f24fe36. Timing of a top reads the passes through their Liberty
views, and the flat rows time both levels together. Timing and power through the SRAMs rest on their
typical-only views, so they are estimates.

Standard grade, 1.125 GHz:

| target | limit | `cfr_pass` | `cfr_top` | `cfr_pass_eco` | `cfr_top_eco` |
|---|---|---|---|---|---|
| core clock 1.125 GHz, setup at SS with OCV | slack >= 0; goal: +15 ps | +27.1 ps | +77.6 ps (flat: +18.9 ps) | +25.7 ps [+27.1] | +77.6 ps (flat: +18.9 ps) |
| hold at FF (and SS, TT) | slack >= 0 | +6.5 ps | +8.5 ps (flat: +4.0 ps) | +6.5 ps | +8.4 ps |
| fabric clock 250 MHz, asynchronous | slack >= 0 | | flat: +1,568.0 ps | | as base |
| scan shift 100 MHz, setup at SS | slack >= 0 | +5,705 ps | +425.1 ps | as base | as base |
| latency, fixed; throughput | at most 26 a pass, 164 in all; one vector every 8 cycles | 22 cycles; 8 | 138 cycles; 8 | 22; 8 | 138; 8 |
| pass logic power at SS, workload run (`power_mw - macro_power_mw`) | goal: at most 8.5 mW | 6.28 mW | | 6.33 mW | |
| power at SS, workload run | (no limit) | 41.15 mW | 250.4 mW | 41.20 mW | 250.7 mW [250.6] |
| hold buffers (closure record; no spare counts) | goal: at most 500 a pass | 379 | 382; 2,656 in the chip | | |
| SLVT share | at most 32% | 11.6% | 15.1% | | |
| cells | about 24,000 a pass, 6,000 top (planned) | 22,817 synthesized, 25,489 placed | 5,357 synthesized, 9,751 placed; 162,685 placed in all | 22,767 synthesized (patched RTL) | |
| pass utilization (cells over the core less macros) | 54% | 54.2%; cell area 3,734.2 um2 | | same | |
| static IR drop, per rail, both levels added | within 3% | 1.04% (limit 2%) | 0.62% (limit 1%); sum 1.63% VDD, 1.62% VSS | 1.04% | sum as base |
| ECO: cells added, removed, moved, resized | goals: 0 each | | | 0, 0, 0, 0; 128 spares used; 357 nets routed again [355]; 5 masks (M1, V1, M2, V2, M3) [11] | 0 |

Fast grade, 1.25 GHz (the same limits but for the period, the macros' power for IR drop and a setup
goal of +10 ps):

| target | limit | `cfr_pass_fast` | `cfr_top_fast` | `cfr_pass_fast_eco` | `cfr_top_fast_eco` |
|---|---|---|---|---|---|
| core clock 1.25 GHz, setup at SS with OCV | slack >= 0; goal: +10 ps | +25.8 ps | +61.1 ps (flat: +14.7 ps) | +22.7 ps [+23.1] | +61.1 ps (flat: +14.7 ps) |
| hold at FF (and SS, TT) | slack >= 0 | +9.9 ps | +13.0 ps (flat: +10.0 ps) | +9.9 ps | +13.0 ps |
| fabric clock 250 MHz | slack >= 0 | | flat: +1,622.4 ps | | as base |
| scan shift 100 MHz, setup at SS | slack >= 0 | +5,687 ps | +364.5 ps | as base | as base |
| latency; throughput | as above | 22 cycles; 8 | 138 cycles; 8 | 22; 8 | 138; 8 |
| pass logic power at SS, workload run | goal: at most 8.5 mW | 7.36 mW | | 7.41 mW | |
| power at SS, workload run | (no limit) | 46.03 mW | 279.9 mW | 46.08 mW | 280.2 mW |
| hold buffers (closure record) | goal: at most 500 a pass | 456 | 309; 3,045 in the chip | | |
| SLVT share | at most 32% | 20.0% | 12.0% | | |
| cells | as above | 23,447 synthesized, 26,404 placed | 5,562 synthesized, 9,701 placed; 168,125 placed in all | | |
| pass utilization | 54% | 55.5%; cell area 3,824.0 um2 | | same | |
| static IR drop, both levels added | within 3% | 1.15% (limit 2%) | 0.64% (limit 1%); sum 1.73% VDD, 1.75% VSS | 1.15% | sum as base |
| ECO: cells added, removed, moved, resized | goals: 0 each | | | 0, 0, 0, 0; 132 spares used [128], 4 of them repeaters; 365 nets routed again [357]; 5 masks (M1, V1, M2, V2, M3) [11] | 0 |
| top bench at 0.8 ns and its gate-level runs | pass | | 12 of 12 runs, and 24 of 24 on the netlists | | the same |
| coverage, lines and branches; mutants, all and control | at least 90%, 85%, 70% | | 99.8%, 99.6%; 29 of 30, 20 of 20 | | 99.8%, 99.6%; 29 of 30, 20 of 20 |

At both grades and revisions: the port budgets, uncertainty and port delays stand in the constraints,
the outline is 67.9 x 134.2 um (9,115.8 um2) a pass and 467.8 x 154.2 um (72,121 um2) at the top,
routing uses M2-M6 in the pass and M2-M7 at the top, the channels between passes are 8.0 um (at most
12), the chip holds 30 SRAMs, 5 a pass, DRC, LVS and the router report 0, the spares are 536
and 60 tie cells a pass and 165 and 15 at the top, the ECO changes five masks (M1, V1, M2, V2, M3) [11:
M1-M6, V1-V5] and holds V3-V9 and M4-M9, and coverage and mutants of the shared RTL are 98.9%/98.5% lines/branches and 27 of
30 and 20 of 20 at the pass, 99.8%/99.6% and 29 of 30 and 20 of 20 at the top, by the project's benches
alone, which is what binds at a release, at both grades.

One-peak derivative, 1.125 GHz (the standard grade's limits and goals, cell ceilings of 40,000 a pass and
24,000 at the top, and a goal of logic power below the two-peak pass's 6.28 mW), from the sign-off runs
with `--record` on the layouts of commit 119b2ad and the project's own scripts (record `p1-derivative`); the two-peak
pass's figures are given for comparison:

| target | limit | `cfr_pass_p1` | `cfr_top_p1` | `cfr_pass_p1_eco` | `cfr_top_p1_eco` | `cfr_pass` (two-peak) |
|---|---|---|---|---|---|---|
| core clock 1.125 GHz, setup at SS with OCV | slack >= 0; goal: +15 ps | +26.0 ps | +59.7 ps (flat: +17.2 ps) | +26.0 ps | +59.7 ps (flat: +17.2 ps) | +27.1 ps |
| hold at FF (and SS, TT) | slack >= 0 | +8.3 ps | +14.4 ps (flat: +8.9 ps) | +8.3 ps | +14.4 ps | +6.5 ps |
| scan shift 100 MHz, setup at SS | slack >= 0 | +5,734 ps | +513.1 ps | as base | as base | +5,705 ps |
| latency, fixed; throughput | at most 26 a pass, 164 in all; one vector every 8 cycles | 22 cycles; 8 | 138 cycles; 8 | 22; 8 | 138; 8 | 22 cycles; 8 |
| pass logic power at SS, workload run | goal: below 6.28 mW | 5.27 mW | | 5.31 mW | | 6.28 mW |
| power at SS, workload run | (no limit) | 27.81 mW | 170.2 mW | 27.84 mW | 170.4 mW | 41.15 mW |
| hold buffers (closure record) | goal: at most 500 a pass | 372 | 339; 2,571 in the chip | | | 379 |
| SLVT share | at most 32% | 12.8% | 9.3% | | | 11.6% |
| cells | 14,000 a pass (corrected from about 19,700), 6,000 top (planned) | 13,336 synthesized, 15,041 placed | 5,339 synthesized, 9,282 placed; 85,273 synthesized in all | 13,323 synthesized (patched RTL) | | 22,817 synthesized, 25,489 placed |
| pass utilization (cells over the core less macros) | 54% | 54.3%; cell area 2,211.9 um2 | | same | | 54.2%; 3,734.2 um2 |
| outline (die) | follows from 54% | 52.6 x 103.4 um (5,439 um2) | 378.9 x 123.4 um (46,755 um2) | same | same | 67.9 x 134.2 um (9,116 um2) |
| static IR drop, per rail, both levels added | within 3% | 1.05% (limit 2%) | 0.37% (limit 1%); sum 1.43% VDD, 1.34% VSS | 1.05% | 0.37%; sum 1.43% VDD, 1.34% VSS | 1.04% |
| ECO: cells added, removed, moved, resized | goals: 0 each | | | 0, 0, 0, 0; 60 spares used; 5 masks (M1, V1, M2, V2, M3) | 0 | 0, 0, 0, 0; 128 spares (ECO pass) |
| coverage, lines and branches; mutants, all and control | at least 90%, 85%; 26 of 30, 14 of 20 | 98.9%, 98.5%; 26 of 30, 19 of 20 | 99.8%, 99.6%; 28 of 30, 20 of 20 | as base | as base | 98.9%, 98.5%; 27 of 30, 20 of 20 |

The derivative's chip holds 18 SRAMs, 3 a pass, routes M2-M6 in the pass and M2-M7 at the top with
channels of 8.0 um, and DRC, LVS and the router report 0. Against the two-peak pass it has 42% fewer
synthesized cells, 41% less cell area, 40% less die area and 16% less logic power.

![Routed one-peak pass cfr_pass_p1: the column of three macros west of centre, lanes and output stage east](doc/images/cfr_pass_p1.png)

What the fast grade costs at the pass, against the standard grade on the same commit: logic power
+17% (the clock alone gives +11%), leakage +15%, cell area +2.4%, 2.8% more cells after synthesis,
SLVT 20.0% against 11.6%, 77 more hold buffers. It found its 62 ps (and 10 ps for the goal) in
synthesis at 800 ps and in threshold and sizing, with no change to the RTL, the stage table, the clock
tree or the floorplan (record `speed-grade`).

## Status

| item | state |
|---|---|
| specification, interface, budgets, review table | written; the one-peak derivative's plan and its review stand in the specification ("One-peak derivative") and the review table ("Release 1.5 one-peak derivative", P1 to P19), the five-mask ECO's in "Masks of the metal-only change" and "Release 1.4 masks of the metal-only change" (K1 to K9), the fast grade's in "Speed grade 1.25 GHz" and "Release 1.3 speed grade" |
| one-peak derivative: `cfr_pass_p1`, `cfr_top_p1`, `cfr_pass_p1_eco`, `cfr_top_p1_eco` | SIGNOFF PASS with `--record` on the layouts of commit 119b2ad (record `p1-derivative`), with the two-peak ECO pass's faults declared and caught; own checks 15 of 15 on both revisions (`make own-checks PEAKS=1`, `make own-checks-eco PEAKS=1`); the ECO changes five masks (a run of the frozen check with every layer held fails on M1, V1, M2, V2 and M3 alone); `make handoff PEAKS=1` builds `build/handoff_p1/`. Its release run is in the status of `make signoff` below |
| standard grade: `cfr_pass`, `cfr_top`, `cfr_pass_eco`, `cfr_top_eco` | SIGNOFF PASS with `--record` at commit 4eb0eef and with `--release` in the release run of commit f33dae1 (record `release-1.4`); the ECO pass's faults are caught (ties rounded downward, a spare moved, a used spare left on its tie, the routing let onto M4; a round flop off its chain only at a release) |
| fast grade: `cfr_pass_fast`, `cfr_top_fast`, `cfr_pass_fast_eco`, `cfr_top_fast_eco` | SIGNOFF PASS with `--record` and with `--release` in the same runs, with the same ECO faults declared and caught. The fast tops run the top bench, its gate-level runs, coverage and mutants at 0.8 ns |
| ECO masks | five at both grades, M1, V1, M2, V2 and M3 [eleven]: sign-off's frozen check holds the base layers, clock tree, ports, pins, pin order, outline and V3 to V9 and M4 to M9, and a run of it with every metal and via layer held fails on those five layers alone (record `eco-masks`). No attempt beyond the first (another spare, once, in the fast grade) was needed, so V3 and M4 stay held. Since release 1.5 the edit finds that spare by query on the held wiring (`spare_lane10_9_MAJx2`, pin C) and passes over nothing else, so both ECO passes keep release 1.4's DEFs byte for byte |
| goals | standard: logic power 6.28 mW against 8.5, setup +27.1 ps and +18.9 ps flat against +15 (ECO pass +25.7 ps [+27.1]), hold +6.5 ps and +4.0 ps flat, 379 hold buffers against 500, ECO cell counts 0: met. Fast: 7.36 mW, setup +25.8 ps, +22.7 ps at the ECO pass [+23.1] and +14.7 ps flat against +10, hold +9.9 ps, 456 hold buffers, ECO cell counts 0: met. One-peak: logic power 5.27 mW against 6.28, setup +26.0 ps and +17.2 ps flat against +15, hold +8.3 ps and +8.9 ps flat, 372 hold buffers, SLVT 12.8%, utilization 54.3%, ECO cell counts 0: met |
| global routing | the main pass ends with no overflow and without extra rounds at all four levels of both grades, and the final congestion report is 0 (record `speed-grade`); the one-peak pass's main pass ends one track over on one edge and the one-peak top's 13 tracks over on 7 edges, and the extra rounds clear both, so every final report is 0 (record `p1-derivative`); the ECO's own routing session clears the router's checker in two rounds at each grade (record `eco-masks`) |
| own scripts (scan shift, four-state reset, flat timing, SLVT, utilization, channels, IR sum, equivalence, spare map) | 15 of 15 on each revision of each grade and of the one-peak derivative (`make own-checks`, `make own-checks-eco`, with `GRADE=fast` for the fast grade and `PEAKS=1` for the derivative) |
| hand-off views | built by `make handoff` into `build/handoff/`, by `make handoff GRADE=fast` into `build/handoff_fast/` and by `make handoff PEAKS=1` into `build/handoff_p1/` (views named `cfr_pass_p1` and `cfr_top_p1`), each with the base and ECO revisions, both levels' views, spare lists and a list of its files; the ECO revision's pass views are those of the five-mask layout |
| benches | take `PEAKS` and the module under test from the design's `CFR_ONE_PEAK` (commit dc60db5); every run of the eight two-peak levels prints the same lines as at release 1.4, 96 of 96 (record `p1-derivative`). Before that they were locked again as they stand in release 1.3 (`signoff lock` compares 16 files and the pending list). They differ from release 1.2's by two changes alone: a complete coefficient search where the rounding sets' 400 random draws miss (record `coefficient-search`), and `+test=invalid_swap` in the top bench, run as the last test of `+test=held_writes` because sign-off takes at most 12 runs (record `top-mutant-invalid-swap`) |
| `signoff/pending` | none: the file is gone |
| CI (`.ci/run`, which runs `make ci`) | passes on a fresh clone of commit 0b62e8a with an empty HOME, all eight steps (the fast pass's placement, stop checks, equivalence proof and early sign-off, the one-peak bench runs and the one-peak pass's placement, stop checks and equivalence proof among them), in 9.3 minutes, within the 20-minute aim (record `release-1.5`) |
| `make signoff SIGNOFF_FLAGS=--release` from a fresh clone | one uninterrupted run of commit 0b62e8a (140.5 minutes on 15 cores) exits 0: SIGNOFF PASS with the release bars at all twelve levels, 15 of 15 own checks on each revision of each grade and of the derivative, all six hand-off folders built. The twelve final DEFs are byte for byte those of the record runs, and the eight two-peak ones release 1.4's (record `release-1.5`). Release 1.4's run of f33dae1 is in record `release-1.4` |

Known weaknesses, each written down in its run record:

- The ECO's routing leaves, by design, open stubs of held wire where nets lost pins (12 nets at each grade,
  27.5 um and 19.8 um), which are timed with their capacitance, and the router's wiring check counts
  them as dead ends, beside one loop in the standard grade; sign-off's routing check passes them
  (record `eco-masks`).
- The ECO's query for shut-in spares is the project's own geometric model of a via landing (a free M2
  track over an M1 pin, a free M3 track over an M2 pin, with the wires cut so far as the cuts leave
  them), not the router's pin access; it agrees with the router on the three bases (record
  `p1-derivative`), and a spare that it lets through and the router cannot reach still stops the stage.
- On the flow's extraction the ECO passes keep 18.9 ps (standard) and 17.5 ps (fast) of setup, against
  20.1 and 20.0 at the base; the five-mask branches on M2 and M3 are slower than 1.3's, and lane 0.1's
  stage-19 path keeps its 15 ps goal only because its chain operand comes from a hold buffer.
- The standard pass's hold slack fell from +8.3 to +6.5 ps alone and from +9.7 to +4.0 ps flat with
  the threshold step, still above the goal of 0.
- The fast pass's utilization is 55.5% against the planned 54% (54.2% at the standard grade): the same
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
- The one-peak top's global routing ends its main pass 13 tracks over on 7 edges at the south-west
  corner of pass 0, where the input stage's strip meets the south strip; 19 extra rounds clear them,
  two clock leaves give up their wide-spacing rule, and the final congestion report is 0 (the two-peak
  tops end the main pass clean). Widening the input stage's strip to keep its two-peak area took the
  first routes from 1,625 to 1,054 tracks over but did not clear the main pass (record `p1-derivative`).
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
