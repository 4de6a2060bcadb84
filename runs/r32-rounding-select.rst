r32 and r33: the layouts of the mended rounding select
======================================================

The LMS unit takes its rounding bit from a shift of the doubled sum instead of a bit select that
could leave the word (commit 0a99d16, whose story is in the record of run r30). That changes the
RTL after the sign-off of r30 and r31, so both revisions were built again from synthesis: r32 at
1,120 MHz with ``make final`` and r33, its 1,160 MHz round, with ``make eco-1160`` (four threads,
eight for the router), on a new machine with an empty build folder. The RTL is that of commit
0a99d16. The layout scripts are those of r30 with two post-route trims in the routed ECO, which
this run added (below).

Synthesis
---------

Synthesis wrote 153,457 cells in 144 s, against 153,052 for r30's RTL. Its placement ended at -32.4 ps at SS after detailed placement, as the scratch placement
of this RTL had, against +42.3 ps on r30. The tree stage's repair took it to +17.5 ps, and global
routing to +20.9 ps without overflow, so it was routed.

The routed ECO's two trims
--------------------------

The first build of this RTL, with the scripts of r30, ended with setup +20.5 ps at SS and hold
+12.0 ps at FF, but failed one finding of ``make check-final``: paths from the store's registers to
the rotation unit saw 47.2 ps of skew against setup at SS, over the plan's 44.6 ps (7 paths over,
170 over 35 ps, all from the store to the rotation unit). The tree stage clocks the store's and the
tracker's gates earlier for their SRAMs and pads their registers back to the mean of the others,
with placement wires. A pad's delay is the cell's own and survives extraction, while the other
branches' wire delay shrinks with it: at SS the others' mean fell from 443.8 ps at the tree stage to
410.9 ps on the routed wires, and the store's registers ended 19.9 ps and the tracker's 13.6 ps
after it. The search and rotation units were the earliest (404.3 and 401.3 ps).

The routed ECO now takes pads beyond the first out of a moved gate's chain while that brings its
registers nearer the others' mean at SS, and then sizes the first buffer of an SRAM clock cluster
again where a pin lies outside the plan's lead window less 1 ps, since on r30 routing had taken
about 6 ps of the tree's aim and left a pin 0.6 ps short. On r32 the ECO took one pad of 22.3 ps out
of each chain, which left the store's registers 2.7 ps and the tracker's 8.6 ps before the others'
mean, and sized one SRAM cluster's first buffer from BUFx4 to BUFx10 (29.9 to 32.9 ps before the
mean, then 38.5 to 41.5 ps). A trial with a margin of 4 ps on the first build sized all three
clusters (38.7 to 42.2 ps), which showed the sizing at work; that margin was not kept. The flow's
slack did not move: setup +20.5 ps at SS, hold +12.0 ps at FF, before and after the trims.

Layouts
-------

==========================================  ====================  ====================
Figure (flow's timing)                      r30                   r32
==========================================  ====================  ====================
Setup at SS after detailed placement        +42.3 ps              -32.4 ps
Hold buffers after the clock tree stage     1,561                 2,251
Setup at SS, hold at FF after the ECO       +23.3 ps, +11.2 ps    +20.5 ps, +12.0 ps
Hold buffers in the final layout            5,168                 6,233
of them on chain hops, on scan inputs       1,561, 983            1,721, 878
Cells, taps and fill aside                  169,281               169,894
Cell area                                   27,813 um2            27,592 um2
Utilization with macros                     54.9%                 54.7%
SLVT share                                  19.42%                13.14%
==========================================  ====================  ====================

The round r33 started at -10.3 ps at SS (17 ends), swapped 2,265 cells to SLVT in place and added
48 cells (hold buffers and the port buffers), with no cell of the base moved (0.03% of 177,661 added
or moved, limit 3%). It ended at +10.1 ps of setup at SS and +12.0 ps of hold at FF, with 14.47%
SLVT cells.

``make check-final`` and ``make check-final-1160`` pass every finding on both layouts::

    check: ok      SLVT 22330 of 169894 cells, 13.14% (cap 32%, plan 20%)
    check: ok      utilization 54.7%: cells 27592 um2, macros 18609 um2, core 84525 um2, fill 35800 um2 aside (target 54%, tolerance 8%)
    check: ok      slow corner, clk skew against setup on 64418 register paths at most 36.1 ps (limit 44.6 ps; ...)
    check: ok      slow corner, clk skew against hold on 64115 register paths at most 32.4 ps (limit 44.6 ps; ...)
    check: ok      fast corner, clk skew against setup on 64248 register paths at most 19.0 ps (limit 44.6 ps; ...)
    check: ok      fast corner, clk skew against hold on 64409 register paths at most 14.9 ps (limit 44.6 ps; ...)
    check: ok      SRAM clock pins 31.1 to 41.6 ps before the register mean, midway between the corners (plan 30 to 50 ps)
    check: all findings pass

On r33 the skew limit is 43.1 ps, SLVT is 14.47% and the other figures are the same. The spread over
all flip-flops is 50.1 ps at SS and 27.3 ps at FF; at SS the SRAM pins lead by 40.7 to 54.0 ps and at
FF by 21.4 to 29.5 ps.

Sign-off
--------

The whole sign-off of r32, ``signoff run signoff/mdet.toml -j 8 --record`` (signoff 1.6d) at commit
66e8bc9, ran from 04:47 to 07:13 beside the project's checks and hand-offs, and ended ``SIGNOFF PASS
mdet: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. It wrote its
figures to ``runs/signoff.csv``.

=============  =======  =================================================================
Check          Verdict  Figures and notes
=============  =======  =================================================================
slack          PASS     setup func SS +30.4, TT +193.5, FF +228.3 ps; hold SS +8.2, TT
                        +9.3, FF +5.6 ps in both modes; shift setup +633, +729, +779 ps
clocks         PASS     port skew 27.5 ps at SS against 44.6 ps; clock slew 31.7 ps
power          PASS     138.5 mW at TT on the workload, of it 57.9 mW the SRAMs'
ir             PASS     VDD 1.45%, VSS 0.94% (limit 3%)
routing        PASS     no violation; wire length 1,377,712 um
drc, lvs       PASS     no marker beyond the rules that stock blocks break; no open, short
                        or unlabelled port
bench          PASS     12 runs, 16 items; tone interval 12, latency 76 cycles
gatesim        PASS     24 of 24 items on both netlists from four start states
coverage       PASS     lines 99.3%, branches 97.8%
mutants        PASS     28 of 30 and 16 of 20, the survivors of r30 (``runs/mutants.rst``)
rtl            PASS     32,732 of 100,901 compare points rest on 20,000 random cycles
size           PASS     152,490 cells, buffers and ties aside
=============  =======  =================================================================

Power fell from r30's 141.8 mW to 138.5 mW, all of it in the cells (80.6 mW against 83.9 mW): the
SLVT share fell from 19.4% to 13.1%. The register check against the RTL proved fewer points than on
r30 and rested 32,732 on its random cycles, against 7,164; it passes either way, and the project's
own proof below is the full one.

The whole sign-off of r33, ``signoff run signoff/mdet_1160.toml -j 8 --record``, started when r32's
had ended and ended ``SIGNOFF PASS mdet_1160: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record``. It held setup at SS, TT and FF to +16.7, +177.0 and +212.5 ps, hold to +14.9,
+16.5 and +6.9 ps in both modes and shift setup to +633, +729 and +779 ps, found no change in ports,
logic, clock tree, placement, pins, pin order or outline against the base, and read 142.2 mW at TT
(58.5 mW the SRAMs'), a static drop of 1.48% on VDD and 0.97% on VSS, no router or DRC violation
beyond a stock block's and no LVS finding. Its mutant draw equals r32's, its gate-level runs passed
24 of 24, and its register check rested 7,167 of 100,901 points on random cycles.

The project's own proof of r32's final netlist against the RTL (``make equivalence-rtl``) left the
rotation unit and the search group ``u_search.layer[2].u_layer.child.centre_im_1`` undecided with
the budget of 1,500 s a job, twice (once beside the sign-off and the hand-offs, once on six threads
beside the sign-off's last checks). With ``EQUIVALENCE_BUDGET=5400`` on four threads every group
proved, the tracker included, and the whole proof took 2,218 s; the budget's default is now 5,400 s.
The scratch placement of this RTL had proved in 1,013 s; the repairs after placement made the
rotation unit's proof longer.
