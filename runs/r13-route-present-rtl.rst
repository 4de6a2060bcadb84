r13: the present RTL routed
===========================

This run took r12's placement (commit 2333f33: unit borders kept, the rotation unit's first version)
through the clock trees, global and detailed routing and fill with the stage scripts of r11
(``make final BUILD=build/ci2 THREADS=4 ROUTE_THREADS=6``). The figures are the flow's own timing
with extracted parasitics, not sign-off's.

==================================  =============  =============
Figure                              r11            r13
==================================  =============  =============
Cells, without taps and fill        188,285        220,724
SLVT share                          9.8%           14.6%
Utilization with macros             55.7%          59.5%
clk insertion ps                    367 to 384     377 to 396
clk skew of the tree ps             17.2           18.7
ring_clk insertion ps               159 to 162     135 to 137
Setup slack at SS after fill ps     +37.7          +40.4
Hold slack at FF after fill ps      +3.5           +0.5
Global route overflow               0              0
Router violations after fill        0              0
==================================  =============  =============

The larger netlist of r12 raised utilization by four points and the hold repair's SLVT share by
five, and left 0.5 ps of hold at the fast corner. The SRAM clock branch again missed its planned
lead (design review item DR-11): the store's gate reached its SRAM pins at 378 ps against a target
of 265 ps. Run times at four threads: clock tree and repair 359 s, global route about 60 s,
detailed route 111 s, finish 112 s. Sign-off has not been run on this layout.
