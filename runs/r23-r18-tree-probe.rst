r23: where r20's extra cell area comes from
===========================================

r20's cell area is 5% above r18's (30,029 against 28,551 um2 in the flow's figures) with the same
synthesized netlist size. To find the stage that adds it, commit 7aaabdb (the layout scripts of
r18) was built again in a clone of its own with an empty build folder, through the clock tree stage
(``make build/flow/stamps/7_clock_tree``, four threads), and its stage figures were set beside
those of the r22 rebuild of r20. Nothing of this run is signed off or handed off.

=========================  ====================  ====================
Stage (flow's figures)     r18 scripts (r23)     r20 (r22 rebuild)
=========================  ====================  ====================
Synthesis                  148,460 cells,        148,460 cells,
                           22,863.3 um2          22,863.3 um2
Detailed placement         159,566 cells,        159,055 cells,
                           26,340 um2            26,290 um2
Hold after the tree, SS    -35.3 ps,             -43.5 ps,
(worst, total)             -7,159 ps             -21,460 ps
Hold after the tree, FF    -40.8 ps,             -35.9 ps,
(worst, total)             -24,198 ps            -37,515 ps
Ends missing hold          8,997                 12,017
Hold buffers inserted      13,264                18,655
Clock tree stage, end      173,865 cells,        179,148 cells,
                           28,150 um2            29,628 um2
=========================  ====================  ====================

Up to detailed placement the two builds are the same size. The clock tree stage adds 5,283 more
cells and 1,478 um2 more in r20, and its hold repair inserts 5,391 more hold buffers, so the growth
is the hold repair after the new tree. ``flow/report_hold_buffers.tcl`` counts, on the saved
databases of the clock tree stage, the pins that the hold buffers drive. r20 has 18,882 hold
buffers against 13,381. Their sinks are 6,880 inputs of another hold buffer (r18's scripts: 4,161),
9,006 scan inputs (7,121), and data and logic inputs in every unit (the script lists a unit and pin
from 50 sinks up, so these sums leave out the smaller ones). So the new tree leaves more and longer hold misses, most of
them on the scan paths from one flip-flop to the next, which the shift mode times at the fast
corner.

Why the tree of r20 gives more hold misses was not traced further. Its SRAM feeds, the padding of
the gate branches to the mean of the others and the SRAM lead of 30 to 50 ps all change the
arrival at some registers against their neighbours; which of them sets the extra misses was not
measured. The tree is frozen for the 1,160 MHz revision, and both revisions pass the sign-off with
it, so the area and power it costs (r20: 149.4 mW against r18's 142.1 mW) are recorded here and
left as they are.
