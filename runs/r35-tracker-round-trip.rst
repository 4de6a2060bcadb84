r35 and r36: the layouts of the mended tracker round trip
========================================================

At 4096-QAM with step 4 and refresh on, the tracker walked some static, noise-free channels away
until decisions went wrong, 10 to 26 refreshes into a tone, although the same channels decided
every tone right with refresh off. Release 1.2 had rounded the tracker's results and fixed the gain
constant, which held 64-QAM and 256-QAM, but left the round trip of a refresh able to move an
element by about one LSB per refresh in one direction. The LMS at step 4 corrects an element only
once it is about 12 LSB off, so such an element settled 8 to 26 LSB away, where neighbouring
4096-QAM levels lie 25 to 31 LSB apart in y.

Cause
-----

Three things moved the elements, found with ``model/tracker_drift.py`` and a trace of the round
trip on the channels that walked:

- The QR unit's values had four fraction bits. With the records unchanged, the floors of the
  reverse replay and the new QR re-derived R up to 1.13 LSB away from the stored R before rounding
  (2.2% of the parts half an LSB or more), and the same push came back on every refresh.
- The rebuilt channel was rounded to 12 bits before the LMS and the new QR, which adds up to half
  an LSB per part; with six fraction bits in the QR unit it still moved R by 0.27 LSB rms, and 49
  of 31,632 parts half an LSB or more.
- Two columns whose coarse norms nearly tie swapped on every refresh, and each swap rounded R
  afresh in another basis. Once the two above were mended, 30 of 18,000 model channels still
  walked 4 LSB or more without a correction, and every one that passed 6 LSB swapped its order on
  most round trips.

A longer CORDIC (12 and 14 steps) in the model made it worse, since the extra steps shift below the
fraction bits, and finer LMS corrections (two and four fraction bits) added refreshes that changed
the records, so neither was kept.

Fix
---

Commits af03fa4 and d8ec982: the QR unit's values are 20 bits with six fraction bits (22 inside a
lane), the rebuilt channel keeps two fraction bits (14-bit parts) through the tracker's landing
buffers and the LMS, whose correction stays in whole LSBs, and a tracker update ranks the columns
with 256 added per rank that a column held in the stored order, which the tracker carries with the
update. The rotation unit is unchanged. The plan's Arithmetic section sizes the widths from the
rms of the two deviations, and the interface states which tracking steps hold a static channel.

=================================================  ==================  ==================
``model/tracker_drift.py``, 2,000 channels         release 1.2         present
=================================================  ==================  ==================
Re-derived R against stored R, rms                 0.286 LSB           0.082 LSB
largest                                            1.125 LSB           0.312 LSB
parts half an LSB or more off                      658 of 29,760       0 of 31,632
worst distance after 30 round trips, no LMS        27 LSB              14 LSB (one channel)
channels still moving after 10 round trips         68                  1
tracking, CONFIG 0x146, four sets of 64 tones      42 tones wrong      0 wrong, within 2.5 LSB
tracking, CONFIG 0x143 and 0x144, four sets each   0 wrong, 6 to 15    0 wrong, within 2.5 LSB
                                                   LSB off
=================================================  ==================  ==================

The one channel that keeps moving without a correction has a 48-LSB element in row 3 whose phase
alternates between two records with inputs one internal LSB apart, and R[2][3] moves by one LSB
every two round trips. Under tracking it stayed within 10 LSB over 200 refreshes at CONFIG 0x146,
0x144 and 0x143, and every tone was decided as sent (a trace run, not a bench case). The script
fails on it, and it stays listed.

The tracking steps were swept in the model over four sets of 64 tones and 200 symbols at every
constellation: steps 2 to 15 decided every tone as sent; step 1 failed at 4096-QAM (140 tones on
one set), and step 0 from 16-QAM up.

Bench
-----

The new case ``static_channel_4096`` runs after ``backpressure``: CONFIG ``0x146`` written 2,000
cycles ahead of a 64-tone field of well-conditioned channels, then 200 noise-free symbols. On the
RTL and model of commit f60617b (release 1.2's arithmetic) it fails::

    mdet_tb: tones decided other than sent from symbol 53 to symbol 199 of their case
    mdet_tb: 0 protocol, 0 decision, 0 latency and 112 sent-level errors
    BENCH FAIL backpressure: 112 errors

On the mended RTL every one of the twelve runs passes, this one with
``12800 of 12800 tones decided as sent``. The static_channel (64-QAM) and static_channel_256 cases
stay.

Layouts
-------

Synthesis wrote 160,797 cells in 90 s (r32: 153,457). Detailed placement ended at +41.9 ps at SS
(r32: -32.4 ps), the tree stage at +24.3 ps, and global routing without overflow. The layout
scripts are those of r32 (commit 66e8bc9). Both revisions were built with ``make final eco-1160``
(four threads, eight for the router) in 12 minutes of stage time.

==========================================  ====================  ====================
Figure                                      r32                   r35
==========================================  ====================  ====================
Setup at SS, hold at FF after the ECO       +20.5 ps, +12.0 ps    +19.9 ps, +10.0 ps
Cells, taps and fill aside                  169,894               177,027
Cell area                                   27,592 um2            28,806 um2
Utilization with macros                     54.7%                 56.1%
SLVT share                                  13.14%                14.17%
clk skew against setup at SS, at FF         36.1, 19.0 ps         35.4, 22.6 ps
SRAM clock lead, midway                     31.1 to 41.6 ps       31.7 to 40.1 ps
==========================================  ====================  ====================

The round r36 started at -10.9 ps at SS and ended at +9.5 ps of setup at SS and +12.0 ps of hold at
FF, with 16.33% SLVT cells and 29,240 um2 of cells. ``make check-final`` and ``make
check-final-1160`` pass every finding.

The cell area is 0.9% over the 28,551 um2 that release 1.1 aimed at, from the wider QR lanes and
element slots and the tracker's 448-bit landing buffers.

Equivalence
-----------

With 20-bit lanes, the QR unit as one group took 1,316 s on one thread, and the own proof of the
placed netlist against the RTL 1,377 s on four threads. The equivalence script now proves the QR
unit in seventeen groups (each lane, the norms, each age of the job state and the rest, 14 to 370 s
each), and the same proof took 717 s on five threads (commit 6789468).

Sign-off
--------

``make signoff SIGNOFF_JOBS=8`` (run r35-signoff, from commit 299132a with the layouts above) ran the
whole sign-off of each revision with ``--record`` and then the project's own scripts. The 1,120 MHz
run ended::

    PASS  bench        16 of 16 items passed, 76 s
    PASS  gatesim      24 of 24 items passed, 3049 s
    PASS  slack        36 of 36 items passed, 1726 s
    PASS  power        4 of 4 items passed, 2031 s
    PASS  mutants      2 of 2 items passed, 3773 s
    SIGNOFF PASS mdet: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  ====================  ====================
Sign-off figure, 1,120 MHz                  r32                   r35
==========================================  ====================  ====================
Setup, func, SS / TT / FF                   +30.4 / +193.5 /      +34.2 / +188.4 /
                                            +228.3 ps             +252.7 ps
Hold, func, SS / TT / FF                    +8.2 / +9.3 / +5.6 ps +11.2 / +7.2 / +2.4 ps
Power at TT, workload                       138.5 mW              142.0 mW
IR drop, VDD                                1.45%                 1.46%
Synthesized cells, buffers and ties aside   152,490               159,624
Mutants caught, all and control             28 of 30, 16 of 20    28 of 30, 16 of 20
Line and branch coverage                    99.3%, 97.8%          99.4%, 98.3%
==========================================  ====================  ====================

The surviving mutants are those that ``runs/mutants.rst`` gives reasons for, under new numbers:
the counter crossing's reset value of the acknowledge, address bit 6 of the tracker queue's high
SRAM, the layer-2 frontier's ``take_first`` at position 7, the rotator's ``slot_free`` decode, and
the QR norms' ``busy`` and ``compare_valid`` stuck at 1. The new order margin in the norms unit
brought no survivor.

The 1,160 MHz run ended ``SIGNOFF PASS mdet_1160: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record``, with setup +15.3 / +171.1 / +233.2 ps and hold +10.9 / +8.5 / +1.6 ps at
SS / TT / FF, 147.1 mW at TT and an IR drop of 1.49% on VDD. The frozen check found no change to the
ports, logic, tree, placement, pins, pin order or outline. The round added 4,186 cells (2.27% of the
184,794 cells of its start, limit 3%), against 48 on r32; the cause was not examined.

The 1,160 MHz hand-off (``make handoff-1160 FLOW_RUN=r35``) failed its stand-alone check of
``mdet_func_slow.sdc``: ``dec_valid`` and the ``clk`` port that launches it read -2.7 ps, since a
timer of the views gets no clock reconvergence credit at the port, and the flow's slack of
``dec_valid`` in that session was 11.3 ps. The sign-off's own output slack of that path at SS is
+65.1 ps at 1,160 MHz. A trial that swapped the paths to the outputs under 30 ps in the round found
none under the round's own timing, so it changed nothing and was not kept. The 1,120 MHz hand-off
passed its checks.

The project's scripts that ``make signoff`` runs after the two sign-offs all passed, and the whole
command exited 0:

=====================================================  ==============================================
Script                                                 Result
=====================================================  ==============================================
``recode-proof``, ``recode-proof-fails``               proved; the broken copy fails
``equivalence-rtl``                                    r35's final netlist equals the RTL, 875 s on
                                                       four threads
``equivalence-rtl-fails``                              fails on ``u_rotation.rotator.entry_value[0]``
                                                       after 134 s, as it should
``equivalence-1160``                                   r36's netlist equals the frozen one, 7 s
``check-final``, ``check-final-1160``                  all findings pass; ``check-final-fails`` fails
                                                       on its broken layout
``xcheck-rtl``, ``xcheck-netlist``, ``scan-sim``       pass, and each twin fails
``bench-netlist``, both revisions                      workload and tracked_config pass
``bench-netlist-fails``                                both runs fail on the broken netlist (4,095
                                                       decision errors in the workload)
=====================================================  ==============================================

The ``equivalence-1160`` step ran the round again, since its script had been edited for the trial
above and put back; the new round's netlist and DEF are byte-identical to those that the sign-off
of r36 read.

CI's steps (``.ci/run``) on a clean clone of commit 8df16bb with an empty ``HOME`` passed in
1,096 s, of which the equivalence proof of the placed netlist took most.
