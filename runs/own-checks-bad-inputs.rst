Own checks on bad inputs
========================

We ran each of the checks of ``make own-checks`` and the two checks at
the stop after placement once on the current layouts, and then once on a bad
copy of one of its inputs. The layouts were the routed pass and the routed top
rebuilt after the top's M7 straps were put in step with the passes, with both
sign-off reports made on them. Every bad copy was made in a scratch folder
that is not part of the checkout and was pointed at through the check's own
make variable, and the verdicts went to the build folder
(``CHECKS=build/checks-bad``). Every bad run but one printed the line below
and ended non-zero. The two equivalence checks were added after the others and
tried in the same way. The spare map was added with release 1.2 and tried on
the first routed pass and top of that release, the first layouts with spare
cells.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - check
     - bad input
     - what it printed
     - on the real input
   * - scan_shift_pass
     - pass netlist with the SI of ``g_peak[0].g_lane[0].u_lane.product_i[11]``
       cut from the QN before it (``CHECK_PASS_NETLIST``)
     - ``FAIL pass chain 7: after 246 flops the chain reaches nothing``
     - ``PASS 8 chains of 366 to 367 flops, 467 pattern bits each``
   * - scan_shift_pass
     - pass netlist with the SE of ``product_i[12]`` of the same lane tied to
       0, so the chain traces but that flop takes D in shift
     - ``FAIL 1 of 8 chains lose pattern bits`` (chain 7, 237 of 467 bits
       wrong)
     - as above
   * - scan_shift_top
     - top netlist with ``scan_in[4]`` and ``scan_in[5]`` of ``u_pass3``
       crossed (``CHECK_TOP_NETLIST``)
     - ``FAIL top chain 4 enters u_pass3/scan_in[5]``
     - ``PASS 10 chains of 76 to 2202 flops, 2302 pattern bits each``
   * - reset_x_pass
     - file list with a copy of ``cfr_bank_control.sv`` in which
       ``active_bank`` is left out of the reset (``PASS_RTL``)
     - ``FAIL 87 of 89 cycles with an unknown control output, first
       stat_active_bank after 3 cycles``
     - ``PASS no unknown control output in 89 cycles after reset``
   * - reset_x_top
     - file list with a copy of ``cfr_ahb_slave.sv`` in which ``ahb_hresp``
       is left out of the reset (``TOP_RTL``)
     - ``FAIL 1 samples with an unknown control output, first ahb_hresp after
       1 hclk cycles``
     - ``PASS no unknown control output in 519 core and 115 hclk cycles after
       reset``
   * - reset_x_top
     - the same with ``ahb_hreadyout`` left out of the reset
     - at first nothing for 30 minutes (see below). With the watchdog now in
       the testbench, ``FAIL no verdict after 20000 ns, ahb_hreadyout is x``
     - as above
   * - flat_timing_ss
     - pass SPEF without the parasitics of ``_0001_``, the net of
       ``u_output_stage.out_data[0]`` (``CHECK_PASS_SPEF``)
     - ``FAIL 6 loaded drivers have no parasitics,
       u_pass0/u_output_stage.out_data\[0\]$_DFF_P_/QN first``
     - ``PASS setup 17.5 ps in func, hold 28.2 ps in func``
   * - flat_timing_ff
     - top SPEF without the parasitics of its net ``_0001_``
       (``CHECK_TOP_SPEF``)
     - ``FAIL 1 loaded drivers have no parasitics,
       u_ahb_slave.ahb_hrdata\[0\]$_SDFFE_PP0P_/QN first``
     - ``PASS setup 301.6 ps in func, hold 13.4 ps in func``
   * - slvt_share_pass
     - pass netlist with all 4,973 RVT and LVT buffers and inverters swapped
       to SLVT (``CHECK_PASS_NETLIST``)
     - ``FAIL SLVT 9671 of 25059 cells, 38.6% against 32%``
     - ``PASS SLVT 4698 of 25059 cells, 18.7% against 32%``
   * - slvt_share_top
     - top netlist with all 4,034 RVT and LVT buffers and inverters swapped to
       SLVT (``CHECK_TOP_NETLIST``)
     - ``FAIL SLVT 5256 of 9085 cells, 57.9% against 32%``
     - ``PASS SLVT 1222 of 9085 cells, 13.5% against 32%``
   * - utilization_pass
     - final pass database without the 3,670 cells of the second peak, its
       macros kept (``CHECK_PASS_LAYOUT``)
     - ``FAIL 45.6% of the core less macros (target 54%)``
     - ``PASS 53.2% of the core less macros (target 54%), 62.2% with macros``
   * - channels_top
     - final top database with ``u_pass5`` moved 6 um east
       (``CHECK_TOP_LAYOUT``)
     - ``FAIL channels 8.00, 8.00, 8.00, 8.00, 14.00 um against 12 um (14.00
       um between u_pass4 and u_pass5)``
     - ``PASS channels 8.00, 8.00, 8.00, 8.00, 8.00 um against 12 um``
   * - ir_sum
     - top sign-off report with the VDD drop raised from 0.53% to 2.53%
       (``CHECK_TOP_REPORT``)
     - ``FAIL VDD 1.04 + 2.53 = 3.57%, VSS 1.00 + 0.50 = 1.50% against 3%``
     - ``PASS VDD 1.04 + 0.53 = 1.57%, VSS 1.00 + 0.50 = 1.50% against 3%``
   * - equivalence_pass
     - final pass netlist with the AND2 cell ``_1849_`` changed to an OR2
       (``CHECK_PASS_NETLIST``)
     - ``FAIL no full proof``, the proof log ending not equivalent
     - ``PASS final netlist proved equal to the RTL in full``
   * - equivalence_top
     - final top netlist with the AND2 cell ``_1753_`` changed to an OR2
       (``CHECK_TOP_NETLIST``)
     - ``FAIL no full proof``, the proof log ending not equivalent
     - ``PASS final netlist proved equal to the RTL in full``
   * - spare_map_pass
     - final pass DEF of release 1.2 without the generic set of window x2 y3,
       its 11 cells ``spare_g2_3_*``, its tie cell and its tie net
       (``CHECK_PASS_DEF``)
     - ``FAIL window x2 y3 (33.97 to 50.41, 57.66 to 76.53 um) has 898 logic
       cells and no free INVx2, BUFx4, AOI21x1, OAI21x1, XOR2x1, AO22x1,
       SDFHx1, TIEHIx1, TIELOx1 (1 of 1 windows that fail)``
     - ``PASS 28 of 28 windows with 40 or more logic cells hold a free spare
       of each of the 11 generic types (4 x 7 windows), 536 spares, 536 free,
       0 used, 60 tie cells``
   * - spare_map_pass
     - the same DEF with the output of ``spare_g1_4_6_XOR2x1`` driving the
       load of net ``_0500_``, as a fix would use it
     - ``FAIL window x1 y4 (17.52 to 33.97, 76.53 to 95.39 um) has 178 logic
       cells and no free XOR2x1 (1 of 1 windows that fail)``
     - as above
   * - spare_map_top
     - final top DEF of release 1.2 without the generic set of window x5 y3
       (``CHECK_TOP_DEF``)
     - ``FAIL window x5 y3 (195.10 to 233.90, 115.09 to 153.09 um) has 1693
       logic cells and no free INVx2, BUFx4, NAND2x1, NOR2x1, AOI21x1,
       OAI21x1, XOR2x1, AO22x1, SDFHx1, TIEHIx1, TIELOx1 (1 of 2 windows that
       fail)``
     - ``PASS 15 of 15 windows with 40 or more logic cells hold a free spare
       of each of the 11 generic types (12 x 4 windows), 165 spares, 165
       free, 0 used, 15 tie cells`` (after the fix below)
   * - pass-check
     - placed pass DEF with ``in_data[0]`` moved to the north edge on M5
       (``PASS_CHECK_DEF``)
     - ``FAIL: pin in_data[0] on the top edge, not left`` and ``FAIL: pins
       in_data[0] and out_data[0] do not face each other``
     - ``check_stop: 3_place passes``, ``check_floorplan: ... passes``, and
       the netlist is equivalent to the RTL
   * - pass-check
     - placed pass database with the delay line macro left PLACED
       (``PASS_CHECK_STAGE``)
     - ``FAIL: macro u_delay_line.u_delay_ram.u_macro is PLACED, not fixed``
     - as above
   * - top-check
     - placed top DEF with ``dac_valid`` moved to the west edge
       (``TOP_CHECK_DEF``)
     - ``FAIL: pin dac_valid on the left edge, not right``
     - ``check_stop: 3_place passes``, ``check_floorplan: ... passes``
   * - top-check
     - placed top database with ``u_pass2`` left PLACED (``TOP_CHECK_STAGE``)
     - ``FAIL: pass u_pass2 is PLACED, not fixed``
     - as above

Misses and limits
-----------------

``reset_x_top`` did not end when ``ahb_hreadyout`` was unknown after reset.
The testbench's access task waits for ``ahb_hready`` to be 1 without a bound,
and neither the testbench nor its make rule had a time limit, so the simulator
ran for 30 minutes without a verdict, and in ``make signoff`` it would have
hung the own checks. The testbench now has a watchdog that ends the run with a
FAIL line after 20 us, about 40 times the normal run. On the same bad input it
then failed at once, and on the real input it still passes.

The stop checks write their logs (and the equivalence run) into the level's
build folder, and their targets depend on the placed database. We therefore
ran them with ``PASS_BUILD`` or ``TOP_BUILD`` set to a scratch folder that
links the real placed layout and constraints, and with ``make -o`` on the
placed database so that no stage was rebuilt. ``PASS_CHECK_DEF`` and
``TOP_CHECK_DEF`` reach only the floorplan half, because the constraints and
placement half reads ``STAGE.odb`` from the build folder, so that half was
given its bad database through ``PASS_CHECK_STAGE`` and ``TOP_CHECK_STAGE``.
The equivalence step of ``pass-check`` was not given a bad netlist, because the
target stops at the first step that fails.

The bad inputs of the flat timing checks reach only the guard on missing
parasitics. The slack verdict was seen to fail on the earlier top, before the
strap and constraint changes, with ``flat_timing_ss FAIL setup -12.0 ps in
shift`` at ``u_dac_stage.round_valid``. It was not given a bad input on the
current layouts.

In the first bad pass of the spare map, window x2 y3 still has a free NAND2x1
and NOR2x1, because the rounding group of lane 00 stands in it, and the map
counts every free spare of a generic type. The ECO revision's pass of the same
build, where the rounding takes 128 spares of the lane and component groups,
passes with 408 free and 128 used, since no generic set is touched. The ECO
revision's top was still the top of release 1.1, without spares, and was not
tried.

The first top with spares failed on its real layout. The north-west window
x0 y3 held 44 of the top's cells in the final layout but 32 after global
placement, when the spare stage counted it, so it got no set; window x10 y3
held exactly 40 at that stage. The spare stage now places a set wherever 20
cells stand after global placement, half the map's threshold (specification,
"Generic spares"), and the rebuilt top passes with 15 sets.
