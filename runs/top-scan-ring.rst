Top run: scan ring, shift reset bound and M7 phase
==================================================

We rebuilt both levels from a clean build folder. The pass came out
byte-identical to run ``pass-macro-grid`` and passed its whole sign-off. The
top's floorplan check at the stop after placement then failed::

  FAIL: u_dac_stage.round_data\[26\]$_DFF_P_ stands outside the east stage

Chains 8 and 9 were ordered by an angle that was half a turn off, so both
began at the middle of the north band and jumped from the east strip to the
west strip under the pass row. That 450 um scan net pulled the output stage's
flop into the channel between passes 4 and 5 during the second global
placement. With the angle counted from south, each chain runs from the south
pins up the west strip, along the north band and down the east strip, and the
check passes.

The whole sign-off of that layout failed on two items::

  FAIL  slack   fail setup/shift/SS: -0.001509 ns (at least 0), core_rst_n to
                u_dac_stage.round_valid$_SDFF_PP0_/D; 2 of 3031 endpoints miss
  FAIL  ir      fail drop/VSS: 1.2354 % (at most 1), 7.78 mV at u_pass5 (426.75, 75.033)

The slack miss is a constraint fault. In shift mode ``scan_mode`` takes
``core_rst_n`` past its synchronizers to every flop, and the bound stayed at
one functional core period, 888.8 ps, on a 10 ns clock. The bound in shift
mode is now what the scan inputs' 40% budget leaves of the shift period,
6.0 ns.

The drop analysis draws each pass's current at the middle of its M6 supply
pins, and from there the current runs along the pins to the nearest M7 strap.
The M7 straps stood at a 10.8 um pitch, which does not divide the 75.9 um
pass pitch, so that distance grew from 0.8 um at pass 0 to 2.5 um at pass 5.
An earlier top run with the bench alone had no pass current in the analysis
and read 0.57%. The M7 pitch is now the pass pitch over seven, 10.848 um,
with a VSS and a VDD strap 0.336 um either side of the middle of every pass's
pins, and the channel between passes 4 and 5 now has its VSS strap as well.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - M7 at 10.8 um
     - M7 in step with the passes
   * - VSS drop at pass 0 to pass 5 (mV)
     - 3.49, 4.50, 5.44, 6.30, 7.08, 7.78
     - 2.01 at every pass
   * - VDD drop at pass 0 to pass 5 (mV)
     - 0.82, 2.41, 3.49, 4.50, 5.44, 6.30
     - 2.01 at every pass
   * - worst drop of the top, VDD and VSS
     - 1.00%, 1.24%
     - 0.50%, 0.53%
   * - setup slack in shift mode, SS
     - -1.5 ps
     - +520.5 ps
   * - top supply pins on M7, VDD and VSS
     - 49, 48
     - 49, 49

The figures after the fixes come from a run of sign-off's slack and drop
checks alone on the new layout. The whole run on it is recorded in
``top-final``.
