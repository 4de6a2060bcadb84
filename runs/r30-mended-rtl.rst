r30 and r31: the layouts of the mended RTL
==========================================

Three faults in the RTL were mended, so both revisions were built again from synthesis: r30 at
1,120 MHz with ``make final`` and r31, its 1,160 MHz round, with ``make eco-1160`` (four threads,
eight for the router). The layout scripts are those of release 1.1 (run r28) except for the scan
stitching, which this run mended. The RTL changes are these:

- The tracker's round trip rounds. The gain compensation takes a seven-term constant within
  1.2e-6 of the inverse CORDIC gain with a rounding offset, and R, the rebuilt channel, z and the
  LMS correction round to nearest instead of flooring (the plan's Arithmetic section). A static,
  noise-free channel tracked at the reset CONFIG had drifted about 6% in 45 refreshes and decided
  108 to 147 of 5,760 tones wrongly in ``model/tracker_drift.py``; with the mend the stored
  channels stay within 0.03% and every tone is decided as sent.
- The counter crossing keeps its handshake through a core reset and sends cleared counts through
  it, and the configuration crossing sends the reset value through its handshake at a ring reset.
  No reset changes a held word or a toggle by itself, and the acknowledge synchronizers have no
  reset. The core's copy of CONFIG turns valid at the second transfer after a core reset, and a
  request pending in the first ring cycle after a ring reset is acknowledged without capture, as
  its word may not have been loaded at power-up. The counter crossing's request toggles whenever
  the last one is acknowledged, and the configuration crossing's core side stays as in reset for 63
  core cycles after a core reset, so that both come out of power-up known in a four-state
  simulation (below).
- The reset crossing's written reason in the sign-off settings now describes the synchronizers as
  they are, two flops without an asynchronous clear.

The testbench gained the two tests that the faults called for, written from the specification
(``tb/README.rst``): the static-channel cases at 64-QAM over 180 symbols and at 256-QAM over 64
symbols, whose decisions are checked against the levels sent, and nine 2,000-cycle core resets at
different phases of the snapshot period with counter reads through them. On the RTL before the
mend the first case decided 155 of 5,760 tones wrongly (symbols 68 to 179), the second 57 of 2,048
(symbols 34 to 63), and 71 counter reads kept their counts from before the reset, 295 to 397 core
cycles after it asserted. All twelve bench runs pass on the mended RTL. The core-reset case also
ends with a CONFIG write after the long resets and a field and symbols that use it, since the
sign-off's mutant check found that a configuration handshake stalled by a long reset went unseen
(below).

Synthesis
---------

The first synthesis of the mended RTL aimed 404 ps past the clock and placed with 24.7% SLVT
cells, over the flow's 20% bound at the scan stitch, so it was stopped there. Synthesis is
repeatable (a second run wrote the same netlist), so the cause lay in the text. Builds of the
crossings alone and of each crossing alone aimed 270 to 443 ps late, the arithmetic alone 106 ps,
as the unmended RTL did (89 ps). The crossings had tied the reset of three kept synchronizers low.
With those resets connected again, the estimate fell to 99 ps, so the synchronizers without a reset
are now written as such (``mdet_sync`` with ``CLEARED`` = 0), which keeps the mended behaviour:

=======================================================  ========  ============================
Build of the mended RTL                                  Cells     Estimate of the layout
=======================================================  ========  ============================
tied-low synchronizer resets                             142,856   404 ps late
the same, best of four seeds                             136,823   416 ps late
the same, full adders barred                             174,124   222 ps late
synchronizer resets connected (behaviour not mended)     154,549   99 ps late
synchronizers without reset written as such              153,265   104 ps late
the same with the power-up mend below (r30)              153,052   128 ps late
unmended RTL (release 1.1)                               148,475   89 ps late
=======================================================  ========  ============================

The seeds and the barred full adders were tried only to see whether the draw alone was bad, and
were not kept.

Scan stitching
--------------

The first layout of the mended netlist failed two sign-off checks, which were run before the rest
and then stopped. The ring chain ended on the configuration acknowledge's first synchronizer stage
(crossings), because the flow found first stages only where a flop of the other clock drives the D
pin directly, and the flops' inverted outputs put an inverter between them. The clock tree stage's
restitch also left a dangling inverter pair on a net still named ``scan_out[6]``, which the sign-off
reads from the DEF as a second driver of the port (structure); it removed only buffers. The flow now
follows buffers and inverters in both places (160 cells removed in r30), and the restitch fails if
a net with a scan port's name is left beside the port's net. A copy of the restitch with the old
removal fails that check on ``scan_out[1]``::

    flow: FAILED net scan_out[1] is left behind beside the port's net scan_out_1_tree

Power-up in a four-state simulation
-----------------------------------

The project's bench on the final netlist (``make bench-netlist``, four-state, from unknown state) of
the second layout failed its workload run with 40,189 errors: the core's outputs stayed unknown
after the bench's 8-cycle core reset. The configuration crossing's core side had left reset before
the ring side's request, which follows the cleared acknowledge only after up to four ring cycles,
was known, and took the unknown request into its acknowledge for good; the counter crossing's
request moved only while a snapshot was due, so it stayed unknown as well. Silicon settles either
way, but a chip's gate-level simulation would not. The core side of the configuration crossing now
stays as in reset for 63 core cycles after a core reset, and the counter crossing's request toggles
whenever the last one is acknowledged, with a snapshot loaded when due. The same bench run on the
synthesized netlist of the third build passed, as did the RTL bench and the reset X check.

Layouts
-------

The third build, on the RTL of commit 699dee6, is r30 and its round r31; the first two were
stopped at the sign-off faults above.

==========================================  ====================  ====================
Figure (flow's timing)                      r28 (release 1.1)     r30
==========================================  ====================  ====================
Setup at SS after detailed placement        not kept              +42.3 ps
Hold buffers after the clock tree stage     2,021                 1,561
Setup at SS, hold at FF after the ECO       +24.8 ps, +11.9 ps    +23.3 ps, +11.2 ps
Hold buffers in the final layout            5,976                 5,168
of them on chain hops, on scan inputs       1,576, 1,010          1,561, 983
Cells, taps and fill aside                  165,333               169,281
Cell area                                   27,167 um2            27,813 um2
Utilization with macros                     54.2%                 54.9%
SLVT share                                  16.24%                19.42%
==========================================  ====================  ====================

One endpoint of r30 ends under the ECO's own hold margin of 12 ps, at 11.2 ps. The round r31 swapped
36 cells to SLVT and added 4, with no cell of the base moved (0.00% of 177,048), and ended at
+11.8 ps of setup at SS and +12.0 ps of hold at FF, with 19.44% SLVT cells.

``make check-final`` and ``make check-final-1160`` pass every finding but one on both layouts. The
SRAM clock pins arrive 29.4 to 42.6 ps before the register mean midway between the corners, against
the plan's 30 to 50 ps; at the slow corner they lead by 37.3 to 54.0 ps and at the fast corner by
20.9 to 31.2 ps. The tree stage aimed the middle of each cluster at 40 ps with placement wires
(41.3 to 43.4 ps), and the routed clock took about 6 ps of that back, where r28's took none. The
second build missed the same window by 2.1 ps. The miss is listed, and the layouts were not built
again for it. The skew against setup is 26.3 ps at SS and 19.1 ps at FF against the bound of
44.6 ps (43.1 ps at 1,160 MHz), and each chain holds 2,177 or 2,178 core flip-flops.

Sign-off
--------

The whole sign-off of r30, ``signoff run signoff/mdet.toml -j 8 --record`` (signoff 1.6d) with the
settings of commit 47472f3, ran from 23:48 to 00:53 and ended ``SIGNOFF PASS mdet: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, and wrote its figures to
``runs/signoff.csv``. Two earlier whole runs were stopped: the first layout's at its crossing and
structure failures (above), and the third layout's first run when its crossing check failed on the
settle count, which clears the configuration request's synchronizer and was then listed under
``gated_by`` in the sign-off settings with its reason.

=============  =======  =================================================================
Check          Verdict  Figures and notes
=============  =======  =================================================================
slack          PASS     setup func SS +35.2, TT +188.8, FF +242.3 ps; hold SS +10.1, TT
                        +12.6, FF +5.7 ps in both modes; shift setup +659, +750, +799 ps
clocks         PASS     port skew 26.1 ps at SS against 44.6 ps; clock slew 28.6 ps
power          PASS     141.8 mW at TT on the workload, of it 57.9 mW the SRAMs'
ir             PASS     VDD 1.43%, VSS 0.96% (limit 3%)
routing        PASS     no violation; wire length 1,376,730 um
drc, lvs       PASS     no marker beyond the rules that stock blocks break; no open, short
                        or unlabelled port
bench          PASS     12 runs, 16 items; tone interval 12, latency 76 cycles
gatesim        PASS     24 of 24 items on both netlists from four start states
coverage       PASS     lines 99.3%, branches 97.8%
mutants        PASS     28 of 30 and 16 of 20 (``runs/mutants.rst``)
rtl            PASS     7,164 of 100,901 compare points rest on 20,000 random cycles
size           PASS     152,107 cells, buffers and ties aside
=============  =======  =================================================================

Power rose from r28's 134.7 mW to 141.8 mW, of which the cells draw 83.9 mW against 76.7 mW. The
new netlist holds 3,948 more placed cells, its SLVT share rose from 16.2% to 19.4%, and the rounding
logic toggles with every CORDIC result. The release 1.1 bound of 142.1 mW still holds, by 0.3 mW.

The project's own proof of the final netlist against the RTL (``make equivalence-rtl``) proves every
unit but the tracker, which stays undecided (exit 2) with a budget of 480 s and of 1,200 s. The
tool finds no relation between the registers of its LMS unit, and synthesis warns why::

    Warning: [SV-276] build/flow/synth/rtl/mdet_lms.v:285: this read of sum_re can pass the end of [22:0]: simulation gives x there, the netlist any value, another synthesis another one

The rounding bit is read as ``sum_re[sum_shift - 1]``, which leaves the 23-bit word for a shift of
0 or of 24 and more. The tracker never uses such a shift (S + step is 1 to 21), so the bench, the
model and the sign-off's register check agree, but the proof, which does not know the reachable
shifts, sees two designs that differ there. The select was not changed in this run, and the own
proof is listed as open. The rotation unit proved in 1,200 s on four threads, after it had stayed
undecided in 480 s on two with a sign-off running beside it.

The whole sign-off of r31, ``signoff run signoff/mdet_1160.toml -j 8 --record``, started when r30's
had ended, ran from 00:53 to 02:05 and ended ``SIGNOFF PASS mdet_1160: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record``. It held setup at SS, TT and FF to +21.5, +167.7 and
+227.0 ps and hold to +12.4, +10.0 and +5.7 ps, found no change in ports, logic, clock tree,
placement, pins, pin order or outline against the base, and read 145.5 mW at TT (58.5 mW the
SRAMs'), a static drop of 1.47% on VDD and 0.99% on VSS, no router or DRC violation beyond a stock
block's and no LVS finding. Its mutant draw equals r30's, and its gate-level runs passed 24 of 24.

The rounding select after the sign-off
--------------------------------------

CI on a clean clone of commit 96ce7a4 failed its proof of the placed netlist against the RTL: the
tracker stayed undecided as on r30, and the rotation unit ran out of its 480 s budget beside CI's
other checks. The LMS unit now takes the rounding bit from ``$signed({sum_re, 1'b0}) >>> sum_shift``,
whose upper bits are the correction and whose lowest bit is the rounding bit, for every value of the
shift (commit 0a99d16). A first version without the ``$signed`` shifted the doubled sum as an
unsigned word and failed the bench's ``long_symbol`` run with 1,576 errors; the signed one passes
all twelve runs. Synthesis no longer warns of the select. On the placed netlist of that RTL (a
scratch build, whose synthesis estimate was 187 ps late and whose placement ended at -32.4 ps), ``make
equivalence-rtl-placed`` proved every unit, the tracker included, with a budget of 1,500 s
(1,013 s); with 480 s the rotation unit stayed undecided again. The proof's default budget is now
1,500 s. The layouts of this RTL were not built, and r30 and r31 remain those of commit 699dee6.
