r11: clock tree, routing and the final views
============================================

This run added the stages after detailed placement (``make final``): the
clock trees with the SRAM branches and repair at both corners, global
routing with repair, detailed routing, fill, and the final DEF, netlist and
GDS. It started from the placement of r10 and ran in ``build/flow`` with 4
threads, 8 for detailed routing.

Clock tree
----------

Both trees use ``BUFx12`` cells, clock wires priced on M5 and a skew limit
of 30 ps. The SRAM clock pins are taken off their gated clocks before the
tree and get a branch of their own afterwards: a chain of buffers from the
unit's clock gate, a buffer at the foot of each store pin channel and one at
its top. Hung on their gate's output, the store SRAMs came 59 ps after the
register mean and the tracker SRAMs 35 ps after it (the mean of both
corners), so both gates were moved onto the root buffer's net, through a
chain of buffers, and the registers behind each gate got three pad buffers
back to their balanced arrival.

================================  ============  ============
Figure                            slow          fast
================================  ============  ============
Register latency ps               367 to 384
Tree skew ps (tree builder)       17.2
Register mean after branches ps  388           241
SRAM pins before the mean ps      28.6 to 40.0  12.7 to 20.8
ring_clk latency ps               159 to 162
================================  ============  ============

Right after the tree, before repair, one path missed setup by 52 ps at the
slow corner, and hold missed by 25 ps at both corners (total -2.9 ns slow,
-15.1 ns fast). Repair after the tree left +25.1 ps of setup at the slow
corner and +9.5 ps of hold at the fast one, with 185,375 cells.

The SRAM lead comes near the planned 30 to 50 ps only at the slow corner. The
chains that feed the moved gates load the top of the tree, which moved the
register mean 23 ps later, and the branch is faster at the fast corner than
the registers' deeper tree. Hold repair after the tree added 6,531 buffers
and after global routing another 3,207, which is the count that the
separate branch was meant to avoid. The port registers sit behind the input
and output units' clock gates, as the RTL has them, not on an ungated
branch; their spread from the mean is not yet measured.

Routing and results
-------------------

Global routing on M2 to M7 with 15% of each layer held back left no
overflow: 14 gcells used part of the held-back tracks. Detailed routing
converged in 39 s on 8 threads with no violations, and ASAP7 has no antenna
rules to break.

====================================  ==============
Figure                                Value
====================================  ==============
WNS slow, at global route ps          +31.2
Hold fast, at global route ps         -9.9 before repair, +10.0 after
WNS slow, extracted ps                +38.0
TNS slow ns                           0
Hold slow, extracted ps               +24.8
Hold fast, extracted ps               +3.5
Router violations                     0
Wire length um                        1,374,106
Vias                                  1,890,863
Cells (no taps or fill)               188,285
SLVT share                            9.8%
Cell area um2                         28,511
Utilization with macros               55.7%
====================================  ==============

Stage times: clock tree and repair 147 s, global routing and repair 62 s,
detailed routing 58 s, fill, checks, views and GDS about 80 s.
