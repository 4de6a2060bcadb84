r24: where release 1.0's hold repair comes from
===============================================

Release 1.0 inserts 18,655 hold buffers in its clock tree stage, and 18,882 stand in its final
layout. This run measured where the misses behind them come from, on the clock tree of release 1.0
before any repair. The clock tree stage was split in two for it: ``7_tree`` builds the trees and
saves ``7_tree.odb``, and ``7_clock_tree`` repairs from there. The split leaves the tree as it was
(the tree stage reports -43.5 ps and -21,460 ps of hold at SS and -35.9 ps and -37,515 ps at FF, as
r23 read for r20). ``make clock-paths`` (``flow/report_clock_paths.tcl`` and
``flow/clock_paths.py``) then traced every register's clock path, timed every scan hop and listed
every hold miss at FF with its worst path's start. The ends, the same script over the built layouts
of commit 904c00d, and the shift of hold slack from the tree stage to the routed wires come from
``flow/report_hold_ends.tcl``. Nothing of this run is signed off.

Scan hops
---------

The chains are stitched by place after global placement, before the tree exists. Of the 32,910 hops
from one flip-flop's output to the next one's scan input, 13,499 share a leaf net and none of them
misses hold. The others cross a leaf buffer, a clock gate or a whole unit branch, and the further
apart the two clock paths split, the worse the hold slack at FF:

==================================  ======  ========  =========  ===========  ==================
Hop (launch and capture flops)      Hops    Slack <0  Slack <10  Mean slack   Unshared clock, FF
==================================  ======  ========  =========  ===========  ==================
same leaf net                       13,499  0         30         +21.6 ps     1.2 ps
same clock gate, other leaf         3,159   123       676        +15.0 ps     97.7 ps
other clock gate, same unit         14,365  1,189     6,072      +10.9 ps     106.2 ps
other unit branch                   1,887   1,606     1,794      -11.8 ps     490.6 ps
==================================  ======  ========  =========  ===========  ==================

By the count of clock levels that both flops share, the median hold slack at FF rises from -17.8 ps
with none shared (1,162 hops) to -1.2 ps with three, +10.4 ps with eight and +18.5 ps with ten. The
hold repair aims 10 ps past the requirement, so 8,542 hops of the 19,411 that split above the leaf
needed a hold buffer, and 4,296 hops touch a branch that the tree pads (the tracker's and the
store's). At FF the tree leaves 4,000 ends missing hold (-37,462 ps), and 2,919 of them are scan
inputs.

Where the latency goes
----------------------

=========================  ==============================================================
Part of the clock path     Mean over the 32,649 registers of ``clk``, slow corner
=========================  ==============================================================
Insertion delay            455.4 ps at SS, 279.5 ps at FF, 10.5 levels
Tree builder's buffers     382.0 ps
Clock gates                47.1 ps
Feed chains of moved gates 19.4 ps (the tracker's and the store's registers only)
Pad buffers                6.3 ps (the same registers)
=========================  ==============================================================

The tree builder's buffers take 84% of the latency. The tree stage clocks the tracker's and the
store's gates straight from the ``clk`` port, because their SRAM branches arrived 22.7 and 72.2 ps
late, and pads their 3,750 registers back by two and three buffers. Those registers then share no
clock path with the rest of the block: a path between them and any other unit sees the whole
490 ps of FF latency unshared, with the 5% derate on each side. The SRAM lead of 30 to 50 ps
changes only the 16 misses at SRAM inputs.

So the extra misses of the tree of r20 against r18's come from the feeds and the padding. Of the
4,000 misses at FF, 1,137 scan hops and 462 data paths have a padded register at one end. Another
1,266 scan misses and 479 data misses cross the other unit branches, whose paths split at the root
too. A tree with 30% less latency would lift 1,573 of the 3,960 register-to-register misses over
zero through the derate alone, and with half the latency 2,442. The scan hops need none of that:
stitched again along the tree, consecutive flops share a leaf or a gate.

Hold from the tree stage to the routed wires
--------------------------------------------

On the build of commit 904c00d, the hold slack of each end at FF within 40 ps of the requirement
moved from the tree stage (placement estimates, after repair) to the finished layout (extracted,
before the routed ECO) by a median of +0.35 ps. 5% of the 52,165 ends lost more than 4.1 ps, 1%
more than 7.7 ps and 0.1% more than 17.2 ps. Of the 6,556 ends that the tree stage left between 8
and 14 ps, none fell under 4 ps after routing, and 1,004 fell under the routed ECO's margin of 12 ps.
That ECO found 1,151 such ends and inserted 1,186 buffers. The plan's Timing margins section takes
the margins from these figures.
