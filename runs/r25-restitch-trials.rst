r25: the fixes, judged at the clock tree stage and global routing
=================================================================

Each fix that run r24 pointed to was tried on the same tree: the ``7_tree.odb`` of release 1.0,
rebuilt from commit 904c00d's netlist and placement. Each trial ran ``flow/7_clock_tree.tcl`` and,
where it was worth routing, ``flow/8_global_route.tcl`` on a copy of that database, four threads,
with its settings in a file that ``FLOW_TRIAL`` names. The figures are the flow's, at the end of
each stage (cell area without macros, setup at SS).

===========  =================================  ==================  ===============  ==============  ================  ===========  ===============
Trial        Settings                           Hold buffers, tree  Cells um2, tree  Setup SS, tree  Cells um2, route  SLVT, route  Setup SS, route
===========  =================================  ==================  ===============  ==============  ================  ===========  ===============
release 1.0  stitch by place, margin 10         18,724              29,633           +14.1           29,938            19.3%        +20.0
restitch     chains stitched along the tree     5,434               28,435           +17.8           28,662            20.4%        +20.3
delay cells  restitch, HB cells for hold        3,857               28,255           +17.6           28,488            16.3%        +19.8
margin 4     restitch, hold margin 4 in both    4,903               28,396           +17.8           28,578            19.6%        +19.5
build b1     restitch, HB, tree margin 4        3,319               28,223           +6.2            28,453            21.7%        +22.3
few cells    b1, route repair on failing paths  3,319               28,223           +6.2            28,401            16.4%        +19.7
===========  =================================  ==================  ===============  ==============  ================  ===========  ===============

The release 1.0 row of the global route columns is that stage of the build of commit 904c00d.

Stitched along the tree, the chains need almost no hold repair. Before repair 28,967 of the 32,910
scan hops share a leaf net and only 25 cross a unit branch, against 13,499 and 1,887 before, and
the ends missing hold at FF fall from 4,000 (-37,462 ps) to 1,020 (-6,327 ps). Of those, 974 are
data paths, 880 of them between unit branches and 418 with a register of the tracker's or the
store's padded branch at one end. Seven are scan inputs. The restitch leaves the long wires from
the scan ports to the new chain ends for the repair: the first trial reached -220.7 ps of setup at
SS on the path to ``scan_out[4]`` through the old chain end's buffers, which the setup repair then
met. The flow takes out those buffers and buffers the port nets afresh.

The kit's HB delay cells replace 1,577 of the buffers that the restitch trial still needed, since a
hold buffer no longer stacks to reach its delay. A hold margin of 4 ps after the tree saves
about 450 buffers there, and the repair after global routing puts most of them back, so it moves
the padding to the stage whose wires are nearer the routed ones. At global routing the
restitch trial stopped on the flow's SLVT cap of 20%: its setup repair, which sizes every cell of
the design there, swapped 6,872 cells to SLVT, as many as in release 1.0, out of fewer cells. With
that repair held to the failing paths the share stays at 16.4%, setup ends at +19.7 ps, and the area
is 52 um2 smaller. The cap stays at 20%.

Build b1 took restitch, HB cells and the tree margin of 4 ps through routing and the routed ECO,
with a cap of 22% for it. The router left no violation with the HB cells (``9_detail_route``: 0
violations, 0 antenna violations after fill). Its final layout has 28,499 um2 of cells, 166,636
cells with 21.58% SLVT, and 55.7% utilization, and the sign-off's power check read 148.28 mW
(``signoff run signoff/mdet.toml --only power``), against 149.4 mW in release 1.0. The flow took
the few-cells repair with the cap back at 20% (run r26).

Where the power goes
--------------------

The power check's table of instances for build b1 shows why the hold repair's area was not its
power (TT, the workload's activity, the SRAMs' Liberty views without the requirements' estimates):

=====================================  =========  ========
Group                                  Instances  Power
=====================================  =========  ========
clock tree buffers (BUFx12)            2,211      28.9 mW
inferred and unit clock gates          3,103      5.4 mW
flip-flops                             32,930     29.1 mW
logic                                  375,317    24.3 mW
SRAMs, Liberty views                   15         17.4 mW
other buffers                          4,384      2.1 mW
hold buffers                           6,942      0.25 mW
SRAM branches, feeds and pads          38         0.26 mW
=====================================  =========  ========

The 6,942 hold buffers draw 0.25 mW, so the 17,000 that the restitch saves are worth well under a
milliwatt. The tree builder's 2,211 BUFx12 draw more than a quarter of the block's own power.
Three trials built the tree again from the detailed placement of the 1.1 flow and took it through
the routed ECO, each judged by ``report_power`` on the clock cells after the tree (slow corner,
placement wires) and by the final layout check:

===================  ============  ==========  ==========  ========  ===========================
Tree cells           Clock power   Hold        Cell area,  Setup SS  Final check
                     after tree    buffers,    global      after
                                   tree stage  route       ECO
===================  ============  ==========  ==========  ========  ===========================
BUFx12 (the flow)    34.2 mW       3,319       28,401      +19.1     passes
BUFx4 to BUFx12      22.6 mW       1,026       27,001      +8.6      fails: skew 55.2 ps against
                                                                     setup and 67.2 ps against
                                                                     hold at SS, SRAM lead 26.6 ps
BUFx8 and BUFx12     21.3 mW       1,892       27,049      +17.7     fails: skew 55.1 ps against
                                                                     setup at SS, store to
                                                                     rotation
BUFx8 and BUFx12,    not read      2,107       27,090      +19.3     fails: skew 45.5 ps against
BUFx4 pads                                                           setup at SS, store to
                                                                     rotation; SRAM lead midway
                                                                     23.1 ps
===================  ============  ==========  ==========  ========  ===========================

A trial with 30 sinks to a leaf cluster was stopped after the tree stage (setup -18.0 ps there).
Smaller tree cells cut about a third of the clock power and 1,400 um2 of cells, and the registers'
mean insertion at SS falls from 455 to 430 ps. The total hold miss at FF before repair then falls
from -37,515 ps to -19,094 ps (BUFx4 to BUFx12) and -27,137 ps (BUFx8 and BUFx12), so a lighter tree
removes misses at their source. Both
lists break the project's skew bound after routing, on paths from the store's registers, which sit
six pad buffers behind a gate moved to the root, to the rotation unit. With BUFx4 pads, in finer
steps, the skew came within 1 ps of the bound, and the SRAM branches then led by too little (the
fourth trial ran from a scratch copy of the flow with the pad cell as a setting). The 1,160 MHz round on the
BUFx8 and BUFx12 tree closed at +0.2 ps with 3,474 cells added or moved (2.01%). The tree keeps
its BUFx12 cells, and the power target stays open (README).
