r37 and r38: the layouts of the refresh that keeps uncorrected words
====================================================================

Release 1.3 held a static, noise-free channel at 4096-QAM and step 4, but not on every channel at
the larger steps. A four-tone field of channel 1331 of ``model/tracker_drift.py``, refreshed at
4096-QAM with step 8 or step 15, decided 18 to 33 of 1,200 tones wrongly from about symbol 100 on,
and its stored channel ended 13 LSB from the true one. The same channel decided every tone right
with its trained word and no refresh, and at step 4.

Cause
-----

The round trip of a refresh (reverse replay and a new sorted QR) is not idempotent on that channel.
With no correction the column order (3, 1, 0, 2) is kept, but the record of a9, the phase of row 3
in column 1 (a small element), alternates between ``0x1D5`` and ``0x2D5`` on successive round trips,
and a15 alternates with it. Every second round trip Im R[2][3] moves up one LSB, from -29 to -16.
At step 4 the LMS pulls it back. From step 5 up at 4096-QAM the correction of an element a few LSB
off rounds to zero, so nothing does. The records of 23 of the 2,000 model channels change within
four round trips, so the walk is not confined to one channel, and no width removes every decision
boundary that a small element's angle can sit on.

Fix
---

Commit 69d6ebb: the LMS flags an update whose corrections all round to zero (the doubled, shifted
sum is 0 or -1 in every part), the tracker carries the flag to the QR unit with the update, and
the QR unit retires such an update at its write slot without a store write. A refresh without a
correction therefore gives back the stored word bit for bit, whatever its records would do.
UPDATES still counts every finished update. The model does the same (``KEEP_UNCORRECTED``).

The plan's "Round trip of a refresh" shows when this holds for the life of a static channel: with
the stored channel within d LSB per part of the true one, the decisions right and no received part
saturated, a correction rounds to zero when ceil(8d) <= 2^(step-2). The trained words of the 2,000
model channels lie within 2.25 LSB, so from step 7 up a static channel is never written after
training. At steps 2 to 5 corrections still occur, and the rounding of the LMS itself decides
whether the channel holds, which the model measured.

Model
-----

``model/tracker_drift.py`` refreshes each of its 2,000 channels as one tone after every noise-free
symbol from its own decisions. Release 1.3 is the same arithmetic with every round trip written
back (``--variants release-1.3``).

==========================================  ========================  ========================
Run                                         release 1.3               present
==========================================  ========================  ========================
Channel 1331 on four tones, steps 8 and 15  53 of 2,400 tones wrong   every tone right
(bench case ``walking_channel_4096``)
CONFIG 0x186, channels 0 to 999, 2,000      no tone wrong; 732        no tone wrong; no
symbols                                     channels written, parts   channel written
                                            up to 4 LSB off
CONFIG 0x136, channels 0 to 999, 2,000      3 tones wrong on 2        not run at this size
symbols                                     channels
==========================================  ========================  ========================

The present refresh over all 2,000 channels and 4,000 symbols at 4096-QAM decided no tone wrongly
at steps 4, 5, 6, 8 and 15; from step 5 up no channel was written after training, and at step 4
nine channels were written, none more than twice. At steps 2 and 3, 7 and 6 channels decided tones
wrongly (13 and 36 tones), with parts up to 12 and 14 LSB off, through the rounding of the LMS
correction rather than the round trip. Steps 2 and 3 of every smaller constellation (1,000
channels, 2,000 symbols) and step 1 up to 1024-QAM (300 channels, 1,000 symbols) decided every tone
right. The plan's Tracker paragraph has the table, and the interface lists the steps. The 4,000-symbol
run at 4096-QAM used the script's earlier verdict, which counted steps 2 and 3 and ended FAIL; the
run of steps 0 and 1 used the present one and ended PASS.

Bench
-----

The new case ``walking_channel_4096`` runs after ``ring_window``: channel 1331 on four tones,
4096-QAM with refresh at step 8 and then at step 15, 300 noise-free symbols after each field. On the
RTL and model of commit 316fed5 it fails::

    mdet_tb: tones decided other than sent from symbol 111 to symbol 599 of their case
    mdet_tb: 0 protocol, 0 decision, 0 latency and 53 sent-level errors
    BENCH FAIL ring_window: 53 errors

With the fix all twelve runs pass, this one with ``2400 of 2400 tones decided as sent``. Four older
cases whose tracked tones now keep words were generated again (``config_change``,
``constellations``, ``noisy``, ``tracked_config``); their counters are unchanged. The unit benches
of the QR unit and the tracker check the flag and pass. The tracker's bench fails on a flipped
expected flag, and the QR unit's bench fails on a copy of the unit that writes kept updates back
(``update 15 keeps its word but wrote index 639``) and on a flipped bit of an expected word.

Layouts
-------

Synthesis wrote 159,838 cells in 132 s. The layout scripts are those of r35 (commit 66e8bc9), and
both revisions were built with ``make final eco-1160`` (four threads, eight for the router).
Detailed placement ended at -4.9 ps at SS, the tree stage at +18.0 ps, and global routing without
overflow at +21.6 ps.

==========================================  ====================  ====================
Figure                                      r35                   r37
==========================================  ====================  ====================
Setup at SS, hold at FF after the ECO       +19.9 ps, +10.0 ps    +5.9 ps, +10.6 ps
Cells, taps and fill aside                  177,027               177,443
Cell area                                   28,806 um2            28,882 um2
Utilization with macros                     56.1%                 56.2%
SLVT share                                  14.17%                13.30%
Hold buffers                                5,390                 5,647
clk skew against setup at SS, at FF         35.4, 22.6 ps         30.3, 17.5 ps
SRAM clock lead, midway                     31.7 to 40.1 ps       31.5 to 36.7 ps
==========================================  ====================  ====================

The round r38 started at -24.9 ps at SS and ended at +6.6 ps of setup at SS and +11.3 ps of hold at
FF. It added 4,738 cells and resized 1,752 (2.56% of the 185,210 cells of the start, limit 3%),
against 4,186 on r35, and left 16.33% SLVT cells, 29,353 um2 of cells and 5,687 hold buffers.
``make check-final`` and ``make check-final-1160`` pass every finding. No ECO script or patch became
unneeded: ``eco/1160_round1.tcl`` is the only round, and it ran unchanged.

Hand-offs
---------

``make handoff FLOW_RUN=r37`` wrote 19 views with every check passing and a clean manifest at
commit 33ae425. ``make handoff-1160 FLOW_RUN=r38`` wrote 21 views, and its stand-alone check of
every SDC found no port slack negative, so the 1,160 MHz views are delivered again, where r36's
check had found ``dec_valid`` 2.7 ps short. Written again from a clean checkout of commit ee0252e,
its manifest is clean.

Sign-off
--------

``make signoff SIGNOFF_JOBS=8`` (run r37-signoff, from commit 33ae425 with the layouts above) ran the
whole sign-off of each revision with ``--record`` and then the project's own scripts, and exited 0.

==========================================  ========================  ========================
Figure                                      r37 (1,120 MHz)           r38 (1,160 MHz)
==========================================  ========================  ========================
Verdict                                     SIGNOFF PASS, 28 passed   SIGNOFF PASS, 29 passed
Setup at SS / TT / FF                       +22.4 / +173.9 / +244.8   +17.6 / +162.1 / +230.5
                                            ps                        ps
Hold at SS / TT / FF                        +14.6 / +12.8 / +7.1 ps   +16.0 / +15.4 / +8.0 ps
Power at TT, workload                       143.8 mW                  149.1 mW
IR drop VDD, VSS                            1.47%, 0.95%              1.51%, 1.00%
Registers by random cycles in the rtl check 7,197 of 34,227           7,388 of 34,227
==========================================  ========================  ========================

Coverage is 99.4% of lines and 98.3% of branches, and 28 of 30 and 16 of 20 mutants were caught,
the survivors of the same kinds as in ``runs/mutants.rst``. The project's proof of r37's final
netlist against the RTL took 824 s on four threads, and its changed-gate twin failed on
``u_rotation.rotator.entry_value[1]`` to ``[3]`` after 134 s. The round netlist equals the frozen
one (7 s). The final layout checks, the reset X checks, the scan shift of both netlists and the
four-state bench on both final netlists passed, and each failing twin failed as it should.

The power at TT is 143.8 mW, 1.2% over release 1.1's target of 142.1 mW (r35: 142.0 mW), and the
cell area 28,882 um2, 1.2% over its 28,551 um2. Neither cause was examined.

Sign-off again with the longer backpressure run
-----------------------------------------------

The bench's ``backpressure`` run now holds decisions at the port for 70,000 cycles after its last
symbol, so that STALLS carries into its upper half (commit 0535efc, ``runs/mutants.rst``). The RTL
and layout scripts are unchanged. On a new machine with an empty build folder, ``make final
eco-1160`` (commit 0535efc) rebuilt r37 and r38 with the same flow figures: +5.9 / +10.6 ps and
+6.6 / +11.3 ps, and 4,738 cells added by the round. ``make signoff SIGNOFF_JOBS=8`` (run
r37-signoff-2) then ended ``SIGNOFF PASS mdet`` (28 passed) and ``SIGNOFF PASS mdet_1160`` (29
passed) and exited 0. Its recorded figures equal those of r37-signoff, so ``runs/signoff.csv`` did
not change. The gate-level runs (24 of 24 on each revision), including the longer backpressure
run, passed. Each mutant draw caught 28 of 30 and 16 of 20, with survivors 23, 25, 95, 100, 104
and 109. The project's own scripts passed, and each failing twin failed as it should.

Not checked
-----------

The bound on the trained words is measured on the 2,000 channels of the model, not proved for
every channel. Steps 2 and 3 at 4096-QAM still walk a few static channels away through the rounding
of the LMS; the interface says so, and the RTL does not refuse them.
