Both levels: minimum port budgets from the driving side
=======================================================

Release 1.0 gave every port of the pass a minimum delay of 0 from the mean
clock arrival, as if the neighbouring register switched in no time. Hold
repair then padded every input path of the pass: 346 of its 851 hold buffers
stood on port paths (run ``pass-final``), 2,076 in the chip. The minimum
delays now come from the side that drives each port, as the budgets document
derives them: 15 ps on ``in_`` and -15 ps on ``out_`` and ``stat_``, 40 ps on
``load_``, ``cfg_`` and ``core_rst_n``, 40 ps on ``scan_in`` and -40 ps on
``scan_out``. ``scan_en`` and every port of the top keep 0. No maximum
changed.

Both levels were rebuilt from the base revision's RTL with the new
constraints (``make pass top``), and the closure record and the flat timing
check were run on them::

  closure: cfr_pass SS worst setup slack 22.8 ps
  closure: cfr_pass FF worst hold slack 13.9 ps
  flat_timing_ff PASS setup 308.1 ps in func, hold 12.1 ps in func
  flat_timing_ss PASS setup 5.8 ps in func, hold 33.6 ps in func

  signoff run signoff/cfr_pass.toml --only timing
  figures: period_ns=0.8888 setup_slack_ns=0.027324 hold_slack_ns=0.013405 ...
  signoff run signoff/cfr_top.toml --only timing
  figures: period_ns=0.8888 setup_slack_ns=0.01524 hold_slack_ns=0.01429 ...

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - hold buffers
     - 1.0
     - these budgets
   * - pass, scan hops (SI pins)
     - 251
     - 251
   * - pass, macro data and address inputs
     - 221
     - 230
   * - pass, port paths
     - 346
     - 67
   * - pass, other flop data paths
     - 33
     - 25
   * - pass, total
     - 851
     - 573
   * - top, ``tile_`` inputs
     - 186
     - 194
   * - top, into pass 0's ``scan_in``
     - 0
     - 16
   * - top, its own scan hops and flops
     - 129
     - 94
   * - chip (six passes and the top)
     - 5,421
     - 3,742

Of the 67 port buffers of the pass, 65 stand on ``in_``, one a bit, one on
``scan_en`` and one on ``scan_out``. Without its buffer the worst ``in_`` path
passes by 0.4 ps at FF, so the 15 ps hold margin keeps it. The top now pads
the eight paths from its ``scan_in`` ports into pass 0 (16 buffers), because
the pass no longer does. The top's ``tile_`` buffers stay, since the
specification bounds the minimum of ``tile_`` at 0.

At FF, 376 endpoints of the pass (388 buffers) carry hold buffers although
they would pass without them by 0 to 15 ps: 236 scan hops, 67 port paths and
73 flop and macro inputs. That is the hold margin's share. A trial with a
margin of 10 ps left 400 buffers (75 on scan hops) and 8.3 ps of hold at FF,
alone and flat. The flat timing reads hold inside a pass a few picoseconds
worse than the pass alone, and 8.3 ps covers that, so release 1.1 takes the
margin of 10 ps at the pass (see the pass's flow settings); the top keeps
15 ps. The figures above are those of this run, at 15 ps.

The top's setup slack at SS fell from +28.4 to +15.2 ps at sign-off, on the
input stage's gain sum, which no budget touches. Synthesis of the top is
deterministic (the 1.0 views give the 1.0 netlist again), so the change comes
from its response to the new pass views. Only the timing checks of sign-off
were run.
