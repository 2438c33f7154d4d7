# Southport-CFR

Southport-CFR is the spatial crest-factor reducer of one 16-element tile of a direct-radiating-array
transmit chip. It takes the beamformed stream at two complex 16-bit elements per cycle (one vector
every 8 cycles at 1.125 GHz), and in each of six identical passes cancels the two largest peaks above
a threshold with corrections that lie in the null space of the active beams, so the clipping noise is
not radiated toward users. The top adds the input gain, an AHB-Lite register port on the 250 MHz
fabric clock, operator loading, and rounding to 14 bits for the DAC serializer. It is built in ASAP7
as six hardened `cfr_pass` partitions (four operator SRAMs and one delay-line register file each) in
a row under `cfr_top`.

![Routed top level: six passes in a row, input stage west, DAC stage east, register band north](doc/images/cfr_top.png)

## Targets and results

Release 1.2. Both revisions are signed off at both levels: `signoff run` gives SIGNOFF PASS for
`cfr_pass`, `cfr_top`, `cfr_pass_eco` and `cfr_top_eco`. The base revision truncates the lane
products, and the ECO revision rounds them to nearest. Release 1.2 keeps 1.1's function, outline,
macros, pins, grid and pin order, puts spare cells into both levels (specification, section "Spare
cells") and makes the ECO revision from the base's spares by a change of connections alone: no cell
is added, removed, moved or resized (specification, section "ECO", "Metal-only change on the 1.2
base"). It also times `scan_en` in shift-mode terms in the flow (budgets document, "Scan enable").
Release 1.1 stands at commit 9f1b45f and its figures are in brackets. The 1.2 figures come from the
sign-off runs with `--record` and the project's own scripts on the layouts of commit 4284378 (record
`spare-cells`), which the release run of commit 8a3a1b2 rebuilt byte for byte from a fresh clone
with every sign-off figure the same (record `release-1.2`); the commits between them change no
layout. Timing of a top reads the passes through their
Liberty views, and the flat rows time both levels together. Timing and power through the SRAMs rest
on their typical-only views, so they are estimates.

| target | limit | `cfr_pass` | `cfr_top` | `cfr_pass_eco` | `cfr_top_eco` |
|---|---|---|---|---|---|
| core clock 1.125 GHz, setup at SS with OCV | slack >= 0; goal: +15 ps | +26.8 ps [+25.6] | +94.6 ps [+38.2] (flat: +20.0 ps [+20.0]) | +26.8 ps [+25.6] | +94.6 ps [+38.2] (flat as base) |
| hold at FF (and SS, TT) | slack >= 0 | +8.3 ps [+10.3] | +12.7 ps [+13.1] (flat: +9.7 ps [+4.5]) | +8.1 ps [+10.2] | +12.7 ps [+13.1] |
| fabric clock 250 MHz, asynchronous | slack >= 0 | | flat: +1,606.0 ps [+1,620.5] | | as base |
| scan shift 100 MHz, setup at SS | slack >= 0 | +5,706 ps [+5,695] | +540.6 ps [+520.7] | as base | as base |
| uncertainty and port delays (tile 350 ps in, DAC 445 ps out, AHB 1.8 ns in, 2.0 ns out) | in the constraints | yes | yes | yes | yes |
| latency, fixed | at most 26 a pass, 164 in all | 22 cycles | 138 cycles | 22 cycles | 138 cycles |
| throughput | one vector every 8 cycles | 8 | 8 | 8 | 8 |
| pass logic power at SS, workload run (`power_mw - macro_power_mw`) | goal: at most 8.5 mW | 6.30 mW [6.40] | | 6.35 mW [6.45] | |
| power at SS, workload run | (no limit) | 41.17 mW [41.27] | 250.4 mW [250.9] | 41.21 mW [41.32] | 250.7 mW [251.2] |
| hold buffers (closure record; no spare counts) | goal: at most 500 a pass | 426 [561, missed] | 362 [364]; 2,918 in the chip [3,730] | | |
| spare cells | 1 to 3% of the cell area (specification) | 536 and 60 tie cells, 72.7 um2, 1.95%: 28 generic sets, 12 rounding groups | 165 and 15 tie cells, 20.6 um2, 1.69%: 15 generic sets | 128 used, 408 free; no generic set used | as base |
| SLVT share | at most 32% | 11.1% [12.7%] | 12.0% [12.9%] | | |
| outline (pass about 1:2, narrow along the data flow) | 9,200 um2 pass, 72,800 um2 top | 67.9 x 134.2 um, 9,115.8 um2 (unchanged) | 467.8 x 154.2 um, 72,121 um2 (unchanged) | same | same |
| pass utilization (cells over the core less macros) | 54% | 54.2% with the spares, 53.1% without [53.1%]; cell area 3,730.8 um2 [3,655.5] | | same | |
| routing layers | M1-M6 pass, M7 top | M2-M6 signals, grid to M6 | M2-M7 | M2-M6 | M2-M7 |
| plain channels between passes | at most 12 um | | 8.0 um | | 8.0 um |
| static IR drop, per rail, both levels added | within 3% | 1.04% VDD, 1.00% VSS (limit 2%) | 0.55%, 0.61% (limit 1%); sum 1.58%, 1.61% [1.51%, 1.54%] | 1.04%, 1.00% | 0.55%, 0.61%; sum 1.58%, 1.61% |
| size | about 24,000 a pass, 6,000 top (planned); 156,000 in all | 22,817 synthesized [22,794], 25,536 placed [25,040] | 5,338 synthesized [5,342], 9,291 placed [9,136]; 162,507 in all [159,376] | 22,767 synthesized (patched RTL), 25,536 placed | |
| ECO: cells added, removed, moved, resized | goals of 1.2: 0 each | | | 0, 0, 0, 0 [128, 2, 0, 3]; 357 nets routed again [345] | 0 |
| ECO: masks changed | fewer cost less | | | 11: M1-M6, V1-V5 [all, from the implants up]; V6-V9 and M7-M9 held | none of the top's own; its GDS merges the ECO pass |
| SRAMs | 30 | 5 | 30 | 5 | 30 |
| coverage, lines and branches | at least 90% | 98.9%, 98.5% | 99.8%, 99.6% | 98.9%, 98.5% | 99.8%, 99.6% |
| mutants caught, all and control | 85% and 70% | 27 of 30, 20 of 20 | 28 of 30, 20 of 20 | 27 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| DRC, LVS, routing | clean | 0 | 0 | 0 | 0 |

## Status

| item | state |
|---|---|
| specification, interface, budgets, review table | written; the spare plan of 1.2 and its review stand in the specification ("Spare cells", "Metal-only change on the 1.2 base") and the review table ("Release 1.2 spare cells", R1 to R15) |
| base revision, `cfr_pass` and `cfr_top` | signed off (SIGNOFF PASS) with `--record` (record `spare-cells`) and with `--release` in the release run (record `release-1.2`) |
| ECO revision, `cfr_pass_eco` and `cfr_top_eco` | signed off (SIGNOFF PASS) with `--record` on the 1.2 base (record `spare-cells`) and with `--release` in the release run. The pass is a metal-only change: sign-off's frozen check holds the base layers, the clock tree (but for the eight round flops' clock pins), ports, pins, pin order, outline and the layers above M6, its goals hold cells added, removed, moved and resized at 0, and the ECO pass's faults are caught (ties rounded downward, a spare moved, a used spare left on its tie, and at a release a round flop left off its chain) |
| goals | logic power 6.30 mW against at most 8.5 mW, setup at least +26.8 ps at every level and +20.0 ps flat against +15 ps, hold at least +8.1 ps, pass hold buffers 426 against at most 500, and the metal-only ECO's cell counts of 0: met |
| clock gates against release 1.0 | `make gate-proof`: all three proofs pass (peak finder with selection, lanes, and the scalar units with every multiplication an uninterpreted function); `make gate-proof-bad` catches a wrong gate in all four bad copies (record `gate-proof-assembly`) |
| own scripts (scan shift, four-state reset, flat timing with the 15 ps goal, SLVT, utilization, channels, IR sum, equivalence, spare map) | 15 of 15 pass on the base revision (`make own-checks`); 15 of 15 on the ECO revision (`make own-checks-eco`), whose full proof of the pass reads the final netlist with the eight round flops under their registers' names |
| hand-off views of both revisions and levels | built by `make handoff` into `build/handoff/base` and `build/handoff/eco`, each with a list of its 24 files and both levels' spare lists (release run, record `release-1.2`) |
| closure record (worst paths, the ECO stage's slack, hold buffers by class) | `make closure`, in the record `spare-cells` |
| `signoff/pending` | none: every goal is met |
| CI (`.ci/run`, which runs `make ci`) | passes on a fresh clone of commit 8a3a1b2 with an empty HOME, all five steps, in 6.8 minutes alongside the release run, within the 20-minute aim (record `release-1.2`) |
| `make signoff SIGNOFF_FLAGS=--release` from a fresh clone | passes in one uninterrupted run of commit 8a3a1b2 (43.2 minutes on 15 cores): SIGNOFF PASS at all four levels with the lock, record and goals checks and the design's faults, 15 of 15 own checks on each revision, both hand-off folders built; the final DEFs are byte for byte those of the figures, the GDS files hold the same geometry, and every sign-off figure is the same (record `release-1.2`) |

Known weaknesses, each written down in its run record:

- The metal-only ECO changes 11 masks, M1 to M6 and V1 to V5 (record `spare-cells`): the router draws
  the new and changed nets on all its layers. Closing M4 to M6 to the global route did not keep the
  detailed router off them, and lowering the router's top layer redraws every net with wire above it.
  Holding those masks needs the held nets' wires made fixed special wiring in a session of their own,
  which was not done.
- The scalar units' clock gates are exact only at the pass's outputs, not register by register; the
  proof against release 1.0 that shows it passes with the multipliers as uninterpreted functions, from
  any pair of states that meets its invariant (that reset reaches such a state is not proved). The
  gates' enables stuck on change only power, which no bench can see: the top's mutants leave one such
  survivor (`read_enable_stage17` stuck at 1).
- Surviving mutants (record `bench-mutants`): three in the pass's clamp of the scaled product
  (`cfr_scalar_unit`), which no legal input can reach, at both revisions; at the top, besides the one
  above, pass 0's reset inverted in the bank control's invalid-swap logic, which was not analysed.
- Sign-off's proof of each final netlist against the RTL leaves some compare points to random
  simulation. The own checks prove both final netlists of each revision equal to their RTL in full,
  with scan held off; at the top, glitches on clocks and resets are not looked for.
- Both rounding tests run at T = 0 and again at one threshold above zero, and reach the saturation
  edges and the largest product only at 0. The top bench sees the saturation edges only through the
  DAC's 14 bits.
- The top's `scan_en` tree to the passes (376.8 ps in the trial of record `scan-enable`) is held to the
  500 ps that the budgets give it only by the budgets document; the top's flow times the path end to
  end through the pass's view.
- Global routing ends three gcell edges short of a track at the pass (none in 1.1) and one at the top;
  detailed routing clears them (record `spare-cells`).
- The kit has no antenna rules and no LVS deck. LVS traces metal to the cells' pins and extracts no
  device, and the DRC deck runs on a sample of windows.
- The two SRAMs have only typical timing views and no layout, so their timing, power and IR share
  are estimates, and the GDS holds them as empty cells.

## Building

The project needs the sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst) (with their versions and the step
that each runs), OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. Builds go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench checks of both levels (with mutants and coverage), bench checks of the ECO revision's patched copy and every run of its benches in `+base` mode on the base RTL, the pass flow to placement with its stop checks and equivalence proof, the top placed on views estimated from the placed pass, and the early sign-off of both placed levels |
| `make layouts` | both levels of the base revision from synthesis to GDS and views (about 4 minutes on 15 cores) |
| `make eco-layouts` | the ECO revision: the patched sources, their synthesis, the metal-only ECO stages on the routed base pass, the ECO pass's GDS and views, and the ECO top's GDS and views (about 2 minutes) |
| `make eco-bench`, `make eco-bench-base` | sign-off's bench checks of the ECO revision's patched copy, and every run of the copied benches in `+base` mode on the base RTL (the second is part of the first) |
| `make handoff` | the hand-off folders of both revisions, `build/handoff/base` and `build/handoff/eco`, with each level's spare list |
| `make doc-images` | copies the small routed pictures and the ECO region's picture into `doc/images` |
| `make signoff` | both revisions' layouts, then the whole sign-off of `cfr_pass`, `cfr_top`, `cfr_pass_eco` and `cfr_top_eco`, the project's own scripts on both revisions and the hand-off folders; fails if any step fails |
| `make own-checks`, `make own-checks-eco` | scan shift through every chain, four-state reset simulation, flat timing, SLVT share, utilization, channel widths, IR sum, full equivalence of both final netlists and the spare map of both levels, on one revision |
| `make closure` | the worst paths of each level and of both flat, the ECO stage's slack and the hold buffers by class |
| `make gate-proof`, `make gate-proof-bad` | the proofs of the pass's clock gates against release 1.0's RTL (SymbiYosys), and the same proofs on four copies with a wrong gate, which must fail on a trace that also fails with real multipliers |
| `python3 scripts/power_groups.py` | the pass's power by register group from a sign-off folder, or two runs compared by clock-gate group (`--gates`) |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with its floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, formats, arithmetic, registers and outcomes
- [doc/budgets.rst](doc/budgets.rst): port budgets, drivers and loads
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/verification.rst](doc/verification.rst): the benches and the project's own scripts
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [runs/runs.rst](runs/runs.rst): the run table and a record of each run that decided something
