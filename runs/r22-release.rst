r22: the closing run from a clean checkout, with the release bars
================================================================

This run rebuilt both revisions from a clean checkout and signed them off with the release bars.
A fresh clone of the repository was made with an empty build folder, ``make final`` and ``make
eco-1160`` rebuilt the 1,120 MHz block and its 1,160 MHz round from the RTL (four threads, eight
for the router), and ``make handoff handoff-1160`` with ``FLOW_RUN=r22-release`` wrote the views
of both. Then ``make signoff SIGNOFF_FLAGS=--release`` ran the whole sign-off of each revision
with the release bars, one after the other, and the project's own scripts.

The clone was made at commit 406c39c. Its first ``make signoff`` gave ``--record --release``, which
the sign-off refuses ("CI and releases compare figures with the record; write it in a run of your
own"), so that attempt was stopped before any check ran, and the clone was brought to commit
8681172, which changes only a comment in the Makefile and the README. The build's stages are
keyed by the content of their inputs, and every stage stayed up to date. The hand-offs and the
release run are those of commit 8681172, and their manifests say the tree was clean.

The layouts
-----------

The rebuilt layouts equal those of r20 and r21: the synthesized netlist and the final DEF and
netlist of both revisions are byte for byte those of the r20 and r21 builds. Every view that the hand-offs write (netlists with
and without supply pins, LEF, Liberty and SPEF at each corner, the SDCs, the pin order) is byte for
byte the one written from r20 and r21. The two GDS files differ in 1,368 bytes each, all of them
in the dates of the library and structure headers. The flow's own figures are those of r20 and r21:

============================================  ==========================  =============================
Figure (flow's timing)                        1,120 MHz                   1,160 MHz round
============================================  ==========================  =============================
Setup at SS, hold at FF after the last stage  +17.8 ps, +12.0 ps          +10.0 ps, +12.0 ps
Cells, taps and fill aside                    183,912                     183,920
Cells added, swapped, moved                   1,227 added, 0 moved        8 added, 352 swapped, 0 moved
Run time                                      8 minutes to the ECO stage  67 s
============================================  ==========================  =============================

Whole sign-off, 1,120 MHz
-------------------------

``signoff run signoff/mdet.toml -j 5 --release`` (signoff 1.6d) ran from 21:10 to 22:49 and ended
``SIGNOFF PASS mdet: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with
the release bars applied (``"release": true`` in its report). The record check compared 20 main
figures with ``runs/signoff.csv`` and passed them all. Of the report's 103 figures, 102 equal those
of the r20 run; the other is the RTL simulation's run time (10.0 s against 12.3 s).

=============  =======  =================================================================
Check          Verdict  Figures and notes
=============  =======  =================================================================
slack          PASS     setup func SS +11.9, TT +160.5, FF +230.8 ps; hold +19.7, +14.7,
                        +7.9 ps in both modes
routing        PASS     no router violation; wire length 1,321,700 um
drc, lvs       PASS     no DRC marker beyond the rules that stock blocks break; no open,
                        short or unlabelled port
ir             PASS     VDD 1.44%, VSS 1.08% (limit 3%)
power          PASS     149.4 mW at TT on the workload, of it 57.9 mW the SRAMs'
rtl            PASS     7 of 7
goals          PASS     tone interval 12, latency 76 cycles, die area 85,861 um2
record         PASS     20 of 20 figures within 2% of the record
=============  =======  =================================================================

Whole sign-off, 1,160 MHz
-------------------------

``signoff run signoff/mdet_1160.toml -j 5 --release`` started when the 1,120 MHz run had ended,
ran from 22:49 to 00:28 and ended ``SIGNOFF PASS mdet_1160: 30 passed; not applicable: antenna,
rebuilt, levels, faults``, with the release bars applied. The record check passed 20 of 20 figures.
Of the report's 108 figures, 107 equal those of the r21 run; the other is the RTL simulation's run
time (8.4 s against 8.5 s).

=============  =======  =================================================================
Check          Verdict  Figures and notes
=============  =======  =================================================================
frozen         PASS     no change to ports, logic, clock tree, placement, pins, pin order or
                        outline against the base DEF
slack          PASS     setup func SS +10.7, TT +143.5, FF +212.3 ps; hold +19.7, +14.7,
                        +7.9 ps in both modes
sdc            PASS     the tone inputs 40% and the decision outputs 50% of 862.0 ps
routing        PASS     no router violation; wire length 1,321,708 um
drc, lvs       PASS     no DRC marker beyond the rules that stock blocks break; no open,
                        short or unlabelled port
ir             PASS     VDD 1.47%, VSS 1.12% (limit 3%)
power          PASS     153.3 mW at TT on the workload at 0.862 ns, of it 58.5 mW the SRAMs'
rtl            PASS     7 of 7
goals          PASS     tone interval 12, latency 76 cycles, die area 85,861 um2, core period
                        at most 0.862 ns
record         PASS     20 of 20 figures within 2% of the record
=============  =======  =================================================================

The project's own scripts
-------------------------

After the two sign-off runs, the same ``make signoff`` ran the project's own scripts from 00:28 to
00:40, and every one passed (exit 0 of the whole target):

- ``make recode-proof``: both recoded modules proved equal to their code at b11436b; its twin with
  one index broken fails both proofs.
- ``make equivalence-rtl``: the final netlist equals the RTL (148 s); its twin fails on
  ``u_rotation``.
- ``make equivalence-1160``: the round's netlist equals the frozen netlist (9 s).
- ``make check-final`` and ``check-final-1160``: every finding passes. SLVT 19.15% and 19.34%,
  utilization 57.5%, skew on timed clk register paths at SS 40.8 ps against setup and 39.1 ps
  against hold, SRAM lead 33.1 to 48.7 ps midway between the corners, spread over all flip-flops
  55.1 ps at SS (reported). ``check-final-fails`` fails 9 findings on the broken layout.
- ``make xcheck-rtl``, ``xcheck-netlist``, ``scan-sim`` and ``bench-netlist`` on the 1,120 MHz
  netlist pass, and their failing twins (``xcheck-fails``, ``scan-fails``,
  ``bench-netlist-fails``) fail. ``scan-sim`` and ``bench-netlist`` pass on the 1,160 MHz netlist.

The hand-offs of both revisions were written from this build at commit 8681172 while the first
sign-off ran (``make handoff handoff-1160``, 21:10 to 21:15); the manifests list 18 and 20 views
(the 1,160 MHz one with its ECO scripts), run r22-release, and a clean tree.

The head of the 1,160 MHz manifest, as written (``build/eco1160/round1/handoff/manifest.txt``); the
1,120 MHz one has the same lines for its own layout and period:

.. code-block:: text

   # mdet hand-off, written by flow/12_handoff.tcl
   # revision 1160 MHz, clk period 862.0 ps, layout build/eco1160/round1/layout/round1.odb
   # run r22-release, commit 868117240a3f85e50bff5a43063ebec2c09402bd (clean), written 2026-12-20 21:15:27
   # Estimates rest on the SRAMs' typical views, which every corner takes.

The Liberty views and ``mdet_timing.txt`` are marked ``estimate, SRAM typical``; the other views
``exact``.
