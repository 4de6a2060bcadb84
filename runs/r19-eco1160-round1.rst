r19: round 1 of the 1,160 MHz revision
======================================

This run took the final database of r18 (``build/flow/layout/11_eco.odb``) to 862.0 ps with
``eco/1160_round1.tcl`` (``make eco-1160``, four threads and eight for the router). At the new
period the base layout missed setup at SS on 153 ends by up to 10.5 ps in the flow's timing, all in
the rotation unit's CORDIC stages (``u_rotation.rotator.entry_value``, ``first_value`` and
``result_z``), which ran about 30 LVT cells deep.

Tries
-----

Three tries of the round were stopped on its own checks before the one that was kept.

===========================================  ===========================================================
Try                                          Result
===========================================  ===========================================================
Sizes in the footprint and buffers only      -8.2 ps after routing: the repair stopped where it judged
                                             further area not worth the slack; 891 cells added
The same, with area weighed less             +0.2 ps, but 6,761 buffers: 3.62% of the instances, over
                                             the 3% limit
The repair's own threshold swaps alone       no cell changed
SLVT twins on the failing paths, then sizes  kept, below
and buffers
===========================================  ===========================================================

The swap takes the worst path to each end under 10 ps and puts the SLVT twin in place of every
LVT cell on it. The twin has the same outline and pins, so the swapped cells keep their places and
their wires, and only the repair's new buffers and their nets are routed again.

The round
---------

===========================================  ====================
Figure (flow's timing)                       Value
===========================================  ====================
Setup at SS before the round                 -10.5 ps, 153 ends
Cells swapped to SLVT, passes 1 to 4         2,811, 134, 45, 27
Setup at SS after the swaps                  +1.5 ps
Buffers added by the setup repair            3,729
Cells sized by it within their footprint     1,010 (980 down, 5 up, 25 swaps)
Hold buffers added at FF                     64
Cells added, of the start's 186,856          3,793 (2.03%)
Cells of the start moved                     0
Nets routed again                            6,888
Router violations, antenna violations        0, 0
SLVT share of the cells                      41,127 of 182,882, 22.5% (cap 32%)
Setup at SS, hold at FF after routing        +10.7 ps, +9.3 ps
Run time                                     80 s
===========================================  ====================

Checks
------

The round's netlist is proved equal to the frozen final netlist of r18, register by register, in
11 s (``make equivalence-1160``); with one AND2 gate changed to an OR2 the same proof fails. The
scan shift passes through all 16 chains of the round's netlist (``make scan-sim`` on it), and
``make check-final-1160`` passes SLVT (22.49%), the outline, utilization (56.2%) and the pins, and
fails the project's own clk skew bound as the base does (62.2 ps at SS against 43.1 ps, 5% of the
new period).

A first sign-off run of some checks on the round (``signoff run signoff/mdet_1160.toml --only
slack,electrical,frozen,clocks,sdc``) was stopped during its clocks and sdc checks, because the
whole run of r18 beside it had been killed for memory. Its slack figures are those of the whole run
below.

Whole sign-off
--------------

One whole run, ``signoff run signoff/mdet_1160.toml -j 5 --record``, took 2 hours 4 minutes.

=============  =======  =================================================================
Check          Verdict  Figures and notes
=============  =======  =================================================================
lock, size     PASS     147,465 synthesized cells, buffers and ties aside (the frozen netlist)
design, bench  PASS     twelve runs; tone interval 12, latency 76 cycles
goals          PASS     tone interval, latency, and the core period at most 0.862 ns
frozen         PASS     no change to ports, logic, clock tree, placement, pins, pin order or
                        outline; 3,793 cells added, 3,017 resized, 0 moved, 0 removed
structure,     PASS
placement,
grid, macros
crossings      PASS
coverage       PASS
mutants        PASS     28 of 30 and 15 of 20 caught, as in r18
equiv          PASS     final netlist against the synthesized one, scan_en held at 0
gatesim        PASS     all 96 runs on both netlists, three random starts and all ones
electrical,    PASS
parasitics,
corners
slack          PASS     setup func SS +15.4, TT +158.1, FF +197.4 ps; shift +620, +706,
                        +754 ps; hold +13.6, +9.2, +5.3 ps in both modes
clocks, sdc,   PASS
exceptions,
constrained
lvs            PASS     no LVS deck in the kit: metal and vias traced to every pin
routing        PASS
drc            PASS     177 of 882 windows; 173,845 markers in rules that stock blocks break
                        too, none beyond them
rtl            OPEN     the same 208 rotator registers as in r18, a fault of the check
                        (``mdet_1160:rtl``)
power          FAIL     "the workload test=workload runs clk at 0.893 ns, and the mode func
                        signs it off at 0.862 ns; pass the bench that period in power.workload"
ir             ERROR    the workload's power is not known
record         N/A      17 figures written to ``runs/signoff.csv``
antenna        N/A      the kit has no antenna rules
=============  =======  =================================================================

The verdict line read ``SIGNOFF FAIL ... failed: power, ir; open: rtl``. The configuration gave the
power check no workload at the revision's period; ``signoff/mdet_1160.toml`` now passes the bench
``+period_ns=0.862`` for it (``[power] workload``), and the two checks were run again alone:
``signoff run signoff/mdet_1160.toml -j 5 --only power,ir --record`` (32 minutes).

=============  =======  =================================================================
Check          Verdict  Figures and notes
=============  =======  =================================================================
power          PASS     146.8 mW at TT on the workload at 0.862 ns, of it 40.5 mW the SRAMs'
                        estimates; the cells' own 106.3 mW (70.4 internal, 33.3 switching,
                        2.6 leakage) against 101.6 mW at 1,120 MHz
ir             PASS     VDD 1.47%, VSS 1.11%, at 168 and 126 bump feed points
=============  =======  =================================================================

A whole run of the revision with the corrected configuration has not been made.
