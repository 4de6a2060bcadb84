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

Whole sign-off
--------------

One whole run, ``signoff run signoff/mdet_1160.toml -j 5 --record``, started after the run of r20
had ended, took about 1 hour 45 minutes and ended ``SIGNOFF PASS mdet_1160: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record``.

=============  =======  =================================================================
Check          Verdict  Figures and notes
=============  =======  =================================================================
frozen         PASS     no change to ports, logic, clock tree, placement, pins, pin order or
                        outline against the base DEF of r20
goals          PASS     tone interval 12, latency 76 cycles, die area 85,861 um2, core period
                        at most 0.862 ns
sdc            PASS     period, input and output delays hold at the three corners: the tone
                        inputs 40% and the decision outputs 50% of 862.0 ps (344.8 and
                        431.0 ps)
slack          PASS     setup func SS +10.7, TT +143.5, FF +212.3 ps; shift +645, +741,
                        +795 ps; hold +19.7, +14.7, +7.9 ps in both modes
clocks         PASS     port skew 16.0 ps at SS, clock slew 22.2 ps
rtl            PASS     7 of 7, as on r20
equiv          PASS     final netlist against the synthesized one, scan_en held at 0
gatesim        PASS     all 96 runs on both netlists, three random starts and all ones
mutants        PASS     28 of 30 and 16 of 20 caught
coverage       PASS     lines 99.6%, branches 98.4%
power          PASS     153.3 mW at TT on the workload at 0.862 ns, of it 58.5 mW the SRAMs'
ir             PASS     VDD 1.47%, VSS 1.12% (limit 3%)
routing, drc,  PASS     no router violation; no DRC marker beyond the rules that stock
lvs                     blocks break; no open, short or unlabelled port
=============  =======  =================================================================

The worst setup path at SS runs from the input ``tone_first`` to ``u_input.credits[1]``, at
+10.7 ps. The SLVT share stays at 19.34% (``make check-final-1160``), under the cap of 32%.
