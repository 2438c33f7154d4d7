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

Release 1.0. Both revisions are signed off at both levels: `signoff run` gives SIGNOFF PASS for
`cfr_pass`, `cfr_top`, `cfr_pass_eco` and `cfr_top_eco`. The base revision truncates the lane
products, and the ECO revision rounds them to nearest, made by a scripted change of the routed base
pass (see the specification, section "ECO"). The figures come from the sign-off runs and from the
project's own scripts on the layouts of commit c038c0a, which the release run of commit b744f9f rebuilt
unchanged from a fresh clone, with every sign-off figure the same. The commits between them change
only the benches, CI and the documents (records `base-outline`, `eco-final`,
`pass-final`, `top-final`, `release-1.0`, `bench-mutants`, `bench-compile`, `rounding-threshold`, `eco-bench-base` and
`own-checks-bad-inputs` in [runs/](runs/runs.rst)).
Timing of a top reads the passes through their Liberty views, and the flat rows time both levels
together. Timing and power through the SRAMs rest on their typical-only views, so they are estimates.

| target | limit | `cfr_pass` | `cfr_top` | `cfr_pass_eco` | `cfr_top_eco` |
|---|---|---|---|---|---|
| core clock 1.125 GHz, setup at SS with OCV | slack >= 0 | +24.1 ps | +28.4 ps (flat: +17.5 ps) | +24.1 ps | +28.4 ps (flat: +17.5 ps) |
| hold at FF (and SS, TT) | slack >= 0 | +12.9 ps | +13.3 ps (flat: +13.4 ps) | +12.9 ps | +12.7 ps (flat: +13.4 ps) |
| fabric clock 250 MHz, asynchronous | slack >= 0 | | +1,654.6 ps | | +1,654.6 ps |
| scan shift 100 MHz, setup at SS | slack >= 0 | +5,657 ps | +520.5 ps | +5,657 ps | +520.5 ps |
| uncertainty and port delays (tile 350 ps in, DAC 445 ps out, AHB 1.8 ns in, 2.0 ns out) | in the constraints | yes | yes | yes | yes |
| latency, fixed | at most 26 a pass, 164 in all | 22 cycles | 138 cycles | 22 cycles | 138 cycles |
| throughput | one vector every 8 cycles | 8 | 8 | 8 | 8 |
| SLVT share | at most 32% | 18.7% | 13.5% | 18.8% | 13.5% |
| outline (pass about 1:2, narrow along the data flow) | 9,200 um2 pass, 72,800 um2 top | 67.9 x 134.2 um, 9,115.8 um2 | 467.8 x 154.2 um, 72,121 um2 | same | same |
| pass utilization (cells over the core less macros) | 54% | 53.2% | | 53.4% | |
| routing layers | M1-M6 pass, M7 top | M2-M6 signals, grid to M6 | M2-M7 | M2-M6 | M2-M7 |
| plain channels between passes | at most 12 um | | 8.0 um | | 8.0 um |
| static IR drop, per rail, both levels added | within 3% | 1.04% VDD, 1.00% VSS (limit 2%) | 0.53%, 0.50% (limit 1%); sum 1.57%, 1.50% | 1.04%, 1.00% | 0.53%, 0.50%; sum 1.57%, 1.50% |
| size | about 24,000 a pass, 6,000 top (planned); 156,000 in all | 22,707 synthesized, 25,059 routed | 5,330 synthesized, 9,085 routed; 159,439 in all | 22,784 synthesized (patched RTL), 25,180 routed | 160,165 routed in all |
| ECO: cells added, moved | at most 150, 300 | | | 124, 0 (3 removed, 4 resized) | 0, 0 |
| SRAMs | 30 | 5 | 30 | 5 | 30 |
| coverage, lines and branches | at least 90% | 98.8%, 98.6% | 99.8%, 99.6% | 98.8%, 98.6% | 99.8%, 99.6% |
| mutants caught, all and control | 85% and 70% | 27 of 30, 20 of 20 | 30 of 30, 20 of 20 | 27 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| DRC, LVS, routing | clean | 0 | 0 | 0 | 0 |
| power at SS, workload run | (no limit) | 45.42 mW | 275.9 mW | 45.49 mW | 276.3 mW |

## Status

| item | state |
|---|---|
| specification, interface, budgets, review table | written; the RTL is frozen at commit 6d2e4f8, and the ECO's change stands in `eco/` as patches |
| base revision, `cfr_pass` and `cfr_top` | signed off (SIGNOFF PASS), with `--record` and `--release`, runs `pass-final`, `top-final` and `base-outline`, and again in the release run, run `release-1.0` |
| ECO revision, `cfr_pass_eco` and `cfr_top_eco` | signed off (SIGNOFF PASS) with `--record`, run `eco-final`, and with `--release` in the release run from a fresh clone, run `release-1.0` |
| ECO netlist against the patched RTL | proved equal in full by the equivalence tool, and by sign-off's equiv and rtl checks |
| own scripts (scan shift, four-state reset, flat timing, SLVT, utilization, channels, IR sum, equivalence) | all pass on both revisions (`make own-checks`, `make own-checks-eco`), each seen to fail on a bad input |
| hand-off views of both revisions and levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each corner, SDC of each mode) | built by `make handoff` into `build/handoff/base` and `build/handoff/eco`, each with a list |
| closure record (worst paths, the ECO stage's slack, hold buffers by class) | `make closure`, in the records `pass-final` and `top-final` |
| `signoff/pending` | empty, and removed |
| CI (`.ci/run`, which runs `make ci`) | passes on a fresh clone of commit b744f9f with an empty HOME, all five steps including the ECO benches and their `+base` runs, in 6.5 minutes alone on 15 cores, within the 20-minute aim (run `bench-compile`; before the benches were made quick to compile it took 28.8 minutes, run `release-1.0`) |
| `make signoff SIGNOFF_FLAGS=--release` from a fresh clone | passes in one uninterrupted run of commit b744f9f (42.5 minutes on 15 cores): SIGNOFF PASS at all four levels with the record check, 13 of 13 own checks on each revision, both hand-off folders built; the final DEFs are byte for byte those of the figures and every sign-off figure is the same (run `release-1.0`) |

Known weaknesses, each written down in its run record:

- Surviving mutants (record `bench-mutants`): three in the pass's clamp of the scaled product
  (`cfr_scalar_unit`, lines 146 to 149), which no legal input can reach, at both revisions. The
  record gives the bounds.
- Sign-off's proof of each final netlist against the RTL leaves some compare points to random
  simulation (832 of 9,308 lane-product points at the pass, 9 of 4,208 at the top). The own checks
  prove both final netlists of each revision equal to their RTL in full, with scan held off; at the
  top, glitches on clocks and resets are not looked for.
- Both rounding tests run at T = 0 and again at one threshold above zero, with scalars from the
  reciprocal square root, but they reach the saturation edges and the largest product only at 0, which
  alone gives full-scale scalars. The top bench sees the saturation edges only through the DAC's 14
  bits, so the exact values 32,767 and -32,768 are checked at the pass alone.
- The ECO's new cells do not stand in the ECO strip that the floorplan kept for them, which lies 9 to
  21 um west of the lanes; in the strip the stage-20 registers missed setup by 236 ps at placement.
  The strip stays empty. Four round flops reach scan chains 0 to 3 over long scan wires.
- The kit has no antenna rules and no LVS deck. LVS traces metal to the cells' pins and extracts no
  device, and the DRC deck runs on a sample of windows (36 of 98 at the pass, 151 of 752 at the
  top) and leaves out markers in rules that stock blocks break too.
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

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with its floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, formats, arithmetic, registers and outcomes
- [doc/budgets.rst](doc/budgets.rst): port budgets, drivers and loads
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/verification.rst](doc/verification.rst): the benches and the project's own scripts
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [runs/runs.rst](runs/runs.rst): the run table and a record of each run that decided something
