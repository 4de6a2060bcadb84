r09: a tighter clock for synthesis, not adopted
===============================================

Synthesis times its paths on an estimate of the layout that does not know
the scan loads or the wires of this floorplan, so it may build slower
adders than the layout needs. This run synthesized the RTL of r08 against a
clock 50 ps shorter (``make SYNTH_PERIOD_MARGIN=50``: ``tools/synth.tcl``
creates the core clock again with the shorter period, and keeps the port
budgets and the uncertainty), at medium effort, and laid it out as r08
did, with repair aiming at zero slack. The layout reads the real clock.

Results
-------

================================  ==============  ==============
Figure                            r08, no margin  50 ps margin
================================  ==============  ==============
Cells in synthesis                171,676         179,253
Synthesized cell area um2         24,443          25,299
Synthesis estimate, worst ps      -87             -82 at 842.8
WNS after the stitch ps           -44.6           -186.3
WNS after repair ps               +30.7           +60.4
WNS at detailed placement ps      +28.6           +32.6
SLVT share                        8.3%            7.6%
Placed cell area um2              28,002          28,814
================================  ==============  ==============

The margin bought faster arithmetic: the datapath units ended 61 to 63 ps
clear after placement, against 29 to 54 without it. The worst endpoint
moved to a tracker counter, ``u_tracker.decided_count[7]``, a control path
that the margin did not change, and detailed placement took 28 ps of the
repair's result there. The worst path after the stitch, -186 ps, is a rotation
stage whose ``entry_negate[6]`` reaches 14 fF of loads through an
``INVx1`` (slew 171 ps) in the tighter netlist; repair sizes it.

Decision
--------

Not adopted: 4 ps at the worst endpoint for 7,600 more cells, with the size
check already over its limit, and repair in the layout already closes the
clock. The setting stays at 0, and r10 keeps slack by the repair's own
margin instead. Medium effort sufficed, so high effort was not tried.
