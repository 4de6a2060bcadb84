r10: repair with 30 ps in hand, and the flow as it stands
=========================================================

Repair aiming at zero slack left r08's gated netlist at -0.1 ps after
detailed placement, and the clock tree and routing still have to come. The
plan keeps about 30 ps of setup slack in the base layout. This run set the
repair's margin to 30 ps (``setup_repair_margin`` in ``flow/config.tcl``)
and ran stitch, repair and detailed placement again from the global
placements of r08.

Margin
------

================================  ===========  ===========  ===========  ===========
Figure                            no gates, 0  no gates, 30 gates, 0     gates, 30
================================  ===========  ===========  ===========  ===========
WNS after repair ps               +30.7        +61.9        0            +45.3
WNS at detailed placement ps      +28.6        +62.2        -0.1         +38.5
SLVT share                        8.3%         11.3%        4.6%         6.8%
Placed cell area um2              28,002       28,038       25,295       25,326
================================  ===========  ===========  ===========  ===========

The margin costs 0.1% of cell area and two to three points of SLVT, far
less than the synthesis margin of r09, and it stays well under the 20% cap.
It is adopted.

The flow as it stands
---------------------

``make ci-flow BUILD=build/flow2`` on the RTL of this run, with the committed
settings: no synthesis margin, no inferred clock gates, repair with 30 ps in
hand. It ran in 3 min 40 s on 4 threads, and the floorplan and scan check
passed.

====================================  ==============
Figure                                Value
====================================  ==============
Cells in synthesis                    169,321
Cells for the size check              168,115
Synthesized cell area um2             24,159
WNS after global placement ps         -167.0
WNS after the stitch ps               -101.2
WNS at detailed placement ps          +65.7
TNS at detailed placement ns          0
Hold ps (ideal clocks)                +23.7
SLVT share                            10.7% (19,248 of 179,321)
Placed cell area um2                  27,704
Utilization with macros               54.8%
Global placement overflow             0.0995
====================================  ==============

==========  ========  ===========================================
Unit        WNS ps    Worst endpoint
==========  ========  ===========================================
u_rotation  +65.7     ``rotator.second_value[131]``
u_search    +67.3     ``layer[3].u_layer.u_imag.distance[62]``
u_tracker   +74.5     ``u_lms.product_ac[22]``
u_qr        +79.7     ``lane[3].cordic.v_stage[9][19]``
u_input     +86.1     ``ready``
==========  ========  ===========================================

Repair removed 5,020 buffers, inserted 2,760, resized 39,494 cells (25,755
of them to SLVT) and rebuilt 430 cones of logic in 47 s. Synthesis left 367 flops
larger than x1; after repair 2,206 of the 31,310 scan flops are larger than
``SDFHx1`` or in SLVT.

Stage times: synthesis 72 s, floorplan 4 s, power grid 5 s, scan swap 2 s,
global placement 51 s, stitch and repair 60 s, detailed placement 10 s, the
check about 16 s.

The placed netlist is equal to the synthesized one: the
register-by-register proof with ``scan_en`` at 0 passed, the SLVT cells and
the rebuilt cones included.

``signoff run signoff/mdet.toml --early`` on this placed DEF, SLVT cells
included, passed lock, placement (taps of all 179,321 cells), exceptions,
constrained and sdc in both modes, in 12 minutes.
