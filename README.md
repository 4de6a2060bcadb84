# mdet

mdet is a four-stream MIMO detector for one 80 MHz segment of a Wi-Fi 7 access point. It stores a
sorted QR decomposition of every tone's channel, built from CORDIC Givens rotations during the
training fields, and runs a layer-dependent K-best search with on-demand expansion on every data
tone. A channel tracker refreshes a quarter of the stored channels each symbol from the decisions.
The block is built flat in ASAP7 at 1,120 MHz, with twelve 256x128 SRAMs for the channel store and
three smaller ones for the tracker buffer.

![Routed layout, cells coloured by unit](doc/mdet_routed.png)

The picture shows the routed block of run r32: the layer units in red, the rotation unit in green,
the output stage in purple, the sorted QR unit in orange, the tracker in cyan, the ring node in pink,
and the SRAMs hatched along the north edge; repair buffers without a unit are grey, and fill and taps
are left out. `flow/picture.py` draws it from the final DEF.

## Releases

**Release 1.2** mends three faults in the RTL of releases 1.0 and 1.1, and is built again from
synthesis (runs r30 to r33, `runs/r30-mended-rtl.rst` and `runs/r32-rounding-select.rst`):

- With refresh on, the tracker made a correct, static channel drift until the detector decided
  wrongly (at the reset CONFIG, from about the 20th refresh of a tone). Its round trip now rounds
  where it floored and compensates the CORDIC gain with a constant within 1.2e-6 of the inverse
  gain, so the stored channels stay within 0.03% of the true ones (the plan's Arithmetic section).
- A core reset could leave the ring side with the counters from before the reset, or with a word
  torn between old counts and zeros. The counter crossing now sends cleared counts through its
  handshake during a core reset, and no reset changes a held word without its toggle, in either
  crossing.
- The sign-off settings gave the reset crossing a reason that did not describe the synchronizers.

The layouts are r32 (1,120 MHz) and r33 (1,160 MHz), built from the RTL of commit 0a99d16 with the
layout scripts of commit 66e8bc9. The whole sign-off of each, `signoff run signoff/mdet.toml -j 8
--record` and `signoff run signoff/mdet_1160.toml -j 8 --record`, ended `SIGNOFF PASS mdet` (28
passed) and `SIGNOFF PASS mdet_1160` (29 passed), and wrote their figures to `runs/signoff.csv`. The earlier
layouts r30 and r31 (commit 699dee6) also ended SIGNOFF PASS; their LMS unit read its rounding bit
with a select that could leave the word for shifts the tracker never uses, which commit 0a99d16
mends with the same bits for every shift in use.

Release 1.2 is commit 48068da, signed off with the release bars in run r34-release
(`runs/r34-release.rst`). From a clean clone of that commit with an empty build folder, `make final
eco-1160`, `make handoff handoff-1160 FLOW_RUN=r34-release` and `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8` rebuilt the layouts of r32 and r33 with their flow figures, wrote
clean hand-offs, ended `SIGNOFF PASS mdet` (28 passed) and `SIGNOFF PASS mdet_1160` (29 passed)
with the record check passing all 20 of its figures, and passed the project's own scripts. Later commits change
only the documents and the run records.

**Release 1.1** was not released. Its layouts r28 and r29 (commit f32d2e1) carry the RTL of 1.0
with the faults above, and release 1.2 replaces them; their records stay in `runs/`.

**Release 1.0** is commit 8681172, signed off with the release bars in run r22-release
(`runs/r22-release.rst`). It has the RTL faults that 1.2 mends. To rebuild and sign it off, clone
the repository, `git checkout 8681172`, link or create an empty `build/`, and run `make final
eco-1160` and `make signoff SIGNOFF_FLAGS=--release`. That commit's `runs/signoff.csv` holds 1.0's
record, against which the release run compares its figures.

| Figure, 1,120 MHz | 1.0 (r20) | 1.2 (r32) | Change |
|---|---|---|---|
| Synthesized cells, buffers and ties aside | 147,465 | 152,490 | +3.4% |
| Hold buffers in the final layout | 24,173 | 6,233 | -17,940 |
| Cells, taps and fill aside | 183,912 | 169,894 | -7.6% |
| Cell area | 30,029 um2 | 27,592 um2 | -8.1% |
| Utilization with macros | 57.5% | 54.7% | -2.8 points |
| SLVT share | 19.15% | 13.14% | -6.01 points |
| Setup at SS, sign-off | +11.9 ps | +30.4 ps | +18.5 ps |
| Power at TT, workload | 149.4 mW | 138.5 mW | -7.3% |

## Targets and results

Two revisions are built from one checkout. The 1,120 MHz block comes from `make final`; the
1,160 MHz revision is made from its routed database by the scripted ECO rounds in `eco/`
(`make eco-1160`), with the RTL, placement, pins and clock tree frozen. The 1.2 figures come from
runs r32 and r33 (RTL of commit 0a99d16, layout scripts of commit 66e8bc9) and from the whole
sign-off runs named in the first row, which the release run r34-release gave again; the
1.0 figures from runs r20 and r21 and their whole `--record` runs, which r22-release gave again.

| Target | Limit | 1,120 MHz (r32) | 1,160 MHz (r33) | Release 1.0 (r20, r21) | Source |
|---|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed, 6 not applicable) | SIGNOFF PASS (29 passed, 5 not applicable) | SIGNOFF PASS, both | sign-off |
| Release run | SIGNOFF PASS with `--release` | SIGNOFF PASS (r34-release, commit 48068da) | SIGNOFF PASS (r34-release) | SIGNOFF PASS, both (r22-release) | sign-off `--release` |
| Tone interval in the workload | at most 12 cycles | 12.00 | same RTL | 12.00 | sign-off bench |
| Latency, beat to decisions | at most 80 cycles (76 planned) | 76 | same RTL | 76 | sign-off bench |
| Exit criterion 3: the workload at the planned survivor count of 10 | 12 cycles and at most 80 cycles at K = 10 | **missed**: built at K = 8 (survivor counts 8, 8, 4, 1), which gives 12 and 76 cycles; K = 10 gives 12 and 81 cycles, K = 12 gives 12 and 86 (plan, Latency). Only K = 8 meets 80 cycles, and it is the count nearest the planned cell count | same RTL | the same miss | plan, Latency; sign-off bench at K = 8 |
| Static channel under refresh, noise-free | every tone decided as sent | 5,760 of 5,760 (64-QAM, 180 symbols) and 2,048 of 2,048 (256-QAM, step 4, 64 symbols) | same RTL | fails: 155 and 57 tones decided wrongly | sign-off bench |
| Counter reads after a core reset | cleared within 256 core cycles plus the crossing | every read passes (nine 2,000-cycle resets, three short ones) | same RTL | fails: 71 reads kept the counts from before the reset | sign-off bench |
| Bench runs on the RTL | all pass | 12 of 12 (16 of 16 items) | same RTL | 12 of 12 | sign-off bench |
| Bench runs on both netlists, random starts | all pass | 24 of 24 items | 24 of 24 items | 96 of 96 | sign-off gatesim |
| Own bench on the final netlist, four-state from unknown | all pass | workload and tracked_config pass | workload and tracked_config pass | pass | `make bench-netlist` |
| Line and branch coverage | at least 90% | 99.3%, 97.8% | same RTL | 99.6%, 98.4% | sign-off coverage |
| Mutants caught | 85% and 70% | 28 of 30 and 16 of 20 | same RTL | 28 of 30 and 16 of 20 | sign-off mutants |
| Synthesized cells, buffers and ties aside | at most 222,750 (148,500 planned) | 152,490 | frozen | 147,465 | sign-off size |
| Final netlist equal to the synthesized one | proved | proved | proved | proved | sign-off equiv |
| Final netlist against the RTL, register by register | passes | passes; 32,732 of 100,901 points by 20,000 random cycles, the rest proved | passes; 7,167 of 100,901 points by 20,000 random cycles, the rest proved | passes | sign-off rtl |
| Final netlist equal to the RTL, own proof | proved | proved, 272 s on four threads, with the rotation unit in eleven groups (equivalence script of commit 60d2733) | through the frozen netlist | proved, 138 s | `make equivalence-rtl` |
| Round netlist equal to the frozen netlist | proved | | proved, 45 s | proved, 11 s | `make equivalence-1160` |
| Core period | 892.8 / 862.0 ps | 892.8 ps | 862.0 ps | the same | sign-off sdc, goal |
| Die area | 84,000 to 92,000 um2 | 85,861 um2 | frozen | 85,861 um2 | sign-off goal |
| Setup slack, func, SS / TT / FF | at least 0 | +30.4 / +193.5 / +228.3 ps | +16.7 / +177.0 / +212.5 ps | +11.9 / +160.5 / +230.8 and +10.7 / +143.5 / +212.3 ps | sign-off slack |
| Hold slack, both modes, SS / TT / FF | at least 0 | +8.2 / +9.3 / +5.6 ps | +14.9 / +16.5 / +6.9 ps | +19.7 / +14.7 / +7.9 ps, both | sign-off slack |
| Setup slack, shift, SS / TT / FF | at least 0 | +633 / +729 / +779 ps | +633 / +729 / +779 ps | +645 / +741 / +795 ps, both | sign-off slack |
| Slew, capacitance, port buffers | none over | none | none | none | sign-off electrical |
| Frozen ports, logic, tree, placement, pins, outline | unchanged | | unchanged (7 of 7) | unchanged | sign-off frozen |
| Instances added or moved by the ECO | at most 3% | | 48 added, 2,265 swapped to SLVT in place, 0 moved (0.03% of 177,661) | 8 added, 352 swapped, 0 moved (0.004%) | round log, sign-off frozen |
| Router violations | none | 0 | 0 | 0 | sign-off routing |
| DRC markers beyond a stock block's | none | none | none | none | sign-off drc |
| LVS: opens, shorts, ports, wells | none | none | none | none | sign-off lvs |
| Static IR drop per rail | at most 3% | VDD 1.45%, VSS 0.94% | VDD 1.48%, VSS 0.97% | VDD 1.44%, VSS 1.08% at 1,120 MHz | sign-off ir |
| Power at TT, workload activity | at most 142.1 mW at 1,120 MHz (release 1.1's target) | 138.5 mW, of it 57.9 mW SRAMs (estimates) | 142.2 mW, of it 58.5 mW SRAMs (no bound at 1,160 MHz) | 149.4 and 153.3 mW | sign-off power |
| Cell area | at most 28,551 um2 (release 1.1's target) | 27,592 um2 | 27,594 um2 | 30,029 um2 | `make check-final`, `check-final-1160` |
| Hold buffers in the final layout | counted | 6,233 | 6,279 | 24,173 | `flow/report_hold_buffers.tcl` |
| Placed cells, taps and fill aside; SLVT share | at most 32% SLVT (20% planned at 1,120 MHz) | 169,894; 13.14% | 169,942; 14.47% | 183,912; 19.15% | `make check-final`, `check-final-1160` |
| Utilization with macros | about 54% | 54.7% | 54.7% | 57.5% | `make check-final`, `check-final-1160` |
| Outline | about 2:1 | 410.8 x 205.7 um core | frozen | the same | `make check-final` |
| clk skew on timed register paths, SS / FF | at most 5% of the period | 36.1 / 19.0 ps against setup, 32.4 / 14.9 ps against hold | the same, against 43.1 ps | 40.8 / 25.1 and 39.1 / 23.6 ps | `make check-final`, `check-final-1160` |
| clk spread over all flip-flops, SS / FF | reported | 50.1 / 27.3 ps | the same | 55.1 / 33.3 ps | `make check-final` |
| SRAM clock lead before the register mean, midway | 30 to 50 ps (plan) | 31.1 to 41.6 ps | the same | 33.1 to 48.7 ps | `make check-final` |

## What is closed and what is open

Release 1.0 stays signed off and released (commit 8681172, run r22-release), with the RTL faults
that 1.2 mends. Release 1.1 was not released. Release 1.2's layouts are r32 and r33, of the RTL of
commit 0a99d16 and the layout scripts of commit 66e8bc9. Both end SIGNOFF PASS in a whole sign-off
with `--record`, and again with the release bars in the release run r34-release from a clean
checkout of commit 48068da, which also wrote the hand-offs (manifests clean). Every target of the
sign-off holds.

Closed with this work:

- The tracker no longer walks a static channel away. Its round trip rounds where it floored, and
  the gain compensation is sized in the plan from the residual error per operation. The bench's
  static-channel cases, 180 symbols at the reset CONFIG and 64 symbols at 256-QAM with step 4,
  check every decision against the levels sent. They failed on the old RTL (155 and 57 tones
  wrong) and pass now.
- A core reset no longer leaves the ring side with old or torn counters. Reads show 0 from at most
  4 core cycles plus 8 ring cycles after the reset asserts, and no reset changes a held word of
  either crossing without its toggle. The core-reset case holds nine 2,000-cycle resets at
  different phases of the snapshot period with counter reads through them, which failed 71 reads
  on the old RTL and pass now, and ends with a CONFIG write that a stalled handshake would lose.
- Both crossings come out of power-up known in a four-state simulation of the netlist, which the
  first mend did not (runs/r30-mended-rtl.rst).
- The reset crossing's written reason describes the synchronizers as they are.
- The interface specification and the plan state the nine points that a reader had to guess or
  was told wrongly: the drop after a rejecting beat with `tone_last`, CONFIG's unused bits, a held
  `tone_first` and CONFIG, a cut symbol under ordering rule 4, gaps between training beats, a
  stopped ring clock, the crossing time, the inverse rotation's step order and where the search
  order is exact.
- The scan stitching finds a synchronizer's first stage through inverters and buffers, and removes
  the inverters that drove old chain ends, which the sign-off's crossing and structure checks had
  failed on the first layout of the mended netlist.
- The LMS unit takes its rounding bit from a shift that stays inside the word, and the layouts of
  that RTL are built and signed off (r32 and r33). The project's own proof of r32's final netlist
  against the RTL passes in full, tracker included (`make equivalence-rtl`, 272 s).
- CI's proof of the placed netlist against the RTL had ended open on one search group after its
  5,400 s budget. The rotation unit, which stayed open longest on this machine, is now proved in
  eleven groups, and CI's bench and mutant run beside the flow takes eight cores, so that all of CI
  fits the machine. `.ci/run` on a clean clone with an empty `HOME` passed twice, in under 8
  minutes. Why that one group stayed open in CI was not found: it proved in 10 to 21 s in every
  run here (`runs/checks.rst`).
- The SRAM clock lead holds the plan's window of 30 to 50 ps midway between the corners (31.1 to
  41.6 ps), and the store's registers no longer arrive late enough to break the skew bound on their
  paths to the rotation unit (36.1 ps at SS against 44.6 ps). The routed ECO takes a pad out of each
  moved clock gate's chain while that brings its registers nearer the others' mean, and sizes an
  SRAM cluster's first buffer again where a pin leaves the window, both on the routed wires.
  `make check-final` and `make check-final-1160` pass every finding.
- `make bench-netlist-fails` runs every run of the bench on its broken netlist: the workload run
  alone had passed r32's netlist with an inverted XOR2 in the rotator, which tracked_config caught.

Open:

- Exit criterion 3 asks for the workload's figures at the planned survivor count of 10. The block
  is built at 8, the only count that meets 80 cycles of latency (81 at 10, 86 at 12; the plan's
  Latency section), so the criterion is missed, as the table above says.

Noticed and not changed: the hand-off's extraction read 9.8% more wire capacitance than the
sign-off's on r28, so the hand-off's fast-corner views read port hold up to 5.1 ps higher than the
sign-off's wires gave there; that comparison was not repeated on r30 or r32. At 4096-QAM and step 4, a
longer model trial of 100 refreshes still decided 68 tones wrongly on one of two channel sets, with
the exact inverse gain as well, so the residue is not the compensation constant; the bench does not
cover 4096-QAM tracking. A copy of the store's and tracker's gates for their SRAMs gave a cleaner
tree (trial t2 of run r28), but the equivalence proof gives no answer on copied clock gates, so the
flow pads instead. The SRAMs' timing and power are typical estimates at every corner.
`flow/7_clock_tree.tcl`'s two near-copy clock walks (now in `flow/clock_common.tcl`) and the bench's
repeated short blocks were not factored, nor the routed ECO's walk to the SRAM clock pins, which repeats the register walk of `flow/clock_common.tcl`, since that file is an input of the tree stage and a change would build the layouts again. Synthesis draws its cells anew on any change of the text,
by up to 300 ps in its estimate (run r30), and the flow does not guard against a poor draw beyond
the SLVT bound at the scan stitch; r32's netlist placed at -32.4 ps against r30's +42.3 ps and still
closed. The unit benches print BENCH FAIL but exit 0, and no make target runs them; they are run by
hand as `tb/README.rst` says. The bench's workload run alone does not see an inverted XOR2 in the
rotator of r32's netlist, which six other runs see (`runs/checks.rst`); no run was added for it. The
sign-off's register check of r32 rests 32,732 of its 100,901 compare points on random cycles in the
recorded run and 7,258 in the release run of the same netlist, against 7,164 on r30; the share is
the sign-off's own choice. Why CI's proof of one search group ended open after 5,400 s, when it
proves in seconds here, was not found.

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
