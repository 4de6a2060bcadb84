# mdet

mdet is a four-stream MIMO detector for one 80 MHz segment of a Wi-Fi 7 access point. It stores a
sorted QR decomposition of every tone's channel, built from CORDIC Givens rotations during the
training fields, and runs a layer-dependent K-best search with on-demand expansion on every data
tone. A channel tracker refreshes a quarter of the stored channels each symbol from the decisions.
The block is built flat in ASAP7 at 1,120 MHz, with twelve 256x128 SRAMs for the channel store and
three smaller ones for the tracker buffer.

![Routed layout, cells coloured by unit](doc/mdet_routed.png)

The picture shows the routed block of run r20: the layer units in red, the rotation unit in green,
the output stage in purple, the sorted QR unit in orange, the tracker in cyan, the ring node in pink,
and the SRAMs hatched along the north edge; repair buffers without a unit are grey, and fill and taps
are left out. `flow/picture.py` draws it from the final DEF.

## Release 1.0

Release 1.0 is commit 8681172. Run r22-release rebuilt both revisions from a clean checkout of it
with an empty build folder, wrote their hand-off views, and ran `make signoff
SIGNOFF_FLAGS=--release`: `SIGNOFF PASS mdet` and `SIGNOFF PASS mdet_1160` with the release bars,
where an open item fails and the main figures are compared with `runs/signoff.csv`, and every
project script of `make signoff` passed (`runs/r22-release.rst`). The rebuilt synthesized netlist
and final layouts are byte for byte those of r20 and r21, and the release runs gave the figures in
the table below again.

## Targets and results

Two revisions are built from one checkout. The 1,120 MHz block comes from `make final`; the
1,160 MHz revision is made from its routed database by the scripted ECO rounds in `eco/`
(`make eco-1160`), with the RTL, placement, pins and clock tree frozen. The figures come from runs
r20 and r21 (`runs/`), both built from scratch with the layout scripts of commit 8186fb1, from one
whole run of `signoff run signoff/mdet.toml -j 5 --record` on r20 with the open-items list of commit
6951340, and from one whole run of `signoff run signoff/mdet_1160.toml -j 5 --record` on r21
with the open-items list of commit 951ad0a, started after the r20 run ended. The release runs of
r22-release at commit 8681172 gave the same figures: all of the 1,120 MHz report's 103 figures but
the RTL simulation's run time, and all of the 1,160 MHz report's 108 figures but the same.

| Target | Limit | 1,120 MHz (r20) | 1,160 MHz (r21) | Source |
|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed, 6 not applicable) | SIGNOFF PASS (29 passed, 5 not applicable) | sign-off |
| Release run, r22-release at 8681172 | SIGNOFF PASS with `--release` | SIGNOFF PASS (29 passed, record 20 of 20) | SIGNOFF PASS (30 passed, record 20 of 20) | sign-off `--release` |
| Tone interval in the workload | at most 12 cycles | 12.00 | same RTL | sign-off bench |
| Latency, beat to decisions | at most 80 cycles (76 planned) | 76 | same RTL | sign-off bench |
| Bench runs on the RTL | all pass | 12 of 12 | same RTL | sign-off bench |
| Bench runs on both netlists, random starts | all pass | 96 of 96 | 96 of 96 | sign-off gatesim |
| Line and branch coverage | at least 90% | 99.6%, 98.4% | same RTL | sign-off coverage |
| Mutants caught | 85% and 70% | 28 of 30 and 16 of 20 | same RTL | sign-off mutants |
| Synthesized cells, buffers and ties aside | at most 222,750 (148,500 planned) | 147,465 | frozen | sign-off size |
| Final netlist against the RTL, register by register | passes | passes; 6,341 of 32,967 registers' next states by 64 random runs of 20,000 cycles, the rest proved | the same | sign-off rtl |
| Final netlist equal to the synthesized one | proved | proved | proved | sign-off equiv |
| Round netlist equal to the frozen netlist | proved | | proved, 11 s (9 s in r22-release) | `make equivalence-1160` |
| Recoded RTL arrays equal to the older code | proved | proved (3,824 and 8,974 points) | same RTL | `make recode-proof` |
| Final netlist equal to the RTL, own proof | proved | proved, 24 proofs cut at the registers, 138 s (148 s in r22-release) | through the frozen netlist | `make equivalence-rtl` |
| Core period | 892.8 / 862.0 ps | 892.8 ps | 862.0 ps | sign-off sdc, goal |
| Die area | 84,000 to 92,000 um2 | 85,861 um2 | frozen | sign-off goal |
| Setup slack, func, SS / TT / FF | at least 0 | +11.9 / +160.5 / +230.8 ps | +10.7 / +143.5 / +212.3 ps | sign-off slack |
| Hold slack, both modes, SS / TT / FF | at least 0 | +19.7 / +14.7 / +7.9 ps | +19.7 / +14.7 / +7.9 ps | sign-off slack |
| Setup slack, shift, SS / TT / FF | at least 0 | +645 / +741 / +795 ps | +645 / +741 / +795 ps | sign-off slack |
| Slew, capacitance, port buffers | none over | none | none | sign-off electrical |
| Frozen ports, logic, tree, placement, pins, outline | unchanged | | unchanged (0 changes each) | sign-off frozen |
| Instances added or moved by the ECO | at most 3% | | 8 added, 352 swapped to SLVT in place, 0 moved (0.004% of 191,679) | round log, sign-off frozen |
| Router violations | none | 0 | 0 | sign-off routing |
| DRC markers beyond a stock block's | none | none | none | sign-off drc |
| LVS: opens, shorts, ports, wells | none | none | none | sign-off lvs |
| Static IR drop per rail | at most 3% | VDD 1.44%, VSS 1.08% | VDD 1.47%, VSS 1.12% | sign-off ir |
| Power at TT, workload activity | recorded | 149.4 mW, of it 57.9 mW SRAMs (estimates) | 153.3 mW at 0.862 ns, of it 58.5 mW SRAMs (estimates) | sign-off power |
| Placed cells, taps and fill aside; SLVT share | at most 32% SLVT (20% planned at 1,120 MHz) | 183,912; 19.15% | 183,920; 19.34% | `make check-final`, `check-final-1160` |
| Utilization with macros | about 54% | 57.5% | 57.5% | `make check-final`, `check-final-1160` |
| Outline | about 2:1 | 410.8 x 205.7 um core | frozen | `make check-final` |
| clk skew on timed register paths, SS / FF | at most 5% of the period | 40.8 / 25.1 ps against setup, 39.1 / 23.6 ps against hold | the same, against 43.1 ps | `make check-final`, `check-final-1160` |
| clk spread over all flip-flops, SS / FF | reported | 55.1 / 33.3 ps | the same | `make check-final` |
| SRAM clock lead before the register mean, midway | 30 to 50 ps (plan) | 33.1 to 48.7 ps | the same | `make check-final` |

## What is closed and what is open

Both revisions are signed off and released as 1.0. The closing run from a clean checkout, r22-release
at commit 8681172, ended `SIGNOFF PASS mdet` and `SIGNOFF PASS mdet_1160` with the release bars,
with no change to the frozen ports, logic, clock tree, placement, pins or outline of the 1,160 MHz
revision. In the same `make signoff`, the project's own scripts passed on both builds: `make
check-final` and `check-final-fails`, `xcheck-rtl`, `xcheck-netlist`, `scan-sim` and `bench-netlist`
with their failing twins, `make recode-proof`, `equivalence-rtl` and `equivalence-1160` with their
twins, and `make check-final-1160`, `scan-sim` and `bench-netlist` on the 1,160 MHz netlist.

Closed with this work:

- The sign-off's rtl check. It paired the rotator's array `entry_angle`, whose words counted from
  bit 1, one bit off. Every RTL array now counts its words and indices from 0, proved equal to the
  older code (`make recode-proof`), and the check passes 7 of 7 on r20.
- The clock tree (design review item DR-11). A moved SRAM gate's feed now starts with a buffer at
  its tap, so the tree net it taps keeps its other branches' arrival, and the gate's registers are
  padded to the mean of the other branches. The SRAM clock pins lead the register mean by 33.1 to
  48.7 ps midway between the corners (9.5 ps at worst in r18). The project's skew bound of 5% of
  the period is now held on the skew each timed register path sees, which passes at both corners;
  the spread over all flip-flops (55.1 ps at SS, 62.2 ps in r18) is reported, since its extremes
  share no path (the plan's "Clocks and resets").
- The project's own proof of the flow's last netlist against the RTL (`make equivalence-rtl`). One
  proof of the whole design does not finish, so the final netlist is proved equal to the synthesized
  one, and that one equal to the RTL in 24 proofs cut at the registers that synthesis kept under
  their RTL names, with the bits it removed as free inputs (`runs/equivalence.rst`). It takes 138 s
  on r20, and fails on one changed rotation gate (`make equivalence-rtl-fails`).
- Mutant 94 is caught by a directed case built from the model, and every bench run checks the
  tracker queue occupancy that survivor 25's reason rests on (`runs/mutants.rst`).
- CI (`.ci/run`) runs the coverage check beside the bench, the mutants and the design checks, the
  flow through detailed placement with the floorplan and scan check, the proof of the placed netlist
  against the RTL, and the early sign-off checks (528 s on a clean clone of 64b8334).
- The hand-off views of both revisions (`make handoff`, `make handoff-1160`), with stand-alone
  SDCs per mode and corner, written from the clean checkout of r22-release; their manifests name
  commit 8681172 and a clean tree (`doc/integration.rst`).

Open: nothing is listed in `signoff/pending`, and nothing is left for release 1.0.

Noticed and not changed: the cell area of r20 is 5% above r18's for the same synthesized netlist,
and its power 149.4 mW against 142.1 mW. Run r23 rebuilt r18's scripts to the clock tree and found
the growth in the hold repair after the tree: 18,882 hold buffers against 13,381, most of them on
the scan paths (`runs/r23-r18-tree-probe.rst`). Which part of the new tree sets the extra hold
misses was not traced, and the frozen tree was kept. The sign-off counts 57.9 mW for the SRAMs, their typical Liberty views (17.4 mW) and
the requirements' 40.5 mW estimates together. `flow/7_clock_tree.tcl` walks the clock nets twice in
near copies (registers behind a gate through buffers, and through buffers and gates), and the bench
repeats a few short blocks; neither was factored, to keep the signed-off build as it is.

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

`make synth`, `make place`, `make final`, `make handoff`, `make check`, `make check-final`,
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
