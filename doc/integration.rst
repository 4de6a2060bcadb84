Integration notes
=================

mdet is delivered as a hard block for the access-point SoC, which carries four copies, one per
80 MHz segment. This page tells you what the block needs from the chip around it. The port behaviour
is in :doc:`interface` and the design in :doc:`plan`.

Views
-----

The hand-off holds, for each revision, the views below. ``make handoff`` writes them for the
1,120 MHz block into ``build/flow/handoff/``, and ``make handoff-1160`` for the 1,160 MHz revision
into ``build/eco1160/round1/handoff/``, each with a manifest of sizes and MD5 sums. Both revisions
have the same pins, outline, abstract and clock tree, so the chip's floorplan does not change
between them.

============== ==============================================================
View           Contents
============== ==============================================================
GDS            ``mdet.gds``: the routed block with fill, streamed with the kit's layer map
LEF            ``mdet.lef``: the abstract, pins on M5 at the south edge, every layer
               that the block uses closed over it, M8 and M9 included
Liberty        ``mdet_slow.lib``, ``mdet_typ.lib``, ``mdet_fast.lib``: timing
               models of the functional mode, each written in a session with only
               its corner loaded and without the port drivers, so that the fast
               view has its own clock-to-output
netlist        ``mdet.v``: the final Verilog netlist with scan stitched, without
               fill, taps or supply pins
SPEF           ``mdet_slow.spef``, ``mdet_typ.spef``, ``mdet_fast.spef``: the flow's
               extraction; the kit has one set of rules, so they differ little
SDC            ``mdet.sdc``, a copy of ``flow/constraints/mdet_func.sdc`` with the
               revision's core period written in; the shift mode's
               ``flow/constraints/mdet_shift.sdc`` is in the repository
pin order      ``flow/mdet.pins``
ECO scripts    ``eco/``, the scripted rounds that take the 1,120 MHz database to
               1,160 MHz
============== ==============================================================

The SDC takes its port budgets from the mean clock arrival at the registers through the helper
``at_mean_arrival``, which it sources from the sign-off installation (``/opt/signoff/sdc.tcl``). A
chip flow without that file needs the budgets as plain numbers. The timing models leave out the
block's internal clock-crossing bounds, which start and end inside it.

Pins and placement
------------------

Every pin sits on the south edge, in the baseband spine's order, so the four copies share one spine
routing pattern. Place the block with its south edge toward the spine. The pins are on M5. Keep
other routing off M1 to M7 over the block.

Clocks and resets
-----------------

Drive ``clk`` from the receive chain's 1,120 MHz clock (1,160 MHz for the later stepping) and
``ring_clk`` from the 100 MHz ring clock. The two are asynchronous inside the block. The port
budgets assume that the spine launches tone beats at most 40% of the period after the clock edge at
the block's register mean, and captures decisions with 50% of the period left, so the chip's clock
tree must deliver ``clk`` to the block pin with the latency that the block's Liberty view states.

Both resets may assert and release asynchronously, while the matching clock runs, and each must stay
low for at least four cycles of its clock. The block samples each pin on its own clock, so a reset
takes effect two edges after the pin falls, and a clock that stops during reset leaves the block
unreset.

Power
-----

The block has one supply, VDD, and one ground, VSS, on an M8 and M9 mesh. It expects flip-chip bumps
about 50 um apart per rail directly above it, each with a 16 um pad on M9 straps. The grid is
sized to keep the block's static drop under 3% per rail with that bump pattern. The drop is measured
at sign-off on the routed block, which has not run yet. If the chip's own grid adds drop above the
block, the 3% must be shared out between the two, since the drops add.

Test
----

Sixteen scan chains run from ``scan_in`` to ``scan_out``. Chains 0 to 14 shift on ``clk`` and chain 15
on ``ring_clk``, both at 100 MHz. Hold ``test_mode`` at 1 during shift so the reset synchronizers are
bypassed. The chains invert data along the way, since the kit's scan flip-flops have only an inverted
output.
