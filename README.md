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

Release 1.1. Both revisions are signed off at both levels: `signoff run` gives SIGNOFF PASS for
`cfr_pass`, `cfr_top`, `cfr_pass_eco` and `cfr_top_eco`. The base revision truncates the lane
products, and the ECO revision rounds them to nearest, made by a scripted change of the routed base
pass (see the specification, section "ECO"). Release 1.1 keeps 1.0's function, outline, macros, pins
and grid, and recovers power in the pass with clock gates, port budgets from the driving side and
threshold recovery (specification, section "Power"; record `power-recovery`). Release 1.0 stands at
commit 2f3a440 and its figures are in brackets. The 1.1 figures come from the sign-off runs with
`--record` and the project's own scripts on the layouts of commit 891f4aa (record
`power-recovery`), which the release run of commit f1c1580 rebuilt byte for byte from a fresh clone
with every sign-off figure the same (record `release-1.1`). The commits between them change the
records, the documents and one placement step that moves no cell on these layouts. Timing of a
top reads the passes through their Liberty views, and the flat rows time both levels together.
Timing and power through the SRAMs rest on their typical-only views, so they are estimates.

| target | limit | `cfr_pass` | `cfr_top` | `cfr_pass_eco` | `cfr_top_eco` |
|---|---|---|---|---|---|
| core clock 1.125 GHz, setup at SS with OCV | slack >= 0; goal of 1.1: +15 ps | +25.6 ps [+24.1] | +38.2 ps [+28.4] (flat: +20.0 ps [+17.5]) | +25.6 ps [+24.1] | +38.2 ps [+28.4] (flat as base) |
| hold at FF (and SS, TT) | slack >= 0 | +10.3 ps [+12.9] | +13.1 ps [+13.3] (flat: +4.5 ps [+13.4]) | +10.2 ps [+12.9] | +13.1 ps [+12.7] |
| fabric clock 250 MHz, asynchronous | slack >= 0 | | flat: +1,620.5 ps [+1,642.7] | | as base |
| scan shift 100 MHz, setup at SS | slack >= 0 | +5,695 ps [+5,657] | +520.7 ps [+520.5] | as base | as base |
| uncertainty and port delays (tile 350 ps in, DAC 445 ps out, AHB 1.8 ns in, 2.0 ns out) | in the constraints | yes | yes | yes | yes |
| latency, fixed | at most 26 a pass, 164 in all | 22 cycles | 138 cycles | 22 cycles | 138 cycles |
| throughput | one vector every 8 cycles | 8 | 8 | 8 | 8 |
| pass logic power at SS, workload run (`power_mw - macro_power_mw`) | goal of 1.1: at most 8.5 mW | 6.40 mW [10.57] | | 6.45 mW [10.63] | |
| power at SS, workload run | (no limit) | 41.27 mW [45.42] | 250.9 mW [275.9] | 41.32 mW [45.49] | 251.2 mW [276.3] |
| hold buffers | goal of 1.1: at most 500 a pass | **561, missed** [851] | 364 [315]; 3,730 in the chip [5,421] | | |
| SLVT share | at most 32% | 12.7% [18.7%] | 12.9% [13.5%] | | |
| outline (pass about 1:2, narrow along the data flow) | 9,200 um2 pass, 72,800 um2 top | 67.9 x 134.2 um, 9,115.8 um2 (unchanged) | 467.8 x 154.2 um, 72,121 um2 (unchanged) | same | same |
| pass utilization (cells over the core less macros) | 54% | 53.1% [53.2%]; cell area 3,655.5 um2 [3,659.9] | | 53.4% [53.4%] | |
| routing layers | M1-M6 pass, M7 top | M2-M6 signals, grid to M6 | M2-M7 | M2-M6 | M2-M7 |
| plain channels between passes | at most 12 um | | 8.0 um | | 8.0 um |
| static IR drop, per rail, both levels added | within 3% | 1.04% VDD, 1.00% VSS (limit 2%) | 0.48%, 0.54% (limit 1%); sum 1.51%, 1.54% [1.57%, 1.50%] | 1.04%, 1.00% | 0.48%, 0.54%; sum 1.51%, 1.54% |
| size | about 24,000 a pass, 6,000 top (planned); 156,000 in all | 22,794 synthesized [22,707], 25,040 routed [25,059] | 5,342 synthesized [5,330], 9,136 routed [9,085]; 159,376 in all [159,439] | 22,843 synthesized (patched RTL), 25,166 routed | |
| ECO: cells added, moved | at most 150, 300 | | | 128, 0 (2 removed, 3 resized) [124, 0, 3 removed, 4 resized] | 0, 0 |
| SRAMs | 30 | 5 | 30 | 5 | 30 |
| coverage, lines and branches | at least 90% | 98.9%, 98.5% [98.8%, 98.6%] | 99.8%, 99.6% | 98.9%, 98.5% | 99.8%, 99.6% |
| mutants caught, all and control | 85% and 70% | 27 of 30, 20 of 20 | 28 of 30 [30], 20 of 20 | 27 of 30, 20 of 20 | 28 of 30 [30], 20 of 20 |
| DRC, LVS, routing | clean | 0 | 0 | 0 | 0 |

## Status

| item | state |
|---|---|
| specification, interface, budgets, review table | written; the power plan of 1.1 and its review stand in the specification ("Power") and the review table ("Release 1.1 power plan") |
| base revision, `cfr_pass` and `cfr_top` | signed off (SIGNOFF PASS) with `--record` (record `power-recovery`) and with `--release` in the release run (record `release-1.1`) |
| ECO revision, `cfr_pass_eco` and `cfr_top_eco` | signed off (SIGNOFF PASS) with `--record` on the 1.1 base, and with `--release` in the release run |
| goals of 1.1 | logic power 6.40 mW against at most 8.5 mW, setup at least +25.6 ps at every level and +20.0 ps flat against +15 ps, hold at least +4.5 ps: met. Pass hold buffers 561 against at most 500: missed, listed in `signoff/pending` |
| clock gates against release 1.0 | `make gate-proof`: two of three proofs pass (peak finder with selection, lanes); the proof with the scalar units is undecided and counts as a failure; `make gate-proof-bad` catches a wrong gate in all three |
| own scripts (scan shift, four-state reset, flat timing with the 15 ps goal, SLVT, utilization, channels, IR sum, equivalence) | all pass on both revisions (`make own-checks`, `make own-checks-eco`) |
| hand-off views of both revisions and levels | built by `make handoff` into `build/handoff/base` and `build/handoff/eco`, each with a list |
| closure record (worst paths, the ECO stage's slack, hold buffers by class) | `make closure`, in the record `power-recovery` |
| `signoff/pending` | one project row: the pass's hold buffers |
| CI (`.ci/run`, which runs `make ci`) | passes on a fresh clone of commit f1c1580 with an empty HOME, all five steps, in 6.7 minutes alongside the release run, within the 20-minute aim (record `release-1.1`) |
| `make signoff SIGNOFF_FLAGS=--release` from a fresh clone | passes in one uninterrupted run of commit f1c1580 (42.7 minutes on 15 cores): SIGNOFF PASS at all four levels with the record check and the design's faults, 13 of 13 own checks on each revision, both hand-off folders built; the final DEFs are byte for byte those of the figures and every sign-off figure is the same (record `release-1.1`) |

Known weaknesses, each written down in its run record:

- The pass needs 561 hold buffers against the goal of 500 (record `power-recovery`): the clock gates'
  branches share little of the tree with the rest, so the derates split the clocks of scan hops and
  macro inputs that cross between branches, and the macros ask 50 ps of hold.
- The scalar units' clock gates are exact only at the pass's outputs, not register by register, and
  the proof that shows it against release 1.0 is undecided; the locked benches and the other two
  proofs stand for them. The gates' enables stuck on change only power, which no bench can see: the
  top's mutants leave one such survivor (`read_enable_stage17` stuck at 1).
- Surviving mutants (record `bench-mutants`): three in the pass's clamp of the scaled product
  (`cfr_scalar_unit`), which no legal input can reach, at both revisions.
- Sign-off's proof of each final netlist against the RTL leaves some compare points to random
  simulation. The own checks prove both final netlists of each revision equal to their RTL in full,
  with scan held off; at the top, glitches on clocks and resets are not looked for.
- Both rounding tests run at T = 0 and again at one threshold above zero, and reach the saturation
  edges and the largest product only at 0. The top bench sees the saturation edges only through the
  DAC's 14 bits.
- The flow times `scan_en` at the functional clock with the scan ports' 40% budgets on both levels,
  which do not add up through the top's buffer tree into the passes' clock gates: in the top's flow
  reports that path is the worst of the core clock (+21.6 ps here, -31.4 ps in one trial). Sign-off
  holds `scan_en` constant in functional mode and times it in shift mode at 10 ns.
- The kit has no antenna rules and no LVS deck. LVS traces metal to the cells' pins and extracts no
  device, and the DRC deck runs on a sample of windows.
- The two SRAMs have only typical timing views and no layout, so their timing, power and IR share
  are estimates, and the GDS holds them as empty cells.
- Global routing of the top ends with one gcell edge one track short; detailed routing clears it.

## Building

The project needs the sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools listed in [tools/README.rst](tools/README.rst) (with their versions and the step
that each runs), OpenROAD, KLayout, Verilator and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. Builds go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench checks of both levels (with mutants and coverage), bench checks of the ECO revision's patched copy and every run of its benches in `+base` mode on the base RTL, the pass flow to placement with its stop checks and equivalence proof, the top placed on views estimated from the placed pass, and the early sign-off of both placed levels |
| `make layouts` | both levels of the base revision from synthesis to GDS and views (about 4 minutes on 15 cores) |
| `make eco-layouts` | the ECO revision: the patched sources, their synthesis, the ECO stages on the routed base pass, the ECO pass's GDS and views, and the ECO top's GDS and views (about 2 minutes) |
| `make eco-bench`, `make eco-bench-base` | sign-off's bench checks of the ECO revision's patched copy, and every run of the copied benches in `+base` mode on the base RTL (the second is part of the first) |
| `make handoff` | the hand-off folders of both revisions, `build/handoff/base` and `build/handoff/eco` |
| `make doc-images` | copies the small routed pictures and the ECO region's picture into `doc/images` |
| `make signoff` | both revisions' layouts, then the whole sign-off of `cfr_pass`, `cfr_top`, `cfr_pass_eco` and `cfr_top_eco`, the project's own scripts on both revisions and the hand-off folders; fails if any step fails |
| `make own-checks`, `make own-checks-eco` | scan shift through every chain, four-state reset simulation, flat timing, SLVT share, utilization, channel widths, IR sum, full equivalence of both final netlists, on one revision |
| `make closure` | the worst paths of each level and of both flat, the ECO stage's slack and the hold buffers by class |
| `make gate-proof`, `make gate-proof-bad` | the proofs of the pass's clock gates against release 1.0's RTL (SymbiYosys; one of the three is undecided, so the first fails), and the same proofs on three copies with a wrong gate, which must fail |
| `python3 scripts/power_groups.py` | the pass's power by register group from a sign-off folder, or two runs compared by clock-gate group (`--gates`) |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with its floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, formats, arithmetic, registers and outcomes
- [doc/budgets.rst](doc/budgets.rst): port budgets, drivers and loads
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/verification.rst](doc/verification.rst): the benches and the project's own scripts
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [runs/runs.rst](runs/runs.rst): the run table and a record of each run that decided something
