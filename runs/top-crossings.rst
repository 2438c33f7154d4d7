Top crossings and structure on the placed layout
================================================

We ran the sign-off checks of crossings and structure on the placed top
before routing, to settle the ``[[crossing]]`` and ``[[allow]]`` entries
early::

  signoff run signoff/cfr_top.toml --only crossings,structure \
    -D top_def=build/cfr_top/3_place.def -D pass_views=build/cfr_top/pass_estimate

Structure
---------

Eight inputs are never read::

  fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input":
       ahb_htrans[0], ahb_hwdata[24], ahb_hwdata[25], ahb_hwdata[26], ahb_hwdata[27] and 3 more

The slave treats NONSEQ and SEQ alike and reads ``htrans[1]`` alone, and write
data bits 30:24 belong to no register field. Both follow from the interface
specification, so they are listed under ``[[allow]]`` with that reason.

Crossings
---------

The bridge's crossings pass as listed: the request and acknowledge
synchronizers (one crossing each), the payload as qualified data (31
crossings, the seven unread data bits are gone) and the response (66), and
``hresetn`` into its ``core_clk`` synchronizer (2). The ``core_rst_n`` entry
fails::

  fail reset/core_rst_n: core_rst_n reaches u_pass0.core_rst_n, which is no flip-flop,
       core_rst_n reaches u_pass1.core_rst_n, which is no flip-flop ... and 291 more

The cause is the ``scan_mode`` bypass of ``u_core_reset_sync``
(``reset_out_n = scan_mode ? reset_in_n : plain_stage[1]``). Synthesis builds
it as an OA222 with a consensus term, so that the output stays known when
``scan_mode`` is unknown and both arms agree::

  OA222x2 _1504_ (.A1(!scan_mode), .A2(!core_rst_n), .B1(scan_mode), .B2(plain),
                  .C1(!core_rst_n), .C2(plain))

With ``scan_mode`` at 0 the first two terms are constant, but the third still
joins ``core_rst_n`` to the output. It can't change the output, yet case
analysis does not cut it, so the raw reset has a path past the synchronizer to
every core flop and every pass. The other two synchronizers come out as
AO21 gates without that term and pass. Neither the AND-OR spelling of the
multiplexer nor barring the 222 cells changed it (the consensus term moved to
an OA21), and a rule that drops the term for unknown values is refused where
the text keeps out another clock's values.

The fix belongs in the RTL, where the bypass can be an explicit AO22 with an
inverter behind the reset synchronizer's wrapper, kept as placed. It is open.
Shift mode was not searched, because it only shifts the chains, and its
entry for both resets (scheme other) is taken on its reason.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - first run
     - after the entries
   * - structure
     - FAIL (8 unread inputs)
     - passes by ``[[allow]]``
   * - crossings, bridge and ``hresetn``
     - pass (5 entries)
     - pass
   * - crossings, ``reset/core_rst_n``
     - FAIL (294 endpoints)
     - FAIL, open
