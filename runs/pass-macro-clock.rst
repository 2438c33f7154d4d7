Pass run: macro clock buffers
=============================

This run took the macro clock buffers from ``pass-macro-leaf`` and went
through the whole sign-off run. The clock rules passed, with 26.3 ps of
clock-pin slew at the typical corner, port registers within 6.6 ps of the
mean arrival at SS and 19.3 ps of skew. Setup met by 19.6 ps at SS and hold by
10.3 ps at FF, the worst hold path ending at an operator macro's data input.
DRC, LVS, routing, placement, power grid and equivalence passed.

The static IR drop failed::

   FAIL  ir           0 of 2 items passed, 477 s
           fail drop/VDD: 2.4251 % (at most 2), 15.3 mV at u_delay_line.u_delay_ram.u_macro (33.33, 66.912)
           fail drop/VSS: 2.2198 % (at most 2), 14 mV at u_delay_line.u_delay_ram.u_macro (33.33, 66.912)

The operator macros, at 3 mW each, dropped about 4.5 mV. The delay line draws
4 mW but dropped three times as much, because it is only 8.4 um wide and its
supply pins are thin M4 rails, while the core's M5 straps stand 5.4 um apart.
Exactly one M5 strap of each net crossed the delay line, so its whole current
went through 18 vias to that strap.

The fix is a macro grid with M5 straps of its own over every macro, at a pitch
of 2.16 um in place of 5.4 um, joined to the macros' M4 rails and to the M6
straps. The macro grid's halo was set to 0 so that the core straps still reach
the rows next to the macros. Four straps of each net now cross the delay line.
The next run is ``pass-macro-grid``.

Sign-off also failed on two checks outside the layout. Mutants caught 24 of
30 (80%, at least 85%), and the record check found no row for ``cfr_pass`` in
``runs/signoff.csv``. Coverage failed on a mismatch of the bench in its
coverage build (``MISMATCH edge 0: model: pass_vector row 5 gives
0000271100000000``). The bench and the model were being changed at the time,
and coverage passed in the next run.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - ``pass-macro-grid``
   * - IR drop, VDD
     - 2.43% (15.3 mV)
     - 1.04% (6.5 mV)
   * - IR drop, VSS
     - 2.22% (14.0 mV)
     - 1.00% (6.3 mV)
   * - setup slack, SS
     - +19.6 ps
     - +24.1 ps
   * - hold slack, FF
     - +10.3 ps
     - +12.9 ps
