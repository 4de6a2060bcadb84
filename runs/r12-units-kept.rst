r12: units kept for the equivalence proof
=========================================

The proof of the placed netlist against the whole RTL ran out of its budget (``runs/equivalence.rst``).
Proving unit by unit is sound only if synthesis keeps each unit in place with the ports of its RTL
module, so synthesis now keeps the eight units and writes ``synth/mdet_units.v`` beside the flat
netlist. The rotation unit's merged micro-rotation sums (commit 659dea7) then stayed undecided after
15 minutes, while the first version of the unit, with one plain sum per micro-rotation, proved in
14 s alone. That version is back in the RTL.

This run is the CI flow (``make ci-flow BUILD=build/ci2 THREADS=6``, then ``make equivalence``) on
those sources.

Results
-------

=====================================  ==============  ==============
Figure                                 r10             r12
=====================================  ==============  ==============
Cells in synthesis                     169,321         199,994
Synthesized cell area um2              24,159          27,078
WNS at detailed placement ps           +65.7           +36.6
Hold at detailed placement ps          +23.7           +4.8
SLVT share                             10.7%           9.5%
Utilization with macros                54.8%           58.1%
Equivalence of placed netlist and RTL  open            proved, 236 s
=====================================  ==============  ==============

All ten proofs passed: the placed netlist against the hierarchical synthesized netlist, the top
level with the units as boxes, and each of the eight units. The cost is 18% more cells: about 8%
from the kept unit borders, across which synthesis no longer optimizes, and the rest from the
rotation unit's first version. The size limit of 150,000 cells was missed before and is missed by
more now. Stage times at six threads: synthesis 45 s, global placement 37 s, stitch and repair 42 s,
detailed placement 9 s; the ten proofs 236 s.
