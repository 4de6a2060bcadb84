r01: first synthesis of the whole RTL
=====================================

This run took the first complete RTL through synthesis and the layout
stages up to detailed placement, and set the core outline.

Cells per unit
--------------

Synthesis at the slow corner with LVT cells, registers kept, flat netlist
grouped by unit (``build/flow/reports/units.txt``):

==============  =======  ======  =========  ===========
Unit            Cells    Flops   Area um2   Planned
==============  =======  ======  =========  ===========
u_search        144,347  27,366  20,488.1   18,000
u_qr             50,686   7,383   6,752.2   18,000
u_rotation       24,263   3,104   3,121.3    7,000
u_tracker        10,456   2,550   1,616.4    4,000
u_output          3,083     716     447.2    1,500
u_input           2,635     864     403.3    1,500
u_ring            2,550     687     356.8    2,000
u_store           1,643     389     273.6    1,500
top and gates     1,740       4      94.0
total           241,403  43,063  33,552.4   53,500
==============  =======  ======  =========  ===========

The netlist is 4.5 times the planned cell count and 2.4 times the
limit's 100,000 cells, and the size check allows 1.5 times that. The
search holds 60% of the cells, mostly in the frontier registers.

Outline
-------

The core was sized from this netlist: 18,609 um2 of macros plus the cell
area with 15% for scan, the tree and repair, at 54%, two to one. That gave
460.51 x 230.58 um (106,185 um2), which ``flow/config.tcl`` now keeps as
``core_size`` so that the bump feed points in ``signoff/mdet.toml`` stay
on their straps. Set ``core_size`` empty to size the core from the netlist
again, then run ``make power-sources`` and copy the feed points.

Placement
---------

Global placement ended at an overflow of 0.099. After stitching and
detailed placement, with ideal clocks: WNS -476.6 ps, TNS -415.8 ns,
utilization 53.5%.
