ECO benches in their base mode
==============================

The ECO's bench patch makes rounding the default of the copied benches and
keeps truncation behind ``+base``, but that mode had never run. ``make
eco-bench-base`` now runs every run of both copies with ``+base`` on the
base revision's RTL in the simulator named in ``tools/README.rst``, one file
list a run, with the bench and model from the patched copy and the RTL from
``rtl/``. CI runs it in its ECO bench step.

On commit 9a8ca7f all 24 runs pass, in 5 seconds::

  build/eco/base_runs/cfr_pass/run_11 PASS +test=rounding +base
  build/eco/base_runs/cfr_top/run_3 PASS +test=pass_rules +base
  eco-bench-base: 24 of 24 runs pass

The same target with the plusarg left out (``ECO_BASE_FLAGS=``), so that the
copies expect rounding from RTL that truncates, fails as it should::

  build/eco/base_runs/cfr_pass/run_0 FAIL +test=workload
  build/eco/base_runs/cfr_top/run_1 PASS +test=registers
  eco-bench-base: 2 of 24 runs pass

The top bench first stopped at time 0 in this simulator, its processes
waking each other without end. It gave no time scale of its own, and the
simulator's default turned its picosecond delays into zero. Sign-off always
passes 1 ns / 1 ps on its simulator's command line, so its runs were never
affected. The top bench now states its time scale, as the pass bench did,
and sign-off's bench, coverage and mutant checks of ``cfr_top`` gave the
same results afterwards (16 of 16, 99.8% and 99.6%, 30 of 30 and 20 of 20,
and the same output lines in the runs compared).
