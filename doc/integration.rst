Integration notes
=================

mdet detects four spatial streams per OFDM tone for one 80 MHz segment, and the access-point SoC
carries four copies of it, one per segment. Each copy is a hard block of one flat level in ASAP7,
412.992 um wide and 207.9 um high, with its fifteen SRAMs along the north edge and all of its pins on
the south edge. You place it from its abstract, time it from its Liberty models, feed it from the
baseband spine and supply it from flip-chip bumps directly above it. What the ports do is given in
*mdet interface*, and the design in *mdet plan*.

Release 1.5's layouts, runs r43 (1,120 MHz) and r44 (1,160 MHz), are built from the RTL of commit
1d7ab7b with the layout scripts of commit 126d953 and have not been handed off. Their pins, outline,
abstract, floorplan and macro placement are those of release 1.4, and the table under Revisions
gives their final layout checks beside 1.4's. Every other figure on this page is of release 1.4's
hand-offs until release 1.5 is handed off.

This page describes the layouts of release 1.4, runs r37 (1,120 MHz) and r38 (1,160 MHz), built
from the RTL of commit 69d6ebb and the layout scripts of commit 66e8bc9, which have not changed since
r35. ``make handoff`` with ``FLOW_RUN=r37`` wrote the 1,120 MHz hand-off, whose manifest names that
run and commit 33ae425 of a clean checkout. ``make handoff-1160`` with ``FLOW_RUN=r38`` wrote the
1,160 MHz hand-off, which passed every check of its stage, and its manifest names that run and the
commit ee0252e of a clean checkout. The figures of release 1.0 (commit 8681172, runs r20, r21 and r22-release)
stand beside those of r37 and r38 where they differ. A layout built at a later commit must be handed
off again, and its manifest then names its own run and commit.

Revisions
---------

Both revisions have the same pins, outline, abstract, scan chains and clock tree cells, so the chip's
floorplan does not change between them. The 1,160 MHz revision is made from the routed 1,120 MHz
database by a scripted timing ECO, which changes threshold voltages and sizes in place and adds
buffers. A clean 1,160 MHz hand-off carries its ECO scripts.

================================ ================================ =====================================
Item                             1,120 MHz (r37)                  1,160 MHz (r38)
================================ ================================ =====================================
``clk`` period                   892.8 ps                         862.0 ps
Final database                   ``build/flow/layout/11_eco.odb`` ``build/eco1160/round1/layout/round1.odb``
Written by                       ``make handoff``                 ``make handoff-1160``
Hand-off folder                  ``build/flow/handoff/``          ``build/eco1160/round1/handoff/``
Cells, taps, fill, decaps aside  177,443 (183,912 in 1.0)         182,181 (183,920 in 1.0)
SLVT share of the cells          13.3% (19.2% in 1.0)             16.3% (19.3% in 1.0)
Utilization of the core          56.2% (57.5% in 1.0)             56.7% (57.5% in 1.0)
Change from the 1,120 MHz layout                                  4,738 cells added, 1,752 cells
                                                                  resized in place, none moved
Abstract ``mdet.lef``            SHA-256 ``cc8fbcac...``, as 1.0  the same file
Release 1.5: cells               189,318 (r43)                    189,327 (r44)
Release 1.5: SLVT share          13.9% (r43)                      14.2% (r44)
Release 1.5: utilization         57.8% (r43)                      57.8% (r44)
Release 1.5: change                                               9 cells added, 636 cells resized in
                                                                  place, none moved
================================ ================================ =====================================

The cell counts, SLVT shares and utilizations are those of the final layout check of each run, and
the change is the one that the ECO round of r38 reports, 2.56% of the 185,210 cells at its start,
and of r44, 0.00% of the 197,085 cells at its start.

Changes from earlier releases
-----------------------------

Release 1.5 changes the tracker's refresh again. A written update keeps the stored angle records
while the corrected value stays within 2 LSB of R of a CORDIC decision boundary, but only when no
correction of the update is a whole LSB before its rounding; the last vectoring of each column keeps
a step only when x stays positive. Large static channels at 4096-QAM and step 4 are then held, a
slowly turning channel is followed as in release 1.4, and no stored diagonal is negative. The
decisions of tracked tones differ from 1.4's, the netlist is synthesized again and the cell area
grows by 4.8%. The pins, the outline, the floorplan and the macro placement are those of release
1.4, and the layout scripts differ only in the base ECO, which repairs the test pins' nets with a
2 ps slew margin.

Release 1.4 changes the tracker's refresh. Under release 1.3 a refresh at 4096-QAM with a large
tracking step could still walk some static channels away, because the round trip of a refresh can
move a small element by one LSB and the correction that would pull it back rounds to zero. A
tracker update whose corrections all round to zero now keeps the stored word, since the QR unit
retires it without a store write, and UPDATES still counts every finished update. So the decisions
of tracked tones differ from 1.3's, and the netlist is synthesized again. The pins, the outline, the
floorplan, the macro placement and the layout scripts are those of releases 1.3 and 1.2.

Release 1.3 changed the tracker's arithmetic again. At 4096-QAM with refresh on, the tracker of
release 1.2 still walked some static channels away until tones were decided wrongly. The QR unit now
computes with six fraction bits instead of four, the rebuilt channel keeps two fraction bits (14-bit
parts) through the tracker's LMS, and a tracker update keeps the stored column order unless another
order wins by 256 per rank in the column norms. So the decisions of tracked tones differ from 1.2's,
and the netlist is synthesized again. The pins, the outline, the floorplan, the macro placement and
the layout scripts are those of release 1.2.

Release 1.2 mended the tracker's arithmetic, which made a static channel drift under refresh, and the
two clock-domain crossings, which a reset could leave with an old or torn word. Its clock tree is
built of BUFx8 and BUFx12 cells, where 1.0's used BUFx12 cells alone, and its scan chains are
stitched along the trees. Releases 1.3 and 1.4 keep both.

=================================== ===========================================================
Redo from an earlier hand-off       Why
=================================== ===========================================================
netlists, timing models and SPEF    new synthesis, cells and wires
scan chain order and lengths        new netlist and chains, whose members ``mdet_scan_chains.tsv``
                                    lists by chain and position
the SDCs of each mode and corner    the clock arrivals moved and the reference registers with
                                    them (tables under Clocks and Port budgets)
power and IR figures                new cells (Power and supply)
GDS                                 new cells and wires
a reference model of the detector   the tracker's arithmetic changed in 1.2 and 1.3, and its
                                    refresh changed again in 1.4 (*mdet plan*, Arithmetic and
                                    Tracker)
reset sequences that read the ring  changed in 1.2. CONFIG turns valid at the second transfer
                                    after a core reset, and the counters read 0 soon after it
                                    asserts (Resets)
=================================== ===========================================================

The abstract (``mdet.lef``, byte for byte 1.0's), the pin order file, the outline, the pin places,
the clocks and their frequencies, the bump pattern and the interface's ports stay as they were.

Views
-----

Each hand-off is written from the revision's final database in one make stage. Set ``FLOW_RUN`` to
name the run, which the manifest records with the commit of the checkout and whether the checkout had
changes or untracked files. Without it the run is recorded as ``unnamed``. The stage writes the
manifest last, once every check has passed, so a folder without a manifest is no clean hand-off.
Both hand-offs of release 1.4 are complete.

================================================ =============================================================
File                                             Contents
================================================ =============================================================
``mdet.gds``                                     the routed block with fill, streamed from the database with the
                                                 kit's layer map
``mdet.lef``                                     the abstract, with the pins on M5 at the south edge, VDD and VSS
                                                 on the M9 straps, and M1 to M9 closed over the whole block
``mdet.v``                                       the netlist with the scan chains stitched, without supply pins,
                                                 fill, taps or decaps
``mdet_pg.v``                                    the netlist of every instance, fill, taps and decaps included,
                                                 with its VDD and VSS connections
``mdet_slow.lib``, ``_typ``, ``_fast``           timing models of the functional mode, each written in a session
                                                 with its corner alone
``mdet_slow.spef``, ``_typ``, ``_fast``          the extracted wires at each corner
``mdet_func_slow.sdc`` to ``mdet_shift_fast``    the constraints of each mode at each corner, which stand alone
``mdet_timing.txt``                              clock arrivals, the hand-off's own worst slack and the results
                                                 of the stand-alone check
``mdet.pins``                                    the pin order, west to east
``mdet_scan_chains.tsv``                         chain, position and flip-flop of every scan chain member,
                                                 traced from ``mdet.v``
``eco/1160_round1.tcl``, ``flow/eco_common.tcl`` the ECO scripts, in the 1,160 MHz hand-off only
``manifest.txt``                                 size, SHA-256, run, commit, tree state and basis of every file
================================================ =============================================================

The corners are those of the kit's cell libraries. The SRAMs have typical views only, which every
corner takes, so every figure that rests on SRAM timing or power is an estimate. The manifest marks
the Liberty models and ``mdet_timing.txt`` as such, and the power figures below are estimates for
the same reason.

====== ================================= =====================
Corner Cell libraries, LVT and SLVT      SRAM views
====== ================================= =====================
slow   SS, 0.63 V, 100 C                 typical
typ    TT, 0.70 V, 25 C                  typical
fast   FF, 0.77 V, 0 C                   typical
====== ================================= =====================

The constraints derate the SRAMs by 10% each way at every corner. The kit has one set of extraction
rules, so the three SPEF files differ little.

The timing models are written without the port drivers, so that your own driver is timed at each
input, and they carry the clock tree's delay from the ``clk`` and ``ring_clk`` pins. They leave out
the bounds on the block's internal clock-domain crossings, which start and end inside it. The GDS
holds the three SRAM masters (``fakeram_256x128`` twelve times, ``fakeram_256x64`` twice and
``fakeram7_256x32`` once) as empty cells, because the kit has no layout for them. Your stream must
merge the memory layouts under those names.

Placing the block
-----------------

Place every copy in orientation N with its south edge toward the spine. The 244 pins run west to
east in the spine's order, as ``mdet.pins`` lists them. Each pin is a 0.024 um by 0.5 um shape on M5
at the south edge, at a pitch of 1.68 um. The abstract closes every layer over the block, so your
router reaches the pins from the south and routes nothing across the block.

=============== ===== ===================== ==============================================================
Group           Pins  x from the west edge  Ports, west to east
=============== ===== ===================== ==============================================================
tone            101   2.352 to 170.352 um   ``tone_valid``, ``tone_ready``, ``tone_data``, ``tone_train``,
                                            ``tone_first``, ``tone_last``
core clock      1     172.032 um            ``clk``
core reset      1     173.712 um            ``rst_n``
decision        83    175.392 to 313.152 um ``dec_valid``, ``dec_ready``, ``dec_data``, ``dec_last``
ring clock      1     314.832 um            ``ring_clk``
ring            23    316.512 to 353.472 um ``ring_rst_n``, ``ring_in``, ``ring_in_frame``, ``ring_out``,
                                            ``ring_out_frame``, ``ring_node_id``
test            34    355.152 to 410.592 um ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=============== ===== ===================== ==============================================================

The drop figures below hold for one bump pattern, set from the block's origin at its south-west
corner. VDD bumps sit at x = 25 + 50i um and y = 25 + 50j um, and VSS bumps at x = 50 + 50i um and
y = 50 + 50j um, which gives each copy 32 VDD and 24 VSS bumps with 16 um pads. Place the copies so
that a VDD bump of your grid sits 25 um east and 25 um north of every copy's origin, for example
with the copies 450 um apart along the spine, and every copy then sees the pattern that was analysed.

Clocks
------

============ ========== ================== ========== ============================
Clock        Pin        Functional mode    Scan shift Relation
============ ========== ================== ========== ============================
``clk``      172.032 um 1,120 or 1,160 MHz 100 MHz    asynchronous to ``ring_clk``
``ring_clk`` 314.832 um 100 MHz            100 MHz    asynchronous to ``clk``
============ ========== ================== ========== ============================

The constraints assume a ``BUFx4_ASAP7_75t_L`` driving every input, the clock pins included, and
10 fF on every output. They carry 25 ps of setup uncertainty and 8 ps of hold, 5% on-chip
variation on cells and wires, and 10% on the SRAMs. The block's own clock trees insert the delays
below between each clock pin and its registers, measured by the hand-off stages of r37 and r38 as the
mean over the rising-edge registers, SRAMs aside. The ECO of r38 keeps the tree's cells, and the
means of the two revisions agree within 0.1 ps. Release 1.0 gave 426.5, 315.2 and 252.6 ps for
``clk``, and release 1.3 (r35) gave 418.7, 308.1 and 245.0 ps, so your tree must be balanced again
for 1.4. The timing models carry these delays, so your tree balances the ``clk`` pin of each copy
against your own registers with them in view.

========= ============ ========= ========= ========
Revision  Clock        slow      typ       fast
========= ============ ========= ========= ========
r37       ``clk``      428.6 ps  314.9 ps  250.6 ps
r38       ``clk``      428.7 ps  315.0 ps  250.7 ps
both      ``ring_clk`` 142.9 ps  105.4 ps  83.8 ps
========= ============ ========= ========= ========

Skew costs a path only the difference between its own launch and capture clocks, so the project
holds its bound of 5% of the period (44.6 ps at 1,120 MHz and 43.1 ps at 1,160 MHz) on every timed
register path of ``clk`` at each corner. The final layout checks of r37 and r38 pass it, and hold the
SRAM clock lead in the plan's window:

==================================== ================ ================ ==============================================
Figure (final layout check)          SS, r37 / r38    FF, r37 / r38    Judged against
==================================== ================ ================ ==============================================
Skew against setup, worst path       30.3 / 30.2 ps   17.5 / 17.7 ps   44.6 ps (r37), 43.1 ps (r38)
Skew against hold, worst path        30.9 / 30.9 ps   19.2 / 19.2 ps   44.6 ps (r37), 43.1 ps (r38)
Spread over all flip-flops           47.0 / 47.8 ps   26.7 / 26.7 ps   reported only
SRAM clock pins ahead of the mean    41.3 to 48.3 /   21.0 to 25.0 /   30 to 50 ps, taken midway between the
                                     41.5 to 48.4 ps  21.1 to 25.1 ps  corners, where the lead is 31.5 to 36.7 ps
                                                                       (r37) and 31.6 to 36.8 ps (r38)
==================================== ================ ================ ==============================================

The spread over all flip-flops is larger than the skew any path sees, because its earliest and latest
registers share no path.

Resets
------

Each clock domain has its own reset pin and its own two-stage synchronizer without an asynchronous
clear. The reset asserts at the second rising edge of its clock after the pin falls and ends at the
second rising edge after the pin rises. Hold ``rst_n`` low for at least four cycles of a running
``clk``, and ``ring_rst_n`` for at least four cycles of a running ``ring_clk``. A clock that is
stopped while its pin is low leaves its domain unreset. Both pins may assert at any time, and you can
reset either domain while the other runs.

============ ============================================== ==============================================
Effect       ``rst_n`` alone (core)                         ``ring_rst_n`` alone (ring node)
============ ============================================== ==============================================
Outputs      ``tone_ready`` and ``dec_valid`` low while the ``ring_out`` and ``ring_out_frame`` low while
             core is in reset                               the node is in reset, so the ring is broken at
                                                            this node
Lost         every tone in flight and every decision not    ring bytes that arrive before the first
             yet taken                                      ``ring_clk`` cycle after the reset
Cleared      the stored channel count N, the symbol count   CONFIG, back to 0x0000_0143, and the ring's
             and the status counters, and tracker updates   copy of the status counters
             stop
Kept         CONFIG in the ring node                        the core's channels, counts and traffic
Other domain The ring keeps forwarding frames. Reads show   The core keeps detecting. It takes the reset
             the cleared counters from at most 4 core       CONFIG at the next transfer, a few ring cycles
             cycles plus 8 ring cycles after the reset      later, from its next symbol on, and the
             asserts, and through the reset. The core uses  counters reappear by the next snapshot after
             the reset value of CONFIG until its second     the release, at most 256 core cycles plus the
             transfer from the ring.                        crossing later.
============ ============================================== ==============================================

After a ring reset alone the core therefore runs 64-QAM with a tracking step of 4 and refresh on,
whatever was written before, so write CONFIG again and leave 2,000 core cycles before the symbol that
needs it. After a core reset alone the block drops beats until a beat with ``tone_first``, and gives
index 0 and gain 0 until you send a good training field.

Test access
-----------

Hold ``scan_en`` and ``test_mode`` at 0 in functional use. For scan shift, set both to 1 and run both
clocks at 100 MHz. ``test_mode`` replaces each synchronized reset by its pin, so ``rst_n`` and
``ring_rst_n`` then act directly. Every flip-flop except the four of the reset synchronizers is on a
chain of its own clock, 34,186 in all. The kit's scan flip-flops have only an inverted output, so a
chain of odd length inverts. The hand-offs of r37 and r38 traced the chains from their netlists, and
``mdet_scan_chains.tsv`` lists their members in order, the same in both. The final layout checks of
r37 and r38 find 16 chains with 34,186 flip-flops and core chains of 2,260 to 2,261. Release 1.4 has
a new netlist, so the order, lengths and polarity of the chains differ from those of 1.3 and
earlier releases.

============================ ============ ========== =============
Chains                       Clock        Flip-flops Polarity
============================ ============ ========== =============
2, 3, 7, 8, 12, 13           ``clk``      2,261 each inverting
0, 1, 4 to 6, 9 to 11, 14    ``clk``      2,260 each non-inverting
15                           ``ring_clk`` 280        non-inverting
============================ ============ ========== =============

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The hand-off has shift constraints but no capture
mode and no test patterns.

Port budgets
------------

The budgets share each period between the spine and the block. An input budget is the latest time
after the clock edge at which the spine's data reaches the pin, and the data may change from the edge
on. An output budget is the time that the spine keeps for itself between the pin and its capturing
edge, and the spine may ask for no hold time after that edge. Both count from the clock's arrival at the
block's registers, not from the clock pin.

================ ============ ================= ========== ================================================
Group            Clock        Functional        Scan shift Ports
================ ============ ================= ========== ================================================
core inputs      ``clk``      40% of the period 4,000 ps   ``tone_valid``, ``tone_data``, ``tone_train``,
                                                           ``tone_first``, ``tone_last``, ``dec_ready``
core outputs     ``clk``      50% of the period 5,000 ps   ``tone_ready``, ``dec_valid``, ``dec_data``,
                                                           ``dec_last``
ring inputs      ``ring_clk`` 4,500 ps          4,500 ps   ``ring_in``, ``ring_in_frame``, ``ring_node_id``
ring outputs     ``ring_clk`` 4,500 ps          4,500 ps   ``ring_out``, ``ring_out_frame``
scan inputs      ``clk``      40% of the period 4,000 ps   ``scan_in[0]`` to ``scan_in[14]``
scan outputs     ``clk``      50% of the period 5,000 ps   ``scan_out[0]`` to ``scan_out[14]``
ring scan input  ``ring_clk`` 4,000 ps          4,000 ps   ``scan_in[15]``
ring scan output ``ring_clk`` 5,000 ps          5,000 ps   ``scan_out[15]``
================ ============ ================= ========== ================================================

At 1,120 MHz the core inputs have 357.1 ps and the core outputs 446.4 ps, and at 1,160 MHz 344.8 ps
and 431.0 ps. In the functional mode each reset pin counts from its own clock's edge and must reach
the first stage of its synchronizer within two core periods (``rst_n``) or 5,500 ps
(``ring_rst_n``). In scan shift the pins act directly and must reach every register within 6,000 ps
and 5,500 ps. Neither pin has a hold requirement in either mode.

The flow's own constraints count every budget from the clock arrival at the register nearest the
registers' mean, which the sign-off installation's SDC procedures find in the layout. The hand-off
SDCs give the same budgets as plain numbers with ``-clock``, counted from the clock pin's edge, and
contain no ``source`` line and no environment lookup. Because the clock arrival differs by corner,
there is one SDC for each mode and corner. Each number adds that register's arrival at the corner as
a timer applies a reference register. The late arrival goes to a ``-max`` input budget and the early
one to a ``-min`` input, while an output's ``-max`` budget is reduced by the early arrival and its
``-min`` budget by the late one. For example, the tone inputs of the 1,120 MHz SDC of r37 at the slow
corner have ``-max 814.225`` (357.12 ps plus 457.105 ps) and ``-min 400.151``, and its decision
outputs ``-max 46.249`` (446.4 ps less 400.151 ps) and ``-min -457.105``. A bound that ignores clock
latency would drop that arrival again, so each reset pin's paths straight to the outputs get a bound
of their own that keeps the flow's meaning.

============ ============ ========================= ========================= =========================
Revision     Clock        slow, early to late       typ, early to late        fast, early to late
============ ============ ========================= ========================= =========================
r37          ``clk``      400.2 to 457.1 ps         294.3 to 335.5 ps         234.3 to 266.9 ps
r38          ``clk``      400.4 to 457.0 ps         294.3 to 335.7 ps         234.5 to 266.8 ps
both         ``ring_clk`` 132.8 to 153.0 ps         98.6 to 112.6 ps          78.2 to 89.6 ps
============ ============ ========================= ========================= =========================

Each hand-off stage loads each SDC in a fresh session with the hand-off netlist, the corner's SPEF
and the kit's Liberty, with ``source`` and reads of the environment refused. It fails on a line that
sources a file, reads the environment or calls the arrival procedures, on any warning or error while
the file is read, on a wrong clock period, and on any port whose slack differs from that under the
flow's own constraints beyond what is explained below, or whose slack is negative. The stage stops
at the first SDC that fails. Once all six pass, it breaks copies of the slow functional SDC, once with
the ``source`` line kept, once with the period read from ``CORE_PERIOD`` and once with a misspelled
command, and requires the check to fail on each.

================================================ ===================== ======================
Result of the stand-alone check                  1,120 MHz (r37)       1,160 MHz (r38)
================================================ ===================== ======================
SDCs checked                                     6 of 6                6 of 6
SDCs that pass                                   6 of 6                6 of 6
Input slack against the flow's constraints       equal (0.000 ps)      equal (0.000 ps)
Output slack below the flow's constraints, worst 42.3 ps (slow)        42.3 ps (slow)
Port slacks below zero                           none                  none
Broken copies failed                             3 of 3                3 of 3
Stage result                                     passed                passed
================================================ ===================== ======================

The reference register is picked again for each layout, so the two revisions count ``clk`` from
different registers at every corner. Outputs read a little tighter than in the flow because the plain
numbers lose the clock reconvergence credit that a reference register earns. That credit is at most
the register's spread from early to late arrival, which the check takes as its bound (57.0 ps for r37
and 56.6 ps for r38 at the slow corner). In both revisions the worst output of every SDC is
``scan_out[13]``, and the worst over all six SDCs is its setup at the slow corner.

The check of the 1,160 MHz views of r38 compared 488 port slacks in each of the six SDCs and found
none negative, and it failed each of the three broken copies. So the views of r38 are delivered in
full, with their ECO scripts.

If you time the netlist in OpenSTA or OpenROAD, use copies of the kit's SEQ Liberty files in which the
``CLK`` to ``GCLK`` arcs of the ``ICG`` cells have no ``when`` attribute, as the sign-off's copies
do. With the kit's own files, the functional mode's case analysis turns those arcs off, and OpenSTA
3.1 then left 65,894 endpoints of the 1,120 MHz netlist of run r18, an earlier layout, unconstrained
at the slow corner. With the copies it left none, and it read that hand-off's
``mdet_func_slow.sdc`` without a warning. The trial has not been repeated on the hand-offs of r20 and
r21, or on a later one.

Power and supply
----------------

The block has one supply, VDD, and one ground, VSS, with M1 and M2 rails, M5, M6 and M7 straps and an
M8 and M9 mesh of 1.6 um straps at a pitch of 8.64 um. The SRAMs join the grid through an M5 macro
grid over their M4 pins. The abstract gives VDD and VSS as the M9 straps. The sign-off measured the
static drop with each bump of the pattern above modelled as three feed points on each M9 strap under
its pad, 168 for VDD and 126 for VSS. The limit of 3% per rail is the block's alone, so a drop in
your own grid above the block must come out of the same 3%, since the two add.

Power is the sign-off's at TT with the activity of the bench's workload run at the revision's
period. The figures below are those of r32 and r33, the layouts of release 1.2, and were not measured
again on r35 to r38, except that the sign-off of r37 (run r37-signoff) gives 143.8 mW for one copy
at TT and a static drop of 1.47% on VDD and 0.95% on VSS. The SRAMs' share is an estimate. In r32
it is the 17.4 mW that their typical Liberty views give, with the 40.5 mW of the requirements'
estimates added on top by the sign-off.

================================ ======================= =========================
Figure (release 1.2 layouts)     1,120 MHz (r32)         1,160 MHz (r33)
================================ ======================= =========================
Power of one copy at TT          138.5 mW                142.2 mW
of it, the cells                 80.6 mW                 83.8 mW
of it, the SRAMs                 57.9 mW                 58.5 mW
Four copies                      554 mW                  569 mW
Static drop, VDD and VSS         1.45%, 0.94%            1.48%, 0.97%
================================ ======================= =========================

Results
-------

The figures below come from the flow, the project's own final layout check and the hand-off stages
of r37 and r38. Apart from the power and drop of r37 under Power and supply, this page gives no
sign-off figures for r37 and r38.

====================================== ================================ ================================
Check                                  1,120 MHz (r37)                  1,160 MHz (r38)
====================================== ================================ ================================
Flow's own setup at SS, hold at FF     +5.9 ps, +10.6 ps                +6.6 ps, +11.3 ps
Hand-off setup, slow / typ / fast      +5.9 / +171.5 / +224.0 ps        +6.6 / +157.4 / +208.7 ps
Hand-off hold, slow / typ / fast       +20.7 / +17.0 / +10.6 ps         +21.1 / +17.1 / +11.3 ps
Slew, capacitance (flow)               none over                        none over
Router and antenna violations (router) 0, 0                             0, 0
Own final layout check                 every finding passes             every finding passes
Stand-alone check of the SDCs          passed, 6 of 6                   passed, 6 of 6
====================================== ================================ ================================

The hand-off rows are the worst slack of the functional mode under the flow's own constraints, with
the wires that each hand-off extracted, as the hand-off stage reports them, and each hand-off's
``mdet_timing.txt`` gives them too. A sign-off's figures differ from them because the two extract
the wires differently, not because of the views. On r28 the hand-off's SPEF, from the layout tool's
extraction with the kit's rules, read 9.8% more wire capacitance than the sign-off's (239.6 pF
against 218.3 pF at the slow corner), and the layout tool, timing r28 with the sign-off's SPEF in
place of its own, came within 0.1 ps of the sign-off's setup at the slow corner and its hold at the
fast one. On the same layout the fast SPEF gave up to 5.1 ps more hold at the ports than the
sign-off's wires, and with the sign-off's wires no port had less than 10.6 ps of hold. That
comparison has not been repeated on a later layout. Leave 6 ps of hold margin at the block's ports
in your own timing at the fast corner. The layout tool also times a gate's inputs that carry one
signal as switching together, where OpenROAD's timer takes them one by one. On r26 and r27 that
changed no worst slack, and moved only the ring inputs' setup, which has 4.9 ns left.

What is open
------------

- The figures of the whole sign-off of r37 and r38 are not on this page. The power and drop figures
  are those of r32 and r33, apart from the total power and drop of r37.
- The SRAMs' timing and power are typical estimates at every corner, and their layouts are not in
  the GDS.
- The hand-off's stand-alone check runs in the team's place-and-route tool. Plain OpenSTA needs the
  Liberty copies described under Port budgets, and was tried on the slow functional SDC of the
  1,120 MHz hand-off of r18 only.
- The hand-off holds no capture-mode constraints and no test patterns, and ``mdet_pg.v`` has not
  been through an LVS run of its own.
