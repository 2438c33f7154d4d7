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

Both levels of the base revision are signed off: `signoff run` gives SIGNOFF PASS for `cfr_pass`
and for `cfr_top`. The figures come from those runs and from `make own-checks`, all on the layouts
of commit bca2b46 (records `pass-final`, `top-final`, `bench-mutants` and `own-checks-bad-inputs`
in [runs/](runs/runs.rst)). The last whole sign-off of both levels ran with the benches of commit
b1cf04a. Timing of the top reads the passes through their Liberty views,
and the flat rows time both levels together. Timing and power through the SRAMs rest on their
typical-only views, so they are estimates.

| target | limit | `cfr_pass` | `cfr_top` |
|---|---|---|---|
| core clock 1.125 GHz, setup at SS with OCV | slack >= 0 | +24.1 ps | +28.4 ps (flat, both levels: +17.5 ps) |
| hold at FF (and SS, TT) | slack >= 0 | +12.9 ps | +13.3 ps (flat: +13.4 ps) |
| fabric clock 250 MHz, asynchronous | slack >= 0 | | +1,654.6 ps; crossings within their bound, +520.5 ps |
| scan shift 100 MHz, setup at SS | slack >= 0 | +5,657 ps | +520.5 ps |
| uncertainty: setup 25 ps core, 120 ps fabric, hold 8 ps | in the constraints | yes | yes |
| port delays: tile 350 ps in, DAC 445 ps out, AHB 1.8 ns in, 2.0 ns out | in the constraints | | yes |
| latency, fixed | at most 26 a pass, 164 in all | 22 cycles | 138 cycles |
| throughput | one vector every 8 cycles | 8 | 8 |
| SLVT share | at most 32% | 18.7% | 13.5% |
| pass outline about 1:2, narrow along the data flow | | 67.9 x 134.2 um | die 467.8 x 154.2 um |
| pass utilization (cells over the core less macros) | 54% | 53.2% | |
| routing layers | M1-M6 pass, M7 top | M2-M6 signals, grid to M6 | M2-M7 |
| plain channels between passes | at most 12 um | | 8.0 um |
| static IR drop, per rail, both levels added | within 3% | 1.04% VDD, 1.00% VSS (limit 2%) | 0.53%, 0.50% (limit 1%); sum 1.57%, 1.50% |
| size | about 24,000 a pass, 6,000 top (planned); 156,000 in all | 22,707 synthesized, 25,059 routed | 5,330 synthesized, 9,085 routed; 159,439 routed in all |
| SRAMs | 30 | 5 | 30 |
| coverage, lines and branches | at least 90% | 98.8%, 98.6% | 99.8%, 99.6% |
| mutants caught, all and control | 85% and 70% | 27 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| DRC, LVS, routing | clean | 0 | 0 |
| power at SS, workload run | (no limit) | 45.42 mW | 275.9 mW |

## Status

| item | state |
|---|---|
| specification, interface, budgets, review table | written; the RTL is frozen at commit 6d2e4f8 |
| base revision, `cfr_pass` | signed off (SIGNOFF PASS), run `pass-final` |
| base revision, `cfr_top` | signed off (SIGNOFF PASS), run `top-final` |
| own scripts (scan shift, four-state reset, flat timing, SLVT, utilization, channels, IR sum, equivalence) | all pass on the final layouts, each seen to fail on a bad input |
| hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) | built by `make layouts` |
| ECO revision (rounded lane products), its views and its sign-off | open, not started |
| `signoff run --release` | SIGNOFF PASS at both levels of the base revision, on the layouts of bca2b46 with the benches of b1cf04a |
| `signoff/pending` | one row of the project's own, `cell_plan`: the locked limits plan twice the specification's cell counts |
| CI (`.ci/run`, which runs `make ci`) | passes on a fresh clone with an empty HOME in 6.5 minutes on 15 cores, at commit b1cf04a |
| `make signoff` from a fresh clone | both levels rebuilt to DEFs identical to those of the figures, both SIGNOFF PASS with the record check, 13 of 13 own checks; 31 minutes on 15 cores, at commit 4eae6be |

Known weaknesses, each written down in its run record:

- Surviving mutants (record `bench-mutants`): three in the pass's clamp of the scaled product
  (`cfr_scalar_unit`, lines 146 to 149), which no legal input can reach. The record gives the
  bounds.
- Sign-off's proof of each final netlist against the RTL leaves some compare points to random
  simulation (832 of 9,308 lane-product points at the pass, 9 of 4,208 at the top). The own checks
  `equivalence_pass` and `equivalence_top` prove both final netlists equal to the RTL in full, with
  scan held off; at the top, glitches on clocks and resets are not looked for.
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
| `make ci` | the test command: bench checks of both levels (with mutants and coverage), the pass flow to placement with its stop checks and equivalence proof, the top placed on views estimated from the placed pass, and the early sign-off of both placed levels |
| `make layouts` | both levels from synthesis to GDS and hand-off views (about 4 minutes on 15 cores) |
| `make doc-images` | copies the small routed pictures of both levels into `doc/images` |
| `make signoff` | `make layouts`, then the whole sign-off of the pass and of the top, then the project's own scripts (about 30 minutes) |
| `make own-checks` | scan shift through every chain, four-state reset simulation, flat timing, SLVT share, utilization, channel widths, IR sum, full equivalence of both final netlists |

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with its floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, formats, arithmetic, registers and outcomes
- [doc/budgets.rst](doc/budgets.rst): port budgets, drivers and loads
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/verification.rst](doc/verification.rst): the benches and the project's own scripts
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each
- [runs/runs.rst](runs/runs.rst): the run table and a record of each run that decided something
