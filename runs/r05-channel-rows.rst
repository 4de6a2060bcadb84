r05: rows in the pin channels, chains ending at the pins
========================================================

Two floorplan changes, on a newer RTL (174,597 cells, 32,009 flops,
25,011 um2 of cells):

- The pin channels between facing SRAMs now hold rows, each with a tap at
  its start (2,104 rows). The store's address and enable registers can
  then sit beside the macro pins, which lie at the top of each macro's
  west edge. The worst SRAM input went from -315 ps (r04) to +36 ps.
- Each scan chain now runs down its column, so that it ends at the south
  edge where the scan outputs are. The scan outputs had missed their 50%
  output budget by up to 170 ps in the functional mode.

The functional constraints also bound the paths from ``rst_n`` to two core
periods (r04).

Results
-------

Core 410.83 x 205.74 um, 55.7% utilization with the macros. Global
placement ended at an overflow of 0.0995. After stitching and detailed
placement, with ideal clocks at SS: WNS -178.2 ps, TNS -39.6 ns. The
floorplan check passed.

==========  ========  =================================================
Unit        WNS ps    Worst endpoint
==========  ========  =================================================
u_qr        -178.2    ``lane[4].cordic.u_stage[2][19]``
u_search    -121.4    ``layer[3].u_layer.inner.partial_im_3[20]``
u_rotation   -90.7    ``rotator.third_value[6][19]``
u_input      -77.7    ``credits[3]``
u_tracker    -65.9    ``u_lms.sum_re[22]``
ports        -17.9    ``tone_ready``
u_store      +36.0    ``g_bank[1].g_slice[0].u_sram.u_macro/ce_in``
==========  ========  =================================================

Early sign-off
--------------

``signoff run signoff/mdet.toml --early`` on this placed DEF passed lock,
placement (taps of all 188,363 cells), exceptions, constrained and sdc in
both modes, in 10 minutes. The same run on r02's DEF, with 228,650 cells,
had taken 16.

Equivalence
-----------

One proof from the RTL straight to the placed netlist ran out of its
1,800 s budget (1,006 registers without a partner). The proof now runs in
two steps. The placed netlist, with ``scan_en`` at 0, is equal to the
synthesized netlist, register by register, in under a minute. The
synthesized netlist against the RTL, with synthesis's stages as hints, was
still open after 900 s, with 28,028 compare points undecided, the first of
them at the SRAM address pins. Both steps pass on a 27,000-cell test
design in 21 s.
