r04: reset bound and outline sized again
========================================

The worst paths of r03 started at ``rst_n``. The reset synchronizer's test
bypass, ``test_mode ? !rst_n : !released[1]``, is built as one OA222 with
a redundant term that keeps the output free of glitches, and the timer
does not see that ``test_mode`` at 0 masks ``rst_n`` there. The paths from
the pin through that term to every synchronous reset were held to the
0.6-period bound meant for the clear pins. Since ``rst_n`` stays low for at
least four core cycles, the functional constraints now bound all paths from
the pin to two core periods. Keeping the synchronizers as written (their
instances under ``dont_touch``) stays, so that no other logic merges into
them.

The RTL had also shrunk (the search from 115,767 to 78,822 cells), and the
frozen outline of r01 left the core at 42.6% utilization, which the
floorplan check failed. The outline was sized again from this netlist and
frozen at 410.83 x 205.74 um (84,525 um2), and the bump feed points in
``signoff/mdet.toml`` were written anew by ``make power-sources``.

Cells per unit
--------------

==============  =======  ======  =========
Unit            Cells    Flops   Area um2
==============  =======  ======  =========
u_search         78,822  10,841  10,837.5
u_qr             46,470  10,440   7,016.2
u_rotation       25,583   3,127   3,243.5
u_tracker        10,680   2,550   1,625.5
u_input           2,897     967     470.7
u_ring            2,653     711     369.3
u_output          2,635     718     435.8
u_store           1,632     389     272.7
top and gates     2,063       4     118.1
total           173,435  29,747  24,391.3
==============  =======  ======  =========

Placement
---------

Global placement ended at an overflow of 0.099. After stitching and
detailed placement, with ideal clocks at SS: WNS -315.4 ps, TNS -225.6 ns,
54.7% utilization with the macros. The floorplan check passed.

==========  ========  ======================================================
Unit        WNS ps    Worst endpoint
==========  ========  ======================================================
u_store     -315.4    ``g_bank[3].g_slice[0].u_sram.u_macro/addr_in[3]``
u_search    -225.4    ``layer[2].u_layer.inner.u_frontier.entry_valid[5]``
u_qr        -192.2    ``lane[5].cordic.v_stage[2][19]``
u_rotation  -170.4    ``result_z[46]``
ports       -169.4    ``tone_ready``
u_output    -120.2    ``head_data[31]``
u_input     -113.4    ``ready``
u_tracker   -100.3    ``word_state[1]``
u_ring       -63.2    ``u_counters.g_counter[1].low_top``
==========  ========  ======================================================

The SRAMs' address, enable and clock pins sit at the top of each macro's
west edge, about 80 um above the logic band, so the store's address
registers drive 80 um of wire in the pin channel. The pin channels hold no
rows, since rows under 14 um get no taps.
