Pass run: macros on the register leaves
=======================================

This was the first run of the pass past placement. The clock tree was built
from the south pin with the five macros' clock pins taken off the clock net,
and each pin was then connected straight to the leaf net whose buffer stood
nearest to it. The tree reached 2,932 sinks through 91 SLVT buffers, with
163.9 to 178.3 ps of latency and 14.4 ps of skew as the tree builder saw it.
Global routing on M2 to M6 ended without overflow after one extra round, and
detailed routing went from 2,263 violations to none in five rounds.

Timing at sign-off (``--only slack,electrical,clocks``) met setup and hold at
every corner, but the clock-pin slew failed at the typical corner::

   FAIL  clocks       8 of 10 items passed, 186 s
           fail slew/func/TT: 61.713 ps (at most 60), u_scalar_even.element_stage[2][24]$_DFF_P_/CLK; 14 of 2932 pins over

All 14 pins sat on ``clknet_leaf_46_core_clk``, the leaf that had taken the
delay line. Each of its two clock pins (``rclk``, ``wclk``) loads 25 fF, so
the leaf drove 70 to 74 fF where its 36 flops alone need about 20. The tree
builder had aimed that leaf at 37.5 ps and never saw the macro load.

We changed the flow so that each macro gets a clock buffer of its own, of the
same cell as the leaf buffers, driven from the net that feeds the nearest leaf
buffer and placed beside the macro's clock pins. The macro is then clocked at
the registers' arrival and no leaf carries its load. The next run is
``pass-macro-clock``.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - ``pass-macro-clock``
   * - worst clock-pin slew at TT
     - 61.7 ps (14 pins over 60)
     - 26.3 ps
   * - setup slack, SS
     - +21.2 ps
     - +19.6 ps
   * - hold slack, FF
     - +12.8 ps
     - +10.3 ps
   * - hold buffers at the tree
     - 921
     - 778

The rest of sign-off was not run on this layout.
