r26 and r27: the first 1.1 layouts
==================================

Run r28 then built the tree of BUFx8 and BUFx12 cells that the same flow had failed to balance, and
r28 and the 1,160 MHz round on it (r29) replaced r26 and r27 as the 1.1 layouts
(``runs/r28-light-tree-trials.rst``). The figures below stand for r26 and r27.

``make final`` rebuilt the 1,120 MHz block at commit c514c1e from the synthesized netlist of release
1.0 (four threads, eight for the router), and ``make eco-1160`` made the 1,160 MHz revision from its
routed database (r27). The RTL, the synthesized netlist, the pins, the outline, the floorplan and
the macro placement are those of release 1.0. The clock tree stage now stitches the scan chains
again along the trees, hold repair may take the kit's HB delay cells, the tree stage aims hold 4 ps
past the requirement, and setup repair after global routing changes only the cells on failing
paths (runs r24 and r25, the plan's Scan chains and Timing margins). The layout took 11 minutes to
the routed ECO and 130 s for the 1,160 MHz round.

Stage by stage
--------------

=============================  ==========================  ==========================
Stage (flow's figures)         Release 1.0 (r22-release)   1.1 (r26)
=============================  ==========================  ==========================
Detailed placement             159,055 cells, 26,290 um2   the same
Hold before repair, FF         -35.9 ps, -37,515 ps        -24.9 ps, -6,327 ps after
                                                           the restitch
Hold buffers, tree stage       18,724                      3,319
Tree stage, end                179,148 cells, 29,628 um2   162,975 cells, 28,223 um2
Global route stage, end        182,685 cells, 29,938 um2,  165,910 cells, 28,401 um2,
                               19.3% SLVT                  16.4% SLVT
Hold buffers, routed ECO       1,186                       735
Setup SS, hold FF, last stage  +17.8 ps, +12.0 ps          +19.1 ps, +12.0 ps
=============================  ==========================  ==========================

Hold buffers by what they drive
-------------------------------

``flow/report_hold_buffers.tcl`` on the final databases (``11_eco.odb``), with the sinks of 50 or
more per unit and pin. Release 1.0's counts come from the rebuild of commit 904c00d.

=====================  ===========  ========
Sink                   Release 1.0  1.1
=====================  ===========  ========
all hold buffers       24,173       6,965
another hold buffer    9,104        1,644
scan inputs (SI)       10,941       1,134
``u_qr`` D             1,718        1,672
``u_search`` D         875          1,297
``u_tracker`` D        572          600
``u_rotation`` D       311          353
=====================  ===========  ========

The scan input row sums the units' SI rows of 50 sinks or more. Release 1.0 has 24,173 hold
buffers in its final layout, not the 18,882 of its tree stage. The data inputs keep their hold
buffers, since their misses come from paths between unit branches (run r24).

The final layouts
-----------------

``make check-final`` and ``make check-final-1160`` pass every finding, and ``make
check-final-fails`` fails 10 findings on its broken layout, the new chain finding among them::

    check: ok      SLVT 27165 of 166659 cells, 16.30% (cap 32%, plan 20%)
    check: ok      utilization 55.7%: cells 28446 um2, macros 18609 um2, core 84525 um2, fill 34946 um2 aside (target 54%, tolerance 8%)
    check: ok      slow corner, clk skew against setup on 64391 register paths at most 32.6 ps (limit 44.6 ps; ...)
    check: ok      slow corner, clk skew against hold on 64102 register paths at most 30.0 ps (limit 44.6 ps; ...)
    check: ok      SRAM clock pins 31.6 to 47.5 ps before the register mean, midway between the corners (plan 30 to 50 ps)
    check: ok      chains on their clocks and connected from scan_in to scan_out (0 faults)
    check: ok      core chains of 2176 to 2177 flops
    check: all findings pass

================================  ======================  ======================  ==================
Figure                            1.0, 1,120 MHz          1.1, 1,120 MHz (r26)    1.1, 1,160 MHz
                                                                                  (r27)
================================  ======================  ======================  ==================
Cells, taps and fill aside        183,912                 166,659                 166,707
Cell area                         30,029 um2              28,446 um2              28,448 um2
Utilization with macros           57.5%                   55.7%                   55.7%
SLVT                              19.15%                  16.30%                  17.93%
clk insertion, SS mean            426.5 ps                427.7 ps                the same
clk skew on timed paths, SS       40.8 / 39.1 ps          32.6 / 30.0 ps          the same
(setup / hold)
clk spread, SS / FF               55.1 / 33.3 ps          54.8 / 32.5 ps          the same
SRAM lead midway                  33.1 to 48.7 ps         31.6 to 47.5 ps         the same
================================  ======================  ======================  ==================

The 1,160 MHz round started at -11.7 ps of setup at SS on the base, swapped 2,729 cells to SLVT in
place, added 48 cells and moved none (0.03% of 174,426), and ended at +7.0 ps of setup and +11.9 ps
of hold in the flow. Release 1.0's round needed 352 swaps and 8 buffers: its base had 19.3% SLVT
from the whole-design sizing after global routing, which the 1.1 flow no longer does, so the 1.1
round finds fewer cells already swapped. Its netlist is proved equal to the frozen base netlist
(``make equivalence-1160``, 16 s).

Other checks
------------

``make equivalence-rtl`` proves the final netlist equal to the RTL (264 s). ``make scan-sim`` shifts
every chain of both final netlists, 16 of 16, and the hand-offs of both (``make handoff
handoff-1160``, ``FLOW_RUN`` r26 and r27) trace them into ``mdet_scan_chains.tsv``. The hand-offs
were written from a checkout with the plan and this record uncommitted, so their manifests say
dirty; the release run writes them again.

Hand-off timing against the sign-off
------------------------------------

The hand-off's timing summary (``mdet_timing.txt``) reads the 1,120 MHz layout at +19.1 ps of setup
at the slow corner and +12.0 ps of hold at the fast one, the sign-off at +27.1 ps and +7.9 ps. To
find the difference, the layout tool timed the final database of r26 under the flow's functional
constraints once with the hand-off's own SPEF and once with the sign-off run's SPEF of the same
corner, each in a session with its corner alone, as the hand-off's budget sessions do (an ad hoc
script, not part of the flow):

==========================  ==================  ==================  ==================
r26, functional mode        hand-off's SPEF     sign-off's SPEF     sign-off
==========================  ==================  ==================  ==================
Setup, slow corner          +19.1 ps            +26.6 ps            +27.1 ps
Hold, fast corner           +12.0 ps            +8.0 ps             +7.9 ps
Wire capacitance, all nets  240.4 pF            218.8 pF
==========================  ==================  ==================  ==================

With the sign-off's wires the layout tool comes within 0.5 ps of the sign-off at both corners, so the
gap is the extraction: the layout tool's extraction with the kit's rules reads 9.9% more wire
capacitance over the 177,212 nets than the sign-off's. That makes the hand-off's setup pessimistic
and its hold about 4 ps optimistic. At the ports, the hand-off's wires give at most 11.6 ps more
hold at the fast corner than the sign-off's (``scan_in[6]``, 58.2 ps left), and at most 4.8 ps on a
functional port (``tone_data[6]``, 37.9 ps left). The least port hold with the sign-off's wires is
15.5 ps (``scan_in[9]``), and 18.1 ps on a functional port (``tone_data[87]``).

The worst setup path of r26 (``u_qr.issue_hit[6]`` to ``u_qr.lane[3].cordic.u_stage[0][19]``)
has no gate with two inputs on one net. The layout tool times the inputs of a gate that carry one
signal as switching together by default, OpenROAD's timer, which the sign-off runs, one by one.
Timed both ways, r26 and r27 kept their worst slack at the slow corner (+19.07 ps and +6.98 ps); on
r27 the setting moved only the ring inputs' setup, by 8.5 ps, with 4.9 ns left.

Sign-off
--------

A whole run of ``signoff run signoff/mdet.toml -j 5 --record`` on r26 passed every check that it
finished: lock, size, design, structure, placement, grid, crossings, bench, equiv, coverage, lvs,
electrical, parasitics, slack, corners, macros, power, ir, gatesim, exceptions, constrained, clocks,
sdc, routing and rtl, with rebuilt, frozen and antenna not applicable. It was stopped after 2 hours
37 minutes, with drc (118 of 177 windows done), mutants and the record still running, once run
r28 had made the layouts that replace r26, so it gave no verdict and wrote no record. Its power
check read 147.7 mW at TT on the workload: 89.8 mW for the cells, 17.4 mW from the SRAMs' Liberty
views and the requirements' 40.5 mW for the SRAMs. Its static drop was 1.44% on VDD and 1.06% on
VSS. The 1,160 MHz revision r27 was not signed off.
