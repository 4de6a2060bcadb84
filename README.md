# mdet

mdet is a four-stream MIMO detector for one 80 MHz segment of a Wi-Fi 7 access point. It stores a
sorted QR decomposition of every tone's channel, built from CORDIC Givens rotations during the
training fields, and runs a layer-dependent K-best search with on-demand expansion on every data
tone. A channel tracker refreshes a quarter of the stored channels each symbol from the decisions.
The block is built flat in ASAP7 at 1,120 MHz, with twelve 256x128 SRAMs for the channel store and
three smaller ones for the tracker buffer.

![Routed layout, cells coloured by unit](doc/mdet_routed.png)

The picture shows the routed block of run r35: the layer units in red, the rotation unit in green,
the output stage in purple, the sorted QR unit in orange, the tracker in cyan, the ring node in pink,
and the SRAMs hatched along the north edge; repair buffers without a unit are grey, and fill and taps
are left out. `flow/picture.py` draws it from the final DEF.

## Releases

**Release 1.3** mends the tracker at 4096-QAM and is built again from synthesis (runs r35 and r36,
`runs/r35-tracker-round-trip.rst`):

- With refresh on at 4096-QAM and step 4, the tracker of release 1.2 still walked some static,
  noise-free channels away until tones were decided wrongly (112 of 12,800 tones in the bench's
  4096-QAM case). The round trip of a refresh now gives back the word it started from: the QR unit
  computes with six fraction bits instead of four, the rebuilt channel keeps two fraction bits
  through the LMS, and a tracker update keeps the stored column order unless another order wins by
  256 per rank in the column norms (the plan's Arithmetic section, "Round trip of a refresh").
- The interface specification states which tracking steps keep a static channel in place (2 to
  15), and the age of a counter read that holds for the crossing as built (256 core cycles plus 4
  `clk` and 8 `ring_clk` cycles).

The layouts are r35 (1,120 MHz) and r36 (1,160 MHz), built from the RTL of commit d8ec982 with the
layout scripts of commit 66e8bc9, which the mend did not need to change; no ECO script or patch
became unneeded. The whole sign-off of each with `--record` (`make signoff`, run r35-signoff) ended
`SIGNOFF PASS mdet` (28 passed) and `SIGNOFF PASS mdet_1160` (29 passed), and wrote their figures to
`runs/signoff.csv`. The project's own scripts that `make signoff` runs after them all passed, and
each failing twin failed as it should. Release 1.3 has not been run with the release bars.

**Release 1.2** mends three faults in the RTL of releases 1.0 and 1.1, and is built again from
synthesis (runs r30 to r33, `runs/r30-mended-rtl.rst` and `runs/r32-rounding-select.rst`):

- With refresh on, the tracker made a correct, static channel drift until the detector decided
  wrongly (at the reset CONFIG, from about the 20th refresh of a tone). Its round trip rounds where
  it had floored and compensates the CORDIC gain with a constant within 1.2e-6 of the inverse gain,
  which held 64-QAM and 256-QAM. At 4096-QAM it still walked some channels away, which release 1.3
  mends.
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

| Figure, 1,120 MHz | 1.2 (r32) | 1.3 (r35) | Change |
|---|---|---|---|
| Synthesized cells, buffers and ties aside | 152,490 | 159,624 | +4.7% |
| Hold buffers in the final layout | 6,233 | 5,390 | -843 |
| Cells, taps and fill aside | 169,894 | 177,027 | +4.2% |
| Cell area | 27,592 um2 | 28,806 um2 | +4.4% |
| Utilization with macros | 54.7% | 56.1% | +1.4 points |
| SLVT share | 13.14% | 14.17% | +1.03 points |
| Setup at SS, sign-off | +30.4 ps | +34.2 ps | +3.8 ps |
| Power at TT, workload | 138.5 mW | 142.0 mW | +2.5% |

## Targets and results

Two revisions are built from one checkout. The 1,120 MHz block comes from `make final`; the
1,160 MHz revision is made from its routed database by the scripted ECO rounds in `eco/`
(`make eco-1160`), with the RTL, placement, pins and clock tree frozen. The 1.3 figures come from
runs r35 and r36 (RTL of commit d8ec982, layout scripts of commit 66e8bc9) and from the whole
sign-off runs of `make signoff` (run r35-signoff, `runs/r35-tracker-round-trip.rst`); the 1.2
figures from runs r32 and r33 and their whole `--record` runs, which the release run r34-release
gave again.

| Target | Limit | 1,120 MHz (r35) | 1,160 MHz (r36) | Release 1.2 (r32, r33) | Source |
|---|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed, 6 not applicable) | SIGNOFF PASS (29 passed, 5 not applicable) | SIGNOFF PASS, both | sign-off |
| Release run | SIGNOFF PASS with `--release` | not run for 1.3 | not run for 1.3 | SIGNOFF PASS, both (r34-release, commit 48068da) | sign-off `--release` |
| Tone interval in the workload | at most 12 cycles | 12.00 | same RTL | 12.00 | sign-off bench |
| Latency, beat to decisions | at most 80 cycles (76 planned) | 76 | same RTL | 76 | sign-off bench |
| Exit criterion 3: the workload at the planned survivor count of 10 | 12 cycles and at most 80 cycles at K = 10 | **missed**: built at K = 8 (survivor counts 8, 8, 4, 1), which gives 12 and 76 cycles; K = 10 gives 12 and 81 cycles, K = 12 gives 12 and 86 (plan, Latency). Only K = 8 meets 80 cycles, and it is the count nearest the planned cell count | same RTL | the same miss | plan, Latency; sign-off bench at K = 8 |
| Static channel under refresh, noise-free | every tone decided as sent | 5,760 of 5,760 (64-QAM, 180 symbols), 2,048 of 2,048 (256-QAM, step 4, 64 symbols) and 12,800 of 12,800 (4096-QAM, step 4, 200 symbols) | same RTL | the first two pass; 4096-QAM fails: 112 tones decided wrongly | sign-off bench |
| Counter reads after a core reset | cleared within 4 `clk` and 8 `ring_clk` cycles | every read passes (nine 2,000-cycle resets, three short ones) | same RTL | passes | sign-off bench |
| Bench runs on the RTL | all pass | 12 of 12 (16 of 16 items) | same RTL | 12 of 12 | sign-off bench |
| Bench runs on both netlists, random starts | all pass | 24 of 24 items | 24 of 24 items | 24 of 24, both | sign-off gatesim |
| Own bench on the final netlist, four-state from unknown | all pass | workload and tracked_config pass; the broken twin fails both | workload and tracked_config pass | workload and tracked_config pass | `make bench-netlist` |
| Line and branch coverage | at least 90% | 99.4%, 98.3% | same RTL | 99.3%, 97.8% | sign-off coverage |
| Mutants caught | 85% and 70% | 28 of 30 and 16 of 20 | same RTL | 28 of 30 and 16 of 20 | sign-off mutants |
| Synthesized cells, buffers and ties aside | at most 222,750 (148,500 planned) | 159,624 | frozen | 152,490 | sign-off size |
| Final netlist equal to the synthesized one | proved | proved | proved | proved | sign-off equiv |
| Final netlist against the RTL, register by register | passes | passes; 7,406 of 34,216 registers by random cycles, the rest proved | passes; 7,378 of 34,216 registers by random cycles, the rest proved | passes | sign-off rtl |
| Final netlist equal to the RTL, own proof | proved | proved, 875 s on four threads with the QR unit in seventeen groups; the changed-gate twin fails on `u_rotation.rotator.entry_value[0]` after 134 s | through the frozen netlist | proved, 272 s | `make equivalence-rtl` |
| Placed netlist equal to the RTL, own proof (CI's step) | proved | proved, 717 s on five threads with the QR unit in seventeen groups | | proved | `make equivalence-rtl-placed` |
| Round netlist equal to the frozen netlist | proved | | proved, 7 s | proved, 45 s | `make equivalence-1160` |
| Core period | 892.8 / 862.0 ps | 892.8 ps | 862.0 ps | the same | sign-off sdc, goal |
| Die area | 84,000 to 92,000 um2 | 85,861 um2 | frozen | 85,861 um2 | sign-off goal |
| Setup slack, func, SS / TT / FF | at least 0 | +34.2 / +188.4 / +252.7 ps | +15.3 / +171.1 / +233.2 ps | +30.4 / +193.5 / +228.3 and +16.7 / +177.0 / +212.5 ps | sign-off slack |
| Hold slack, both modes, SS / TT / FF | at least 0 | +11.2 / +7.2 / +2.4 ps | +10.9 / +8.5 / +1.6 ps | +8.2 / +9.3 / +5.6 and +14.9 / +16.5 / +6.9 ps | sign-off slack |
| Setup slack, shift, SS / TT / FF | at least 0 | +507 / +637 / +712 ps | +506 / +636 / +712 ps | +633 / +729 / +779 ps, both | sign-off slack |
| Slew, capacitance, port buffers | none over | none | none | none | sign-off electrical |
| Frozen ports, logic, tree, placement, pins, outline | unchanged | | unchanged (7 of 7) | unchanged | sign-off frozen |
| Instances added or moved by the ECO | at most 3% | | 4,186 added, 449 resized or swapped to SLVT in place, 0 moved (2.27% of the 184,794 cells of the start) | 48 added, 2,265 swapped, 0 moved (0.03%) | round log, sign-off frozen |
| Router violations | none | 0 | 0 | 0 | sign-off routing |
| DRC markers beyond a stock block's | none | none | none | none | sign-off drc |
| LVS: opens, shorts, ports, wells | none | none | none | none | sign-off lvs |
| Static IR drop per rail | at most 3% | VDD 1.46%, VSS 0.96% | VDD 1.49%, VSS 1.01% | VDD 1.45%, VSS 0.94% and VDD 1.48%, VSS 0.97% | sign-off ir |
| Power at TT, workload activity | at most 142.1 mW at 1,120 MHz (release 1.1's target) | 142.0 mW, of it 57.9 mW SRAMs (estimates) | 147.1 mW, of it 58.5 mW SRAMs (no bound at 1,160 MHz) | 138.5 and 142.2 mW | sign-off power |
| Cell area | at most 28,551 um2 (release 1.1's target) | **28,806 um2, 0.9% over** | 29,240 um2 | 27,592 and 27,594 um2 | `make check-final`, `check-final-1160` |
| Hold buffers in the final layout | counted | 5,390 | 5,429 | 6,233 and 6,279 | `flow/report_hold_buffers.tcl` |
| Placed cells, taps and fill aside; SLVT share | at most 32% SLVT (20% planned at 1,120 MHz) | 177,027; 14.17% | 181,213; 16.33% | 169,894; 13.14% and 169,942; 14.47% | `make check-final`, `check-final-1160` |
| Utilization with macros | about 54% | 56.1% | 56.6% | 54.7% | `make check-final`, `check-final-1160` |
| Outline | about 2:1 | 410.8 x 205.7 um core | frozen | the same | `make check-final` |
| clk skew on timed register paths, SS / FF | at most 5% of the period | 35.4 / 22.6 ps against setup, 29.8 / 17.9 ps against hold | 35.4 / 23.1 ps against setup, 29.8 / 17.7 ps against hold (limit 43.1 ps) | 36.1 / 19.0 and 32.4 / 14.9 ps | `make check-final`, `check-final-1160` |
| clk spread over all flip-flops, SS / FF | reported | 67.1 / 35.6 ps | 67.8 / 35.9 ps | 50.1 / 27.3 ps | `make check-final` |
| SRAM clock lead before the register mean, midway | 30 to 50 ps (plan) | 31.7 to 40.1 ps | 31.8 to 40.2 ps | 31.1 to 41.6 ps | `make check-final` |
| Hand-off views | written, every check passes | written, checks pass (run r35) | **written, stand-alone SDC check fails** (dec_valid 2.7 ps short) | clean, both (r34-release) | `make handoff`, `handoff-1160` |

## What is closed and what is open

Release 1.0 stays signed off and released (commit 8681172, run r22-release), with the RTL faults
that 1.2 mends. Release 1.1 was not released. Release 1.2 (commit 48068da, layouts r32 and r33) is
signed off with the release bars in run r34-release, and has the 4096-QAM tracker fault that 1.3
mends. Release 1.3's layouts are r35 and r36, of the RTL of commit d8ec982 and the layout scripts
of commit 66e8bc9, and their whole sign-off with `--record` (run r35-signoff) ended
`SIGNOFF PASS mdet` (28 passed) and `SIGNOFF PASS mdet_1160` (29 passed).

Closed with this work:

- The tracker keeps a static channel in place at 4096-QAM. The bench's new case
  `static_channel_4096` (64 well-conditioned tones, CONFIG 0x146, 200 noise-free symbols, 50
  refreshes of each tone) decides all 12,800 tones as sent, where the RTL of release 1.2 decided
  112 wrongly from symbol 53 on. The 64-QAM and 256-QAM static-channel cases still pass. The
  widths are sized in the plan from the rms deviation of a round trip (0.082 LSB of R, so half an
  LSB is more than six standard deviations out), and `model/tracker_drift.py` measures it: on
  2,000 model channels no part of R comes back half an LSB or more off (release 1.2: 658 parts),
  and in tracking runs at CONFIG 0x143, 0x144 and 0x146 every tone is decided as sent with the
  stored channels within 2.5 LSB of the true ones (release 1.2: 42 tones wrong and parts up to 25
  LSB off).
- The unit benches of the QR unit and the tracker take the 14-bit channel and the stored order,
  and their vectors include updates in which the kept order differs from a fresh sort.
- The own proof of the netlists against the RTL proves the QR unit in seventeen groups, since its
  20-bit lanes took 1,316 s as one group (`runs/equivalence.rst`).
- The interface specification gives the age of a counter read that holds for the crossing as
  built, 256 core cycles plus 4 `clk` and 8 `ring_clk` cycles, with every synchronizer missing its
  first edge.

Open:

- In one model channel of 2,000, the phase of a 48-LSB element alternates between two angle records
  on every round trip, and without a correction the channel walks by one LSB every two round trips
  (14 LSB after 30). With the LMS at step 4 it stayed within 10 LSB and every tone was decided as
  sent over 200 refreshes at 4096-QAM, 256-QAM and 64-QAM, but nothing in the round trip bounds it,
  and `model/tracker_drift.py` fails on it. Ten-direction angle records leave this case; the plan's
  "Round trip of a refresh" says so.
- The 1,160 MHz hand-off's own stand-alone check of its slow functional SDC finds `dec_valid` (and
  the `clk` port that launches it) 2.7 ps short, since a timer of the views gets no clock
  reconvergence credit at the port, which the flow's slack of 11.3 ps in that session did not
  cover. `make handoff-1160` therefore fails, and the 1,160 MHz views are not delivered. The
  1,120 MHz hand-off passes its checks.
- Release 1.3 has not been run with the release bars from a clean clone.
- The cell area is 28,806 um2 at 1,120 MHz, 0.9% over the 28,551 um2 that release 1.1 aimed at,
  from the wider QR lanes and element slots and the tracker's 448-bit landing buffers.
- Exit criterion 3 asks for the workload's figures at the planned survivor count of 10. The block
  is built at 8, the only count that meets 80 cycles of latency (81 at 10, 86 at 12; the plan's
  Latency section), so the criterion is missed, as the table above says.

Noticed and not changed: the hand-off's extraction read 9.8% more wire capacitance than the
sign-off's on r28, so the hand-off's fast-corner views read port hold up to 5.1 ps higher than the
sign-off's wires gave there; that comparison was not repeated on r30, r32 or r35. Tracking steps 0
and 1 do not hold a static channel at the top constellations (step 1 at 4096-QAM, step 0 from
16-QAM up), as the interface now states; the block does not refuse them. A copy of the store's and
tracker's gates for their SRAMs gave a cleaner tree (trial t2 of run r28), but the equivalence
proof gives no answer on copied clock gates, so the flow pads instead. The SRAMs' timing and power
are typical estimates at every corner. `flow/7_clock_tree.tcl`'s two near-copy clock walks (now in
`flow/clock_common.tcl`) and the bench's repeated short blocks were not factored, nor the routed
ECO's walk to the SRAM clock pins, which repeats the register walk of `flow/clock_common.tcl`,
since that file is an input of the tree stage and a change would build the layouts again.
Synthesis draws its cells anew on any change of the text, by up to 300 ps in its estimate (run
r30), and the flow does not guard against a poor draw beyond the SLVT bound at the scan stitch. The
unit benches print BENCH FAIL but exit 0, and no make target runs them; they are run by hand as
`tb/README.rst` says. The bench's workload run alone does not see an inverted XOR2 in the rotator
of r32's netlist, which six other runs see (`runs/checks.rst`); no run was added for it. The
sign-off's register check rests a varying share of its compare points on random cycles (32,732
of 100,901 in r32's recorded run, 7,258 in the release run of the same netlist); the share is the
sign-off's own choice. Why CI's proof of one search group ended open after 5,400 s, when it proves
in seconds here, was not found. The 1,160 MHz round added 4,186 cells to r35 (2.27% of the cells
of the start, limit 3%), where the round on r32 added 48; the cause was not examined. The LMS
accumulator of the tracker is 23 bits, 1.6% above the
worst sum of 14-bit parts, so a wider channel would need a wider one. The QR unit's two saturation functions share their shape, and the QR
vector generator's received vector repeats the search generator's (`duplicates`); they were left
as they are.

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
