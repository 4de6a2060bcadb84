r39 to r44: the layouts of the stored-record refresh and of its gate
=====================================================================

Commit b7ba4a7 made a written tracker update keep the stored angle records while the corrected
value stays within 128 QR units (2 LSB of R) of a CORDIC decision boundary, which held large and
full-scale static channels at 4096-QAM and step 4 (bench case ``large_channel_4096``). Commit
27123b8 restructured its timing, and runs r39 (1,120 MHz) and r40 (1,160 MHz) laid it out. That
rule broke two other things, which commits 427b775 and 1d7ab7b mend. Runs r41 and r42 laid out
commit 427b775 and were superseded before their sign-off; runs r43 (1,120 MHz) and r44 (1,160 MHz)
are the layouts of commit 1d7ab7b.

What went wrong
---------------

Turning channels. With every part of a channel turned by 0.0006 (n + 1) rad in symbol n (a
residual phase drift of about 7 Hz), each tone refreshed one symbol in four at the reset CONFIG
(64-QAM, step 4), the window-only rule let the stored channels fall behind:

- Four channels of the plan's size on four tones, 450 symbols (bench case ``turning_channel``):
  with the levels of seed 1, the RTL of commit 27123b8 and its model decide 6 of 1,800 tones
  wrongly from symbol 281. In 200 level draws (seeds 0 to 199) the model decides tones wrongly in
  88 draws (296 tones, the earliest in symbol 218).
- 100 channels of the plan's size (``model/tracker_drift.py --turn``, 1,500 symbols): 2,137 tones
  wrong on 51 channels at 64-QAM, step 4, 0.0006 rad per symbol, where release 1.4's refresh
  decides 2 wrongly on 1; 278 on 47 against none at 256-QAM, step 4, 0.0001; 4,419 on 29 against 1
  on 1 at 1024-QAM, step 2, 0.0002.

Negative diagonal. A one-tone channel with every part within 3 LSB, refreshed at QPSK and step 0
(bench case ``small_channel``), wrote R[3][3] = -2, and the output stage reported gain 255 for a
stream whose diagonal is about zero.

Cause
-----

In an update that keeps the column order, each vectoring took the stored quadrant while ``|x| < 128``
and the stored direction while ``|y| < 128``, and then set y to zero. The share of the correction that
would turn an angle (the parts below the diagonal and the phase of each diagonal element) was
dropped whenever it stayed inside the window, and nothing carried it to the next update. At step 4
one update corrects only a few per cent of an element's error, so a record moved on only once the
error had grown to tens of LSB. A kept quadrant (x up to -127) or a kept direction (``x - (|y| >>> i)``)
could also leave x negative at the end of a vectoring on a small element.

Sizing the mend
---------------

A static channel and a slowly turning one give the same corrections in one update, one LSB here
and there, so no window tells them apart. These runs of ``model/tracker_drift.py`` used temporary
variants of the rule that are not kept in the tree: 100 channels of the plan's size turned by
0.0006 rad per symbol at 64-QAM and step 4 (1,500 symbols), and 200 large static channels at
4096-QAM and step 4 (3,000 symbols, refreshed every symbol).

=============================================== ===================== ====================================
Rule of a written update                        Turning: tones wrong  Static, large: worst part off, most
                                                                      writes of a channel
=============================================== ===================== ====================================
Records from the signs (release 1.4)            2 on 1 channel        14 LSB, 190
Window of 16 QR units                           3 on 1                11 LSB, 90
Window of 32                                    3 on 2                14 LSB, 124
Window of 48                                    171 on 7              not run
Window of 64                                    212 on 17             not run
Window of 128 (commit b7ba4a7)                  2,137 on 51           4 LSB, 5
Window of 128 on the Givens vectorings only     1 on 1                14 LSB, 184
Window of 128 on the phase vectorings only      2,687 on 45           10 LSB, 145
Window of 128 but not on the phases of the      387 on 11             16 LSB, 119
elements below the diagonal
Window of ``|x| / 512`` on the phases, 128 on   19,556 on 84          53 LSB, 1,216; 107 tones wrong
the Givens vectorings
Window of 128, only while every row error is    2 on 1                4 LSB, 26
at most 8
Window of 128, only without a whole-LSB         2 on 1                4 LSB, 5
correction (commit 427b775)
=============================================== ===================== ====================================

With a window of 32 or less the large channel of ``large_channel_4096`` decides a tone wrongly
(symbol 175), as release 1.4 does (symbol 182); from 48 up it holds. A window relative to the
element does not hold the round trip: on 300 channels of the plan's size, three round trips each
without any correction, a window of ``|x| / 512`` on the phase vectorings changed up to 48 of the 900
records of one phase angle and ``|x| / 1024`` up to 85, where the window of 128 changed none and the
records from the signs up to 138. The static hold needs the
window on every vectoring, and the turning channels need no window in an update that carries a
real change. A static channel that the word describes to its resolution gives corrections that are
the rounding of values below one LSB, while a channel that moves gives a correction of a whole LSB
within a few updates. So the gate on the whole-LSB correction separates them, and the share that a
kept update drops stays in the error of the next update (plan, Round trip of a refresh).

Fix
---

Commits 427b775 and 1d7ab7b:

- The LMS flags an update in which both parts of every ``(e_r conj(x_s)) >>> (S + step)`` are 0 or
  -1, that is no correction is a whole LSB before its rounding (``update_follow``). The tracker
  carries the flag to the QR unit, which follows the stored records only for such an update that
  keeps the stored order. Any other update derives every record from the signs.
- In the last vectoring of each column, which gives R[k][k] (angles 6, 11, 14 and 15), a kept
  quadrant needs ``|y| >= 256`` and a kept direction ``x >= 256``. A kept direction then takes at
  most 128 from an x of at least 256, a kept quadrant leaves an x above -128 to which the next step
  adds ``|y|``, a step from the sign never makes x smaller, and no diagonal ends below zero. The QR
  unit tests the other coordinate beside the window tests on the element registers and marks the
  four operations, and each lane stage tests ``x >= 256`` on its register (negated under the
  quadrant at stage 1) when the mark is set. Commit 427b775 first applied the bound to every
  vectoring. Then the records of elements below 4 LSB followed the signs again, and in 500 large
  static channels at 4096-QAM and step 4 (4,000 symbols) two walked 11 and 14 LSB away with up to
  87 writes. With the bound on the four diagonal vectorings only (commit 1d7ab7b), the same
  channels give the window's figures exactly: 447 never written, at most 17 writes, no part more
  than 4 LSB off. An earlier vectoring may still end with x below zero, which is an element that a
  later vectoring of its column turns.
- The model does the same (``KEEP_GATED``, ``KEEP_LEAST``), and the plan's CORDIC, Round trip of a
  refresh and Tracker sections state it. A quadrant that differs from the stored one and is taken
  ends the rule, as a direction does.

Bench
-----

Two cases were added, each run after a case that ends with CONFIG at its reset value, since the
sign-off takes at most twelve runs: ``malformed +then=turning_channel`` and ``ring_reset
+then=small_channel``. With the RTL of commit 37db3fd, the first fails with 936 errors from symbol
51 of the turning case and the second with gain 255 for stream 3 in symbols 1 to 3. With commit
1d7ab7b all twelve runs pass. The QR unit's vectors carry the flag (one update in five without it),
and 12 of their written updates change with the bound, so the QR unit's bench fails with the
lane's bound removed; the tracker's vectors compare the flag. Ten
cases' expected decisions changed with commit 427b775 and two with 1d7ab7b, where updates now
derive their records from the signs.

The present model decides every tone of the turning case as sent with the levels of seed 1. Over
200 level draws it decides one tone wrongly (seed 80, symbol 403), and release 1.4's refresh one
(seed 175, symbol 363).

Model after the mend
--------------------

``model/tracker_drift.py`` with the present model (commit 1d7ab7b):

- Static, 4096-QAM, step 4, 4,000 symbols, refreshed after every symbol: 500 channels of each size
  decide no tone wrongly. Of the plan's size none is written; of the large ones 447 are never
  written, none more than 17 times, and no part comes more than 4 LSB off; at full scale 470 are
  never written, none more than 9 times, no part more than 4 LSB off. These are the figures of the
  window alone. The plan's Tracker table gives the other steps and constellations.
- Turning, ``--turn`` on 40 channels of the plan's size and 40 at full scale, 1,000 symbols, each
  tone refreshed one symbol in four, with release 1.4's refresh and the present one on the same
  channels and levels, at every constellation and every step that the interface lists. A first
  run went down a ladder of seven turns that halve from 0.008 rad per symbol at BPSK (0.004 at
  QPSK, 0.002 at 16-QAM, 0.0008 at 64-QAM, 0.0004 at 256-QAM, 0.0002 at 1024-QAM and 0.0001 at
  4096-QAM) at steps 0 to 2, 4, 8 and 15 at BPSK and QPSK, 1 to 6, 8 and 15 from 16-QAM to
  1024-QAM, and 4 to 8 and 15 at 4096-QAM. A second run took the other steps on the rungs between
  the turns followed at the steps around them and one rung faster. The turn followed, the fastest
  rung at which both sizes decided every tone as sent and so did every slower rung that was run,
  is the same for both refreshes at every constellation and step, except 64-QAM at step 3, where
  the present refresh follows the fastest rung, 0.0008, and release 1.4's 0.0004. The interface
  lists the turns. Three rungs above the turns followed went wrong with the present refresh only:
  QPSK, step 8, 0.0005 on the plan's size (4 tones; release 1.4 lost 1,831 at full scale on that
  rung), 16-QAM, step 7, 0.00025 at full scale (1 tone; release 1.4 lost tones on the plan's size)
  and 256-QAM, step 5, 0.00005 at full scale (1 tone; release 1.4 lost 1 on the plan's size).
- On 200 channels at full scale turned by 0.0006 rad per symbol at 64-QAM and step 4 (1,500
  symbols), release 1.4's refresh decides 108 tones wrongly on 24 channels and the present one 110
  on 23, so that turn is past what either follows at full scale.
- Random walk of 0.5 LSB per part and symbol, 100 channels of the plan's size, 300 symbols: step 4
  at 4096-QAM 4,227 tones wrong (release 1.4: 3,143; window alone: 5,263), step 2 at 4096-QAM 91
  (165; 638), step 2 at 16-QAM none of the three.
- Gaussian noise of 3 LSB per part, 200 static channels of the plan's size, 2,000 symbols, step 4
  at 4096-QAM: 178 tones wrong (release 1.4: 3,620; window alone: 160).

Layouts
-------

=============================================== ============== ============== ==============
Figure, 1,120 MHz (1,160 MHz in the last rows)  r37 (1.4)      r39            r43
=============================================== ============== ============== ==============
RTL commit                                      69d6ebb        27123b8        1d7ab7b
Setup at SS after the base ECO (flow)           +5.9 ps        +5.4 ps        +11.5 ps
Hold at FF after the base ECO (flow)            +10.6 ps       +11.6 ps       +11.9 ps
Cells, taps and fill aside                      177,443        184,462        189,318
Cell area                                       28,882 um2     29,778 um2     30,273 um2
Utilization with macros                         56.2%          57.2%          57.8%
SLVT share                                      13.30%         12.82%         13.85%
1,160 MHz round: setup before, after            not recorded   -25.4, +7.7 ps -19.3, +8.1 ps
1,160 MHz round: cells added, resized           4,738, 1,752   4,602, 2,203   9, 636
=============================================== ============== ============== ==============

Run r41 (commit 427b775, the bound on every vectoring) ended its base ECO at +22.7 ps of setup and
+11.2 ps of hold, and its round r42 at +9.6 ps with 19 cells added; both were superseded by r43
and r44 before any sign-off. The worst setup path of r43 at the sign-off's slow corner runs from the
QR unit's issue strobes into a lane's first stage (``u_qr.issue_hit[125]`` to
``u_qr.lane[2].cordic.v_stage[0][19]``), through the operand multiplexers and the first
micro-rotation; the path was not read further.

Sign-off
--------

``make signoff SIGNOFF_JOBS=8`` at commit c108474 (run r43-signoff) ended ``SIGNOFF PASS mdet`` (28
passed, 6 not applicable) and ``SIGNOFF PASS mdet_1160`` (29 passed, 5 not applicable), and wrote
the figures of both to ``runs/signoff.csv``. The project's own scripts that ``make signoff`` runs
after the two sign-offs were run by hand beside them on the same build, with the same targets and
options (the recode proof and its failing twin, ``equivalence-rtl`` and its failing twin,
``equivalence-1160``, ``check-final-1160``, ``check-final`` and its failing twin, the reset and scan
simulations with their failing twins, and the bench on both final netlists with its failing
twin), and all passed while each twin failed; ``make signoff`` was then stopped.

============================================== ======================== ========================
Sign-off figure                                r43 (1,120 MHz)          r44 (1,160 MHz)
============================================== ======================== ========================
Setup slack, func, SS / TT / FF                +25.5 / +199.5 / +245.4  +15.7 / +179.4 / +229.3
                                               ps                       ps
Hold slack, SS / TT / FF                       +14.0 / +12.1 / +5.5 ps  +14.0 / +10.4 / +6.1 ps
Power at TT, workload                          145.5 mW                 149.3 mW
Static IR drop, VDD / VSS                      1.49% / 0.95%            1.52% / 0.98%
Synthesized cells, buffers and ties aside      170,006                  frozen
Mutants caught, general / control draw         28 of 30, 16 of 20       the same RTL
Line / branch coverage                         99.5% / 98.9%            the same RTL
Registers of the final netlist proved against  28,248 of 35,659, the    the same
the RTL                                        rest by random cycles
============================================== ======================== ========================

The worst setup path of r44 at the slow corner runs inside the rotation unit
(``u_rotation.rotator.entry_value[3][2]`` to ``u_rotation.rotator.first_value[2][19]``). The own
proof of the final netlist against the RTL took 1,199 s on four threads, and the round netlist
equals the frozen one (6 s).
