# mdet

mdet is a four-stream MIMO detector for one 80 MHz segment of a Wi-Fi 7 access point. It stores a
sorted QR decomposition of every tone's channel, built from CORDIC Givens rotations during the
training fields, and runs a layer-dependent K-best search with on-demand expansion on every data
tone. A channel tracker refreshes a quarter of the stored channels each symbol from the decisions.
The block is built flat in ASAP7 at 1,120 MHz, with twelve 256x128 SRAMs for the channel store and
three smaller ones for the tracker buffer.

![Routed layout, cells coloured by unit](doc/mdet_routed.png)

The picture shows the routed block of run r28: the layer units in red, the rotation unit in green,
the output stage in purple, the sorted QR unit in orange, the tracker in cyan, the ring node in pink,
and the SRAMs hatched along the north edge; repair buffers without a unit are grey, and fill and taps
are left out. `flow/picture.py` draws it from the final DEF.

## Releases

**Release 1.1** recovers the area and power that release 1.0's clock tree and hold repair spent. The
clock tree stage stitches the scan chains again along the trees, hold repair may use the kit's delay
cells, the tree stage aims hold 4 ps past the requirement, and setup repair after global routing
changes only the failing paths (the plan's Scan chains and Timing margins, runs r24 and r25). The
tree is built of BUFx8 and BUFx12 cells, and the registers behind the gates that the tree stage
moves are now counted right when they are padded, which kept the skew bound that the lighter tree
had broken (run r28). The RTL, the synthesized netlist, the pins, the outline, the floorplan and the
macro placement are those of release 1.0. The layouts are runs r28 (1,120 MHz) and r29 (1,160 MHz),
built with the layout scripts of commit f32d2e1 (`runs/r28-light-tree-trials.rst`). The whole
sign-off of r28, `signoff run signoff/mdet.toml -j 6 --record` at commit f32d2e1, ended `SIGNOFF
PASS mdet` (28 passed, 6 not applicable) and wrote its figures to `runs/signoff.csv`. The whole
sign-off of r29 has not been run yet, so that file still holds release 1.0's figures for the 1,160
MHz revision. Release 1.1 itself is made by `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout with an empty build folder, which has not been run yet. The first 1.1 layouts, r26 and r27
(commit c514c1e, BUFx12 tree), are recorded in `runs/r26-release-1.1-build.rst`.

**Release 1.0** is commit 8681172, signed off with the release bars in run r22-release
(`runs/r22-release.rst`). To rebuild and sign it off, clone the repository, `git checkout 8681172`,
link or create an empty `build/`, and run `make final eco-1160` and `make signoff
SIGNOFF_FLAGS=--release`. That commit's `runs/signoff.csv` holds 1.0's record, against which the
release run compares its figures. Its figures stand beside 1.1's below.

| Figure, 1,120 MHz | 1.0 (r20) | 1.1 (r28) | Change |
|---|---|---|---|
| Hold buffers in the final layout | 24,173 | 5,976 | -18,197 |
| of them driving another hold buffer | 9,104 | 1,576 | -7,528 |
| of them driving scan inputs | 10,941 | 1,010 | -9,931 |
| Cells, taps and fill aside | 183,912 | 165,333 | -10.1% |
| Cell area | 30,029 um2 | 27,167 um2 | -9.5% |
| Utilization with macros | 57.5% | 54.2% | -3.3 points |
| SLVT share | 19.15% | 16.24% | -2.91 points |
| clk insertion at the registers, SS mean | 426.5 ps | 399.7 ps | -26.8 ps |
| Setup at SS, sign-off | +11.9 ps | +29.5 ps | +17.6 ps |
| Power at TT, workload | 149.4 mW | 134.7 mW | -9.8% |

The scan-input row sums the units' rows of 50 sinks or more in `flow/report_hold_buffers.tcl`.

## Targets and results

Two revisions are built from one checkout. The 1,120 MHz block comes from `make final`; the
1,160 MHz revision is made from its routed database by the scripted ECO rounds in `eco/`
(`make eco-1160`), with the RTL, placement, pins and clock tree frozen. The 1.1 figures come from
runs r28 and r29 at commit f32d2e1 and from the whole sign-off runs named in the first row; the 1.0
figures from runs r20 and r21 and their whole `--record` runs, which r22-release gave again.

| Target | Limit | 1,120 MHz (r28) | 1,160 MHz (r29) | Release 1.0 (r20, r21) | Source |
|---|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed, 6 not applicable) | not run | SIGNOFF PASS, both | sign-off |
| Release run | SIGNOFF PASS with `--release` | not run | not run | SIGNOFF PASS, both (r22-release) | sign-off `--release` |
| Tone interval in the workload | at most 12 cycles | passes, same RTL as 1.0 (12.00) | same RTL | 12.00 | sign-off bench |
| Latency, beat to decisions | at most 80 cycles (76 planned) | passes, same RTL as 1.0 (76) | same RTL | 76 | sign-off bench |
| Bench runs on the RTL | all pass | passes (16 of 16 items) | same RTL | 12 of 12 | sign-off bench |
| Bench runs on both netlists, random starts | all pass | passes (24 of 24 items) | not run | 96 of 96 | sign-off gatesim |
| Line and branch coverage | at least 90% | passes, same RTL as 1.0 | same RTL | 99.6%, 98.4% | sign-off coverage |
| Mutants caught | 85% and 70% | 28 of 30 and 16 of 20 | same RTL | 28 of 30 and 16 of 20 | sign-off mutants |
| Synthesized cells, buffers and ties aside | at most 222,750 (148,500 planned) | passes, same netlist as 1.0 (147,465) | frozen | 147,465 | sign-off size |
| Final netlist equal to the synthesized one | proved | proved | not run | proved | sign-off equiv |
| Final netlist against the RTL, register by register | passes | passes; 6,334 of 100,844 points by 20,000 random cycles, the rest proved | not run | passes | sign-off rtl |
| Final netlist equal to the RTL, own proof | proved | proved, 257 s | through the frozen netlist | proved, 138 s | `make equivalence-rtl` |
| Round netlist equal to the frozen netlist | proved | | proved, 14 s | proved, 11 s | `make equivalence-1160` |
| Core period | 892.8 / 862.0 ps | 892.8 ps | 862.0 ps | the same | sign-off sdc, goal |
| Die area | 84,000 to 92,000 um2 | 85,861 um2 | frozen | 85,861 um2 | sign-off goal |
| Setup slack, func, SS / TT / FF | at least 0 | +29.5 / +173.9 / +240.7 ps | not run (flow: +9.7 ps at SS) | +11.9 / +160.5 / +230.8 and +10.7 / +143.5 / +212.3 ps | sign-off slack |
| Hold slack, both modes, SS / TT / FF | at least 0 | +20.4 / +17.1 / +8.1 ps | not run (flow: +12.0 ps at FF) | +19.7 / +14.7 / +7.9 ps, both | sign-off slack |
| Setup slack, shift, SS / TT / FF | at least 0 | +655 / +749 / +800 ps | not run | +645 / +741 / +795 ps, both | sign-off slack |
| Slew, capacitance, port buffers | none over | none | not run (flow: none) | none | sign-off electrical |
| Frozen ports, logic, tree, placement, pins, outline | unchanged | | not run | unchanged | sign-off frozen |
| Instances added or moved by the ECO | at most 3% | | 13 added, 972 swapped to SLVT in place, 0 moved (0.01% of 173,100) | 8 added, 352 swapped, 0 moved (0.004%) | round log, sign-off frozen |
| Router violations | none | 0 | not run (router: 0) | 0 | sign-off routing |
| DRC markers beyond a stock block's | none | none | not run | none | sign-off drc |
| LVS: opens, shorts, ports, wells | none | none | not run | none | sign-off lvs |
| Static IR drop per rail | at most 3% | VDD 1.43%, VSS 0.94% | not run | VDD 1.44%, VSS 1.08% at 1,120 MHz | sign-off ir |
| Power at TT, workload activity | at most 142.1 mW (this release's target) | 134.7 mW, of it 57.9 mW SRAMs (estimates) | not run | 149.4 and 153.3 mW | sign-off power |
| Cell area | at most 28,551 um2 (this release's target) | 27,167 um2 | 27,168 um2 | 30,029 um2 | `make check-final`, `check-final-1160` |
| Hold buffers in the final layout | counted | 5,976 | | 24,173 | `flow/report_hold_buffers.tcl` |
| Placed cells, taps and fill aside; SLVT share | at most 32% SLVT (20% planned at 1,120 MHz) | 165,333; 16.24% | 165,346; 16.83% | 183,912; 19.15% | `make check-final`, `check-final-1160` |
| Utilization with macros | about 54% | 54.2% | 54.2% | 57.5% | `make check-final`, `check-final-1160` |
| Outline | about 2:1 | 410.8 x 205.7 um core | frozen | the same | `make check-final` |
| clk skew on timed register paths, SS / FF | at most 5% of the period | 32.9 / 18.1 ps against setup, 26.6 / 20.1 ps against hold | the same, against 43.1 ps | 40.8 / 25.1 and 39.1 / 23.6 ps | `make check-final`, `check-final-1160` |
| clk spread over all flip-flops, SS / FF | reported | 49.7 / 30.7 ps | the same | 55.1 / 33.3 ps | `make check-final` |
| SRAM clock lead before the register mean, midway | 30 to 50 ps (plan) | 37.9 to 47.1 ps | the same | 33.1 to 48.7 ps | `make check-final` |

## What is closed and what is open

Release 1.0 stays signed off and released (commit 8681172, run r22-release). Release 1.1 is not
released yet. Its 1,120 MHz layout r28 ends SIGNOFF PASS in a whole sign-off with `--record`. The
1,160 MHz layout r29 passes the flow's checks and the project's own, but its whole sign-off has not
been run. The release run from a clean checkout with an empty build folder, which makes release 1.1
and writes its hand-offs, has not been run.

Closed with this work:

- The cause of release 1.0's hold repair was measured on its clock tree stage (run r24). The chains,
  stitched by place before the tree, joined flip-flops of different unit branches in 1,887 hops,
  whose clock paths part at the root, and the shift mode's hold at FF sees that unshared latency
  with its 5% derate. The barred list kept the kit's delay cells from hold repair, so the repair
  stacked buffers, and the tree stage aimed 10 ps past the requirement where 4 ps serve (the plan's
  Timing margins).
- The fix (runs r25 and r28): the clock tree stage stitches the chains again along the trees, with
  16 chains of 2,176 or 2,177 core flip-flops and the ring domain's 279 on the same scan ports, hold
  repair may use HB1xp67 to HB4xp67, the tree stage aims 4 ps past the requirement, and setup repair
  after global routing changes only failing paths. Hold buffers in the final layout fall from
  24,173 to 5,976, of them 1,010 on scan inputs against 10,941.
- The clock tree. Its BUFx12 cells drew more power than the hold buffers saved (run r25). A tree of
  BUFx8 and BUFx12 cells had broken the skew bound because the padding behind the moved store and
  tracker gates counted the units' clock gates as registers and left the moved registers in the mean
  it padded to. Counted right, with the last pad and the SRAM clusters' first buffers sized for the
  remainder, the lighter tree passes every finding of the final layout check (run r28).
- Cell area 27,167 um2 against the job's bound of 28,551 um2 (r18's) and release 1.0's 30,029 um2,
  and utilization 54.2% against the requirements' 54%.
- Power at TT on the workload: 134.7 mW for r28 against the job's bound of 142.1 mW (r18's) and release 1.0's 149.4 mW, with 76.7 mW for the cells and 57.9 mW for the SRAMs' estimates. The lighter tree saves 13.1 mW of the cells' power against r26's BUFx12 tree (147.7 mW), where the hold repair's fewer buffers had saved only 1.7 mW against 1.0.
- Setup at SS after the base's last stage: +24.8 ps in the flow, +29.5 ps in the sign-off. The
  1,160 MHz round reached +9.7 ps with 972 swaps to SLVT and 13 added cells (0.01%), and now repairs
  the test pins' nets with a slew margin, since its first run on r28 left two scan enable pins
  0.3 ps over their limit.
- The scan chain description in the hand-off (`mdet_scan_chains.tsv`) and the final layout check's
  chain finding, which follows every chain from the stitch record and fails on a broken one.
- The hand-off's own timing against the sign-off's is explained in the integration notes (Results).
  The difference is the extraction, not the views: timed with the sign-off's wires, the layout
  tool came within 0.1 ps of the sign-off on r28 and within 0.5 ps on r26.

Open:

- The whole sign-off of r29 with `--record`. Until it runs, `runs/signoff.csv` holds r28's figures
  for the 1,120 MHz block and release 1.0's for the 1,160 MHz revision. A whole run took 2 hours 20
  minutes on this machine, most of it in drc.
- The release run of 1.1, and with it the hand-offs written from a clean checkout.

Noticed and not changed: the hand-off's extraction reads 9.8% more wire capacitance than the
sign-off's, so the hand-off's fast-corner views read port hold up to 5.1 ps higher than the
sign-off's wires give (r28); the integration notes give the margin to keep. A copy of the
store's and tracker's gates for their SRAMs gave a cleaner tree (trial t2 of run r28), but the
equivalence proof gives no answer on copied clock gates, so the flow pads instead. The SRAMs' timing
and power are typical estimates at every corner. `flow/7_clock_tree.tcl`'s two near-copy clock walks
(now in `flow/clock_common.tcl`) and the bench's repeated short blocks were not factored.

The mutants that survive are listed with their reasons in `runs/mutants.rst`. The project's own
checks are recorded in `runs/checks.rst`.

## Using the repository

| Path | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the design review, integration notes |
| `rtl/` | the RTL, one module per file; `rtl/sim/` holds the simulation models of the SRAMs and of the kit cells that the RTL instantiates |
| `model/` | the bit-exact reference model, the vector generator, the word-width analysis and the QR schedule generator |
| `tb/`, `tests/cases/` | the testbench, unit benches and the generated vectors |
| `flow/` | constraints, the pin-order file and one layout script per stage |
| `eco/` | the ECO rounds that take the routed 1,120 MHz database to 1,160 MHz |
| `signoff/` | the sign-off configuration of each revision, the settings they share, the locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the team's synthesis, layout, simulation and equivalence tools |

`make synth`, `make place`, `make tree`, `make cts`, `make final`, `make handoff`, `make check`, `make check-final`, `make clock-paths`,
`make equivalence`, `make recode-proof` and `make signoff` build and check the stages of the 1,120 MHz block in
`build/flow`. `make eco-1160`, `make handoff-1160`, `make check-final-1160` and `make
equivalence-1160` do the same for the 1,160 MHz revision in `build/eco1160`, and `make signoff`
signs off both. `make signoff SIGNOFF_FLAGS=--release` is the release run: the same whole runs with
the release bars, where an open item fails and the figures are compared with `runs/signoff.csv`
instead of written to it. A stage runs again only when the content of its inputs changes. `.ci/run`
is the test command that CI runs.

The project needs the tools listed in `tools/README.rst`, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, KLayout's Python module for the picture, and the
`signoff` command, which is the project's sign-off.
