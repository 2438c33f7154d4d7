Bench compile time and CI
=========================

After the rounding tests came in, CI took 28.8 minutes alone on 15 cores
(commit c313db3, run ``release-1.0``), against an aim of 20. Almost all of
it went into building the two benches, not into running them. A test ran in
well under a second, but sign-off builds each bench several times (bench,
coverage, the mutant models), and one build of the top bench took 10.6
minutes and one of the pass bench 5 minutes.

The simulator that sign-off uses inlines every task and function into the
process that calls it and unrolls loops of constant bounds. Two things made
that explode:

- The top bench ran every test from one ``initial`` block, so all sixteen
  tests, several of them twice, became one function of 51,076 lines.
- The rounding set's helpers of both benches passed the whole 128-word
  operator by value at every coefficient read, and their searches (the
  inverse modulo 1024, 400 tries for a residue, eight rows of a set) were
  unrolled, with every call inside copied again. The pass bench's rounding
  test became one function of 691,013 lines.

The C++ compiler takes far more than linear time on functions of that size.

Fix
---

Each test now runs in a process of its own, started by the dispatch in the
main block, so each becomes a function of its own. The coefficient is read
in place from the operator, and the three searches carry the simulator's
directive against unrolling. The helpers that both benches shared word for
word (the inverse, the lane product, the coefficient access, the row sums
and the row fit) now stand once, in ``tb/rounding_rows.svh``. No check
changed: every test of both benches, on the base RTL and with ``+eco``, with
an unknown test name and with none, printed the same lines before and after,
only the wall-clock lines differing (30 runs compared).

.. list-table::
   :header-rows: 1

   * - figure
     - before (benches of commit e0ea791)
     - after (benches of commit 02b5efb)
   * - build of the top bench, 4 compile jobs
     - 10.6 min
     - 20 s
   * - build of the pass bench, 4 compile jobs
     - 5.0 min
     - 22 s
   * - CI alone on 15 cores, fresh clone, empty HOME
     - 28.8 min
     - 6.7 min
   * - coverage, pass and top (lines, branches)
     - 98.8/98.6%, 99.8/99.6%
     - the same
   * - mutants, pass and top (all, control)
     - 27/30, 20/20; 30/30, 20/20
     - the same, with the same three survivors

The builds were timed with the commands that sign-off wrote into its bench
log, while a layout run shared the machine, so the two "before" figures are
high by some margin. The CI figures are from ``.ci/run`` alone on fresh
clones::

  ci: 5 passed, 0 failed
  rc=0 seconds=401

In the new CI run the top's bench check took 28 s and its mutants 167 s, the
pass's 21 s and 49 s, and each ECO bench check under 30 s.

The set builders and aim counters of the two benches differed in their
random sources and in how they report an error, and shared shapes but not
lines, so they were left apart here. The peak draw and the aim counts moved
into the include later (run ``rounding-threshold``); the set builders, the
vector makers and the per-vector tallies still stand apart.
