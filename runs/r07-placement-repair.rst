r07: timing repair before detailed placement
============================================

This run laid out r06's synthesized netlist again (171,205 cells, the same
file), with timing repair added to the layout flow, so that the change in
slack comes from the repair alone.

Failing paths of r06
--------------------

r06 placed without any repair and missed the core clock by 153.8 ps at
detailed placement, TNS -44.0 ns. The worst path of each unit ran through
arithmetic of one pipeline stage. In ``u_qr`` each lane stage does one
micro-rotation: an 18-bit ripple adder of ``FAx1`` cells, from
``lane[5].cordic.v_stage[9][19]`` to ``v_stage[10][19]``. Its start flop was
an ``SDFHx1`` with 17.7 fF on its output and a slew of 229 ps, so the first
gate already arrived at 145 ps.

The scan swap maps ``DFFHQNx1`` to ``SDFHx1``, and the two have the same
drive: at the slow corner, 115.6 ps and 117.1 ps from clock to ``QN`` into
11.5 fF. The weak start came from the stitch instead, which adds the next
flop's scan input, often several microns away, to an output that synthesis
had sized for its functional loads. No step resized a cell after that:
the flow ran only ``repair_design`` after the stitch, and only for slew and
load limits.

Fix
---

``flow/5_scan_stitch.tcl`` now runs ``repair_design`` and then
``repair_timing -setup`` at the slow corner after the chains are stitched,
before detailed placement. Repair may size the scan flops, and it may take
SLVT cells, which the other steps may not (``bar_cells`` and ``free_slvt``
in ``flow/common.tcl``). The stage counts the SLVT cells afterwards and stops
if they exceed 20% of the standard cells. Synthesis still maps to LVT alone.
Each stage's summary now also gives the worst hold slack, the cell count,
the cell area and the SLVT share.

The repair in this run aimed at zero slack; r10 sets the margin.

Results
-------

==========================  ==========  ==========  ==========
Figure                      r06         r07 stitch  r07 placed
==========================  ==========  ==========  ==========
WNS ps                      -153.8      -139.5      +23.6
TNS ns                      -44.0       -43.6       0
Hold ps (ideal clocks)                  +7.9        +7.9
Cells, taps aside                       185,548     182,179
Placed cell area um2        28,273      28,174      28,280
SLVT share                  0           0           12.8%
==========================  ==========  ==========  ==========

The repair removed 6,016 buffers, inserted 3,111, resized 62,506 cells
(40,510 of them to SLVT) and rebuilt 671 cones of logic, in 50 s. Of the
31,293 ``DFFHQNx1`` that synthesis left, about 1,700 scan flops came out
larger or in SLVT. The placed netlist still has 29,773 ``SDFHx1`` in LVT,
so sizing by slack is cheaper than a larger scan twin for every flop.

==========  ===========  ==========  ===========================================
Unit        stitch ps    placed ps   Worst endpoint after repair
==========  ===========  ==========  ===========================================
u_qr        -139.4       +23.8       ``lane[4].cordic.v_stage[1][17]``
u_tracker   -101.1       +28.1       ``u_lms.product_bd[22]``
u_rotation  -93.4        +23.6       ``result_z[9]``
u_search    -90.4        +25.4       ``layer[3].u_layer.inner.next_im_4[20]``
ports       -68.8        +56.6       ``tone_ready``
u_input     -57.6        +42.3       ``slot_timer[2]``
==========  ===========  ==========  ===========================================

r06's worst endpoint, ``lane[5].cordic.v_stage[10][19]``, now meets with
46 ps to spare. Its worst path starts at ``lane[4].cordic.directions[10][9]``,
an ``SDFHx2`` in SLVT with a slew of 49 ps, and the ripple chain runs in SLVT
``FAx1`` cells: 792 ps of arrival against 985 ps before.

Detailed placement cost 0.7 ps. Global placement ended at an overflow of
0.0986. Stage times: global placement 64 s, stitch and repair 63 s,
detailed placement 10 s.
