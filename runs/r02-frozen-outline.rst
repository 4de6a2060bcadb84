r02: frozen outline and the floorplan check
===========================================

The RTL changed under the flow between runs (241,403 cells in r01,
211,924 here), and the outline that the netlist asked for moved with it
(460.5 x 230.6 um, then 443.7 x 221.9 um). The bump feed points in
``signoff/mdet.toml`` then fell off the M9 straps near the top edge, and
the floorplan check failed on 12 VSS points. The outline of r01 is now
frozen in ``flow/config.tcl``.

Results
-------

With the frozen outline the core is 460.51 x 230.58 um, at 50.0%
utilization with the macros. Global placement ended at an overflow of
0.099. After stitching and detailed placement, with ideal clocks:
WNS -613.9 ps, TNS -273.7 ns.

The worst endpoint of each unit (``build/flow/reports/6_detail_place.units.txt``):

==========  ========  =================================================
Unit        WNS ps    Worst endpoint
==========  ========  =================================================
ports       -613.9    ``tone_ready``, from ``tone_train``
u_ring      -404.5    ``u_counters.updates[31]``, from ``rst_n``
u_store     -362.4    ``g_bank[0].g_slice[0].u_sram.u_macro/addr_in[2]``
u_output    -236.0    ``credit_return``
u_input     -221.8    ``symbol_tracking``
u_search    -220.0    ``layer[3].u_layer.inner.u_frontier.entry_valid[2]``
u_rotation  -167.3    ``rotator.entry_busy``
u_tracker   -127.6    ``u_queue.fetch[4]``
u_qr         -87.8    ``lane[5].cordic.u_stage[5][19]``
==========  ========  =================================================

Two of these are not logic depth:

- ``tone_ready`` depends on the offered beat (``tone_train``,
  ``tone_first``) through the ordering waits, so the path runs from an
  input to an output. With 40% of the period outside on the way in and
  50% on the way out, 89 ps are left, less 25 ps of uncertainty.
- The paths from ``rst_n`` run through the reset synchronizer's test
  bypass to every synchronous reset; r04 tells why and how they are
  bounded now.

The check on a broken design
----------------------------

``make check-fails`` turns the first west store macro upright and moves
``tone_valid`` east of ``tone_ready`` in memory, then runs the check. The
check must fail, and did:

.. code-block:: text

   check: FAILED  store place 0: slice 0 bank 0 R0 (want slice 0 bank 0 MY)
   check: FAILED  pin channels -6.72 10.00 um (target 10.0)
   check: FAILED  pins west to east in the order of flow/mdet.pins (2 out of place)
