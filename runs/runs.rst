Runs
====

One row for each run that decided something. WNS and TNS are setup at SS, hold
is the worst hold slack at FF, overflow is global routing's, DRC counts the
router's markers and sign-off's DRC items, and area is standard-cell area
without fill. Figures of the top rest on the passes' Liberty views and are
estimates until the levels are timed flat. Each named run has a record beside
this table.

.. list-table::
   :header-rows: 1
   :widths: 20 22 11 7 9 8 8 15

   * - run
     - stage reached
     - WNS (ps)
     - TNS
     - hold (ps)
     - overflow
     - DRC
     - area
   * - pass-first-place
     - detailed placement, ideal clock
     - +13.9
     - 0
     -
     -
     -
     - 3,438 um2 netlist, 24,187 cells
   * - pass-macro-leaf
     - routed and filled, timing checks only
     - +21.2
     - 0
     - +12.8
     - 0
     - 0
     - 3,728 um2
   * - pass-macro-clock
     - whole sign-off, IR drop fails
     - +19.6
     - 0
     - +10.3
     - 0
     - 0
     - 3,655 um2
   * - pass-macro-grid
     - whole sign-off, mutants fail
     - +24.1
     - 0
     - +12.9
     - 0
     - 0
     - 3,660 um2
   * - top-estimate-place
     - placed on estimated pass views
     - +4.8
     - 0
     - +17.8
     -
     -
     - 1,086 um2
   * - top-crossings
     - placed, crossings fail on the reset bypass
     -
     -
     -
     -
     -
     -
   * - top-routed
     - GDS, partial sign-off
     - +44.4
     - 0
     - +12.0
     - 0
     - 0
     - 1,210 um2
   * - pass-final
     - whole sign-off, SIGNOFF PASS
     - +24.1
     - 0
     - +12.9
     - 0
     - 0
     - 3,660 um2
   * - top-scan-ring
     - whole sign-off, slack (shift) and IR drop fail
     - -1.5 (shift)
     - -2.9
     - +11.2
     - 2 tracks
     - 0
     - 1,181 um2
   * - top-final
     - whole sign-off, SIGNOFF PASS
     - +28.4
     - 0
     - +13.3
     - 1 track
     - 0
     - 1,181 um2
   * - own-checks-bad-inputs
     - own checks on final layouts and on bad inputs
     - +17.5 flat
     -
     - +13.4 flat
     -
     -
     -
   * - bench-mutants
     - whole sign-off of both levels with the new tests, SIGNOFF PASS
     - +24.1, +28.4
     - 0
     - +12.9, +13.3
     - 0, 1 track
     - 0
     - 3,660 um2, 1,181 um2
   * - base-outline
     - whole sign-off of both levels with the outline goals, ``--record`` and ``--release``
     - +24.1, +28.4
     - 0
     - +12.9, +13.3
     - 0, 1 track
     - 0
     - 3,660 um2, 1,181 um2
   * - eco-final
     - ECO revision, both levels, whole sign-off with ``--record``
     - +24.1, +28.4
     - 0
     - +12.9, +12.7
     - 0, 1 track
     - 0
     - 3,679 um2, 1,181 um2
   * - release-1.0
     - fresh clone, one ``make signoff`` with ``--release``: both revisions, own checks, hand-off
     - +24.1, +28.4
     - 0
     - +12.9, +12.7
     - 0, 1 track
     - 0
     - 3,660 and 3,679 um2, 1,181 um2
   * - bench-compile
     - benches and CI only, no layout
     -
     -
     -
     -
     -
     -
   * - rounding-threshold
     - pass bench, coverage, mutants and netlist runs of both revisions, on the layouts of c038c0a
     -
     -
     -
     -
     -
     -
   * - eco-bench-base
     - the ECO copies of both benches with ``+base`` on the base RTL
     -
     -
     -
     -
     -
     -
   * - port-budgets
     - both levels routed on the 1.0 RTL with the new minimum budgets, sign-off timing only
     - +27.3, +15.2
     - 0
     - +13.4, +14.3
     -
     -
     -
   * - power-recovery
     - release 1.1, both revisions, whole sign-off with ``--record``, own checks, hand-off
     - +25.6, +38.2
     - 0
     - +10.3, +13.1
     - 0, 1 track
     - 0
     - 3,655.5 and 3,674.6 um2, 1,181.8 um2
   * - release-1.1
     - fresh clone, one ``make signoff`` with ``--release``: both revisions, own checks, hand-off
     - +25.6, +38.2
     - 0
     - +10.3, +13.1
     - 0, 1 track
     - 0
     - 3,655.5 and 3,674.6 um2, 1,181.8 um2
   * - top-hold-buffers
     - release 1.0 rebuilt to routing at both levels, and the 1.1 top on its pass views, flow timing only
     - +17.5, +21.3
     - 0
     - +12.5, +13.0
     - 0, 1 track
     - 0
     - 3,659.9 and 1,181.0 um2
   * - gate-proof-assembly
     - clock-gate proofs against release 1.0's RTL, no layout
     -
     -
     -
     -
     -
     -
   * - scan-enable
     - 1.1 RTL, shift-mode ``scan_en`` budgets, both levels routed, no spares; sign-off timing and power only
     - +27.1, +78.4
     - 0
     - +6.6, +13.5
     - not read
     - 0
     - not read
   * - spare-cells
     - release 1.2: both levels with spares and the metal-only ECO, whole sign-off with ``--record``
     - +26.8, +94.6
     - 0
     - +8.3, +12.7
     - 3 tracks, 1 track
     - 0
     - 3,730.8 and 1,217.5 um2
   * - release-1.2
     - fresh clone, one ``make signoff`` with ``--release``: both revisions, own checks, hand-off
     - +26.8, +94.6
     - 0
     - +8.3, +12.7
     - 3 tracks, 1 track
     - 0
     - 3,730.8 and 1,217.5 um2
   * - top-mutant-invalid-swap
     - extra top bench and the top's mutant check, no layout
     -
     -
     -
     -
     -
     -
   * - speed-grade
     - trial: the routed 1.2 pass timed at 800 ps on the flow's extraction (closure record)
     - -68.8
     - 652 endpoints below 0
     - +7.6
     - not read
     - not read
     - 3,730.8 um2
   * - speed-grade
     - first fast build (058ad78), both fast levels routed, sign-off of each
     - +25.5, +60.3
     - 0
     - +8.8, +12.2
     - 0, 0
     - 0
     - 3,818.0 and 1,239.9 um2
   * - speed-grade
     - release 1.3 layouts (022e4f5), standard grade, whole sign-off with ``--record``
     - +27.1, +77.6
     - 0
     - +6.5, +8.5
     - 0, 0
     - 0
     - 3,734.2 and 1,240.3 um2
   * - speed-grade
     - release 1.3 layouts (022e4f5), fast grade, whole sign-off with ``--record``
     - +25.8, +61.1
     - 0
     - +9.9, +13.0
     - 0, 0
     - 0
     - 3,824.0 and 1,227.7 um2
   * - release-1.3
     - fresh clone, one ``make signoff`` with ``--release``: both grades, both revisions, own checks, hand-off
     - +27.1, +77.6; +25.8, +61.1
     - 0
     - +6.5, +8.5; +9.9, +13.0
     - 0, 0; 0, 0
     - 0
     - 3,734.2 and 1,240.3 um2; 3,824.0 and 1,227.7 um2
   * - coefficient-search
     - both benches on the RTL at 0.8 and 0.8888 ns, seeds 1 to 8, and the search alone, no layout
     -
     -
     -
     -
     -
     -
   * - top-mutant-invalid-swap
     - the test in the top bench as ``+test=invalid_swap``, and the top's mutant check, no layout
     -
     -
     -
     -
     -
     -
   * - release-1.3
     - all eight levels, whole sign-off with ``--record`` at 54e653a on the layouts of 022e4f5
     - +27.1, +77.6; +25.8, +61.1
     - 0
     - +6.5, +8.5; +9.9, +13.0
     - 0, 0; 0, 0
     - 0
     - 3,734.2 and 1,240.3 um2; 3,824.0 and 1,227.7 um2
   * - release-1.3
     - fresh clone of 54e653a, one ``make signoff`` with ``--release``: all eight levels pass, own checks, hand-off
     - +27.1, +77.6; +25.8, +61.1
     - 0
     - +6.5, +8.5; +9.9, +13.0
     - 0, 0; 0, 0
     - 0
     - 3,734.2 and 1,240.3 um2; 3,824.0 and 1,227.7 um2
   * - eco-masks
     - both ECO passes in five masks on the 1.3 base, try runs of frozen, routing, drc, equiv, slack, electrical and structure, and the frozen check with every layer held
     - +25.7; +22.7
     - 0
     - +6.5; +9.9
     - 0; 0
     - 0
     - 3,734.2 um2; 3,824.0 um2
   * - release-1.4
     - all eight levels, whole sign-off with ``--record`` at 4eb0eef (the base levels from fb8d35f on, the same files)
     - +27.1, +77.6, +25.7, +77.6; +25.8, +61.1, +22.7, +61.1
     - 0
     - +6.5, +8.5, +6.5, +8.4; +9.9, +13.0, +9.9, +13.0
     - 0
     - 0
     - 3,734.2 and 1,240.3 um2; 3,824.0 and 1,227.7 um2
   * - release-1.4
     - fresh clone of f33dae1, one ``make signoff`` with ``--release``: all eight levels pass, own checks, hand-off
     - +27.1, +77.6, +25.7, +77.6; +25.8, +61.1, +22.7, +61.1
     - 0
     - +6.5, +8.5, +6.5, +8.4; +9.9, +13.0, +9.9, +13.0
     - 0
     - 0
     - 3,734.2 and 1,240.3 um2; 3,824.0 and 1,227.7 um2
   * - p1-derivative
     - the one-peak derivative's four levels, whole sign-off with ``--record``, own checks, hand-off
     - +26.0, +59.7, +26.0, +59.7
     - 0
     - +8.3, +14.4, +8.3, +14.4
     - 0 (main pass: 1 track at the pass, 13 at the top)
     - 0
     - 2,211.9 and 1,207.4 um2
   * - release-1.5
     - fresh clone of 0b62e8a, one ``make signoff`` with ``--release``: all twelve levels pass, own checks, hand-off
     - +27.1, +77.6, +25.7, +77.6; +25.8, +61.1, +22.7, +61.1; +26.0, +59.7, +26.0, +59.7
     - 0
     - +6.5, +8.5, +6.5, +8.4; +9.9, +13.0, +9.9, +13.0; +8.3, +14.4, +8.3, +14.4
     - 0
     - 0
     - 3,734.2 and 1,240.3 um2; 3,824.0 and 1,227.7 um2; 2,211.9 and 1,207.4 um2
   * - scan-chain-budgets
     - all twelve levels laid out again with the chain ports' 60% external delay, whole sign-off of each with ``--record``, own checks, hand-off
     - +27.7, +72.6, +24.4, +72.6; +23.9, +59.7, +24.0, +59.7; +27.3, +86.2, +27.3, +86.2
     - 0
     - +9.8, +9.8, +8.7, +9.8; +9.9, +9.7, +9.9, +9.5; +7.9, +10.7, +7.9, +10.7
     - 0 (main pass: 1 track at the pass, 2 at the fast pass, 12 at the one-peak top)
     - 0
     - 3,745.0 and 1,202.6 um2; 3,833.7 and 1,230.8 um2; 2,217.5 and 1,197.0 um2
