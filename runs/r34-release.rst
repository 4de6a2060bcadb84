r34: release 1.2 from a clean checkout, with the release bars
==============================================================

This run rebuilt both revisions of release 1.2 from a clean checkout and signed them off with the
release bars. A fresh clone at commit 48068da was made with an empty build folder and an empty
``HOME``. ``make final eco-1160`` rebuilt the 1,120 MHz block and its 1,160 MHz round from the RTL
(four threads, eight for the router, 526 s), ``make handoff handoff-1160 FLOW_RUN=r34-release``
wrote the views of both (257 s), and ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` ran
the whole sign-off of each revision with the release bars, one after the other, and then the
project's own scripts. During the build a six-minute proof ran beside it in another folder; during
the sign-offs nothing else ran, and at most 44 GB of the machine's 47 were in use. Commit 48068da holds the RTL of commit 0a99d16 and the layout scripts of commit 66e8bc9,
the same as runs r32 and r33, and the equivalence script that proves the rotation unit in eleven
groups.

The layouts
-----------

The synthesized netlist and the final netlist and DEF of both revisions are byte for byte those of
a second build of the same scripts in another folder the same day; the files of r32 and r33
themselves were no longer on the machine. The flow's figures are those of r32 and r33:

============================================  ==========================  =============================
Figure (flow's timing)                        1,120 MHz                   1,160 MHz round
============================================  ==========================  =============================
Setup at SS, hold at FF after the last stage  +20.5 ps, +12.0 ps          +10.1 ps, +12.0 ps
Cells, taps and fill aside                    169,894                     169,942
Cells added, swapped, moved                   none (base)                 48 added, 2,265 swapped, 0 moved
============================================  ==========================  =============================

Whole sign-offs
---------------

``signoff run signoff/mdet.toml -j 8 --release`` (signoff 1.6d) ran from 14:31 to 15:32 and ended
``SIGNOFF PASS mdet: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``.
``signoff run signoff/mdet_1160.toml -j 8 --release`` ran from 15:32 to 16:42 and ended
``SIGNOFF PASS mdet_1160: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults``. Both
reports say ``"release": true``, and in both the record check compared 20 main figures with
``runs/signoff.csv`` (the records of r32 and r33) and passed them all.

=================================  ==============================  ==============================
Figure                             1,120 MHz                       1,160 MHz
=================================  ==============================  ==============================
Setup, func, SS / TT / FF          +30.4 / +193.5 / +228.3 ps      +16.7 / +177.0 / +212.5 ps
Hold, both modes, SS / TT / FF     +8.2 / +9.3 / +5.6 ps           +14.9 / +16.5 / +6.9 ps
Setup, shift, SS / TT / FF         +633 / +729 / +779 ps           +633 / +729 / +779 ps
Port skew, clock slew              27.5 ps, 31.7 ps                27.5 ps, 31.7 ps
Power at TT, workload              138.5 mW, 57.9 mW SRAMs         142.2 mW, 58.5 mW SRAMs
Static IR drop                     1.45%                           1.48%
Wire length, router violations     1,377,712 um, 0                 1,377,723 um, 0
Cell area, utilization             27,365 um2, 54.7%               27,368 um2, 54.7%
Register check, random share       7,258 of 100,901 points         7,167 of 100,901 points
=================================  ==============================  ==============================

The 1,160 MHz report counts 48 cells added, 0 removed, 2,265 resized and 0 moved, with frozen
ports, logic, tree, placement, pins and outline unchanged. The register check rests on random
cycles for 7,258 points of the 1,120 MHz netlist here, where the recorded r32 run had 32,732; the
share is the sign-off's own choice and changes between runs of the same netlist.

The project's own scripts
-------------------------

After the two sign-offs the same ``make signoff`` ran the project's own scripts from 16:42 to
16:56, and every one passed (exit 0 of the whole target):

- ``make recode-proof``: both recoded modules proved equal to their older code; its twin with one
  index broken fails both proofs.
- ``make equivalence-rtl``: the final netlist equals the RTL (271 s); its twin fails on
  ``u_rotation.rotator.entry_value[0]`` (exit 1, 97 s).
- ``make equivalence-1160``: the round's netlist equals the frozen netlist (6 s).
- ``make check-final`` and ``check-final-1160``: every finding passes, with the figures of r32
  (skew on timed clk register paths 36.1 ps at SS against setup and 32.4 ps against hold, SRAM
  lead 31.1 to 41.6 ps midway between the corners). ``check-final-fails`` fails 10 findings on the
  broken layout.
- ``make xcheck-rtl``, ``xcheck-netlist``, ``scan-sim`` and ``bench-netlist`` pass on the 1,120 MHz
  netlist, and ``xcheck-fails``, ``scan-fails`` and ``bench-netlist-fails`` fail on their broken
  inputs (the last on tracked_config, 1,299 decision errors, while its workload run passed).
  ``scan-sim`` and ``bench-netlist`` pass on the 1,160 MHz netlist.

Hand-offs
---------

The hand-offs of both revisions were written from this build at commit 48068da before the
sign-offs. Their manifests list the views with run r34-release and a clean tree; the head of the
1,120 MHz one, as written (``build/flow/handoff/manifest.txt``):

.. code-block:: text

   # mdet hand-off, written by flow/12_handoff.tcl
   # revision 1120 MHz, clk period 892.8 ps, layout build/flow/layout/11_eco.odb
   # run r34-release, commit 48068da2ecb565ce6ee9b48b057931e4b9b907e4 (clean), written 2026-12-22 14:28:45
   # Estimates rest on the SRAMs' typical views, which every corner takes.

The LEF's digest begins cc8fbcac, as in the hand-off of r32. The timing summaries of the hand-offs
(``mdet_timing.txt``) give setup +20.5 / +166.2 / +214.5 ps and hold +10.3 / +11.7 / +6.5 ps at
SS / TT / FF at 1,120 MHz, and +10.1 / +150.8 / +190.1 ps and +16.4 / +17.2 / +12.0 ps at
1,160 MHz. The stand-alone check of each SDC finds no input gap and at most 29.9 ps of output gap
against the flow's constraints.

Commits after 48068da change only the documents and the run records.
