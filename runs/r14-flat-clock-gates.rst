r14: flat synthesis with clock gates
====================================

The size check allows 150,000 synthesized cells, buffers and ties aside. r12 held 199,994 with the
eight units kept in place for the unit-by-unit equivalence proof. This run compared synthesis
settings on the RTL from commit 5c86b9f (reset synchronizers without asynchronous clear; from p17 on
commit ca6a3b6, with the tracker's four landing buffers), each with ``make synth`` or ``make place`` in its own
build folder at four threads. Synthesis writes its own estimate of the layout (``FLOW-040``); where
a path misses by far, it aims at what is in reach for the whole clock (``FLOW-042``), which the
placements below show to be a poor start.

Synthesis
---------

=====================================  ========  ==========  ===================================
Build (units kept, gates, effort)      Cells     Buffers,    Estimate of the layout
                                                 ties
=====================================  ========  ==========  ===================================
eight kept, gates, medium              174,183   3,735       missed by 72 ps
eight kept, gates, medium, no keeps    173,275   3,920       missed by 49 ps
flat, gates, medium                    151,206   1,402       missed by 89 ps
flat, gates, high                      143,631   2,844       missed by 196 ps
flat, gates, high, frontier ungated    143,149   1,322       missed by 317 ps
flat, gates, high (p14h)               146,627   1,868       missed by 92 ps
flat, gates, medium (p14m)             143,409   1,128       missed by 237 ps
flat, gates, high, tree latency 0      145,236   4,246       missed by 202 ps, FLOW-042
flat, no gates, high, latency 0        166,287   2,418       missed by 193 ps, FLOW-042
flat, gates, high (p17h)               148,168   2,052       missed by 85 ps
flat, gates, medium (p17m)             145,618   1,060       missed by 248 ps, FLOW-042
=====================================  ========  ==========  ===================================

Keeping the unit borders costs about 23,000 cells, 15%; without them and with clock gates the
netlist is under the limit. Every small change of the text or a setting draws the cells anew, by
a few percent in cells and by up to 150 ps in the estimate. Dropping ``set_keep_registers`` saved
only 900 cells. Allowing registers to hold their complement, which would save most of the 16,000
inverters behind the scan flip-flops' inverted outputs, needs the register policy that the sign-off
``rtl`` check can't follow, so it was not tried further. Telling synthesis that the tree adds no
latency behind its gates made every build worse.

Placement
---------

================================  ===========  ===========  ======
Build                             WNS at DP    TNS          SLVT
================================  ===========  ===========  ======
p14h                              -74.7 ps     -5,457 ps    12.3%
p14m                              stopped at the stitch: -35 ps with SLVT at the 20% cap
p16 (latency 0), two builds       stopped at the stitch: -238 and -255 ps, SLVT over 20%
p17h                              +7.1 ps      0            13.7%
================================  ===========  ===========  ======

p14h's worst path was a 20-bit ripple of full adders in a QR lane stage, which the estimate had
put 92 ps short; the repair can only size cells, not rebuild an adder. p17h (flat, clock gates,
high effort) became the flow's setting: ``SYNTH_EFFORT = high`` and ``SYNTH_CLOCK_GATE =
ICGx1_ASAP7_75t_L`` are the defaults now. r15 takes it to a routed layout.

Equivalence
-----------

The placed netlist of p17h is proved equal to its synthesized netlist, register by register, in
18 s. The proof of a flat synthesized netlist against the whole RTL, with the hints that synthesis
writes beside its gates, ended after its 2,400 s budget at six threads with 42,297 points open and
3,986 registers unpaired, among them the 98 words of RTL arrays and the inferred gates. That proof
stays open; ``make equivalence`` runs it and fails, and CI runs ``make equivalence-layout``.
