r21: round 1 of the 1,160 MHz revision on the r20 base
======================================================

This run took the final database of r20 (``build/flow/layout/11_eco.odb``) to 862.0 ps with
``eco/1160_round1.tcl`` as in r19 (``make eco-1160``, commit 8186fb1, four threads and eight for the
router). The script is unchanged; only its start is new.

Before the round
----------------

At 862.0 ps the base layout missed setup at SS on 3 ends in the flow's timing:

================================================================  =========
End (SS, func)                                                    Slack
================================================================  =========
``u_search.layer[2].u_layer.u_imag.shifted[18]``                  -4.65 ps
``u_qr.age[5].slot[2].final_value.result[9]``                     -2.94 ps
``u_output.count[2]``                                              -0.66 ps
================================================================  =========

The worst two ends are a layer-2 imaginary-part shift and a QR result register; the rotation
unit's CORDIC stages, which set the misses of r19 on the r18 base, meet the new period here. The
tone and decision budgets are 40% and 50% of the period in the one SDC, 345 ps and 431 ps at
862.0 ps.

The round
---------

===========================================  ===================================
Figure (flow's timing)                       Value
===========================================  ===================================
Setup at SS before the round                 -4.7 ps, 3 ends
Cells swapped to SLVT, pass 1                352
Setup at SS after the swaps                  +10.0 ps
Buffers added by the setup repair            0
Hold buffers added at FF                     8
Cells added, of the start's 191,679          8 (0.004%; limit 3%)
Cells of the start moved                     0
Nets routed again                            16
Router violations, antenna violations        0, 0
SLVT share of the cells                      35,574 of 183,920, 19.3% (cap 32%)
Setup at SS, hold at FF after routing        +10.0 ps, +12.0 ps
Run time                                     78 s
===========================================  ===================================

The count of 191,679 is every instance of the start but fill: cells, taps, decaps and the 15
SRAMs. The frozen check of the sign-off counts the same changes against the base DEF.

Checks
------

``make equivalence-1160`` proves the round's netlist equal to the frozen final netlist of r20,
register by register, in 11 s; with ``EQUIVALENCE_FAULT=1`` (one AND2 changed to an OR2) the same
proof fails. ``make check-final-1160`` passes every finding: SLVT (19.34%), the outline, utilization
(57.5%), the pins, the SRAM lead (33.1 to 48.7 ps midway) and the skew that the timed clk paths see
(40.8 ps against setup and 39.1 ps against hold at SS, against 43.1 ps, 5% of the new period); the
spread over all flip-flops is the base's 55.1 ps. The scan shift passes through all
16 chains of the round's netlist, and the workload and tracked_config runs of the bench pass on it
(``make scan-sim bench-netlist`` on it).
