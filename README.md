# mdet

mdet is a four-stream MIMO detector for one 80 MHz segment of a Wi-Fi 7 access point. It stores a
sorted QR decomposition of every tone's channel, built from CORDIC Givens rotations during the
training fields, and runs a layer-dependent K-best search with on-demand expansion on every data
tone. A channel tracker refreshes a quarter of the stored channels each symbol from the decisions.
The block is built flat in ASAP7 at 1,120 MHz, with twelve 256x128 SRAMs for the channel store and
three smaller ones for the tracker buffer.

![Routed layout, cells coloured by unit](doc/mdet_routed.png)

The picture shows the routed block of run r43: the layer units in red, the rotation unit in green,
the output stage in purple, the sorted QR unit in orange, the tracker in cyan, the ring node in pink,
and the SRAMs hatched along the north edge; repair buffers without a unit are grey, and fill and taps
are left out. `flow/picture.py` draws it from the final DEF.

## Releases

**Release 1.5** mends the tracker refresh on large static channels at 4096-QAM and on turning
channels, and is built again from synthesis (runs r43 and r44, `runs/r43-gated-records.rst`):

- A written update derived every angle record again from the signs of the rebuilt channel. On a
  large static channel at 4096-QAM and step 4, an element near a CORDIC decision boundary drew a
  new record and a new residual on each write, and release 1.4 walked the bench's case
  `large_channel_4096` far enough to decide a tone of symbol 182 wrongly. A written update now
  keeps the stored records while the corrected value stays within 2 LSB of R of a decision
  boundary (plan, CORDIC).
- It keeps them only when no correction of the update is a whole LSB before its rounding. An
  update with a larger correction, which a channel that really changes brings within a few
  updates, derives every record from the signs. Without that gate the window dropped the share of
  each correction that would turn an angle, and four slowly turning channels at the reset CONFIG
  (bench case `turning_channel`, 0.0006 rad per symbol) decided 6 of 1,800 tones wrongly.
- In the last vectoring of each column, which gives R[k][k], a kept quadrant or direction needs 4
  LSB of R in the other coordinate, so no diagonal is negative. Without that bound a one-tone
  update at QPSK and step 0 (bench case `small_channel`) wrote R[3][3] = -2 and reported gain 255
  for a stream of diagonal about zero.
- The interface gives the turn per symbol that the refresh follows at each constellation and step,
  as measured on the model, and the plan's CORDIC, Round trip of a refresh and Tracker sections
  state the rule.

The layouts are r43 (1,120 MHz) and r44 (1,160 MHz), built from the RTL of commit 1d7ab7b with the
layout scripts of commit 126d953, whose base ECO repairs the test pins' nets with a 2 ps slew
margin. The one ECO round, `eco/1160_round1.tcl`, ran unchanged. Runs r39 and r40 laid out the
rule without the gate and the bound (RTL of commit 27123b8), and runs r41 and r42 the gate with the
bound on every vectoring (commit 427b775); none of them was signed off. The whole sign-off of r43
and r44 with `--record` (`make signoff SIGNOFF_JOBS=8`, run r43-signoff, at commit c108474, whose
RTL is that of 1d7ab7b) ended `SIGNOFF PASS mdet` (28 passed) and `SIGNOFF PASS mdet_1160` (29 passed), and
wrote their figures to `runs/signoff.csv`. The project's own scripts that `make signoff` runs after
them were run by hand beside the two sign-offs on the same build, with the same targets and
options, and all passed while each failing twin failed; `make signoff` itself was stopped after
the two sign-offs. `.ci/run` passed on a clean clone of commit 99fa3a7 with an empty HOME in
1,345 s, of which the proof of the placed netlist took about 1,100 s (663 s for the whole run at
the previous landing). Release 1.5 has not been run with the release bars.

**Release 1.4** mends the tracker refresh on static channels at 4096-QAM and is built again from
synthesis (runs r37 and r38, `runs/r37-kept-words.rst`):

- The round trip of a refresh (reverse replay and a new sorted QR) cannot give back every word.
  Where a small element's angle lies on a CORDIC decision boundary, its record alternates between
  two values, and an element of R moves by one LSB every second round trip. At 4096-QAM from step 5
  up the correction of a few LSB rounds to zero and never pulls it back, so a static, noise-free
  channel of release 1.3 could walk 13 LSB away and decide tones wrongly (53 of 2,400 tones in the
  bench's new case `walking_channel_4096` at steps 8 and 15).
- An update whose corrections all round to zero now keeps the stored word: the QR unit retires it
  without a write. The plan's "Round trip of a refresh" shows that a static channel within d LSB
  per part of the truth is then never rewritten once ceil(8d) <= 2^(step-2), so from step 7 up
  every model channel keeps its trained word.
- The interface states the tracking steps that hold a static channel as measured in the model
  with the mended refresh: steps 4 to 15 at every constellation, steps 2 and 3 up to 1024-QAM.
  Steps 2 and 3 at 4096-QAM still walk about one channel in 300 away within 4,000 symbols,
  through the rounding of the LMS correction.

The layouts are r37 (1,120 MHz) and r38 (1,160 MHz), built from the RTL of commit 69d6ebb with the
layout scripts of commit 66e8bc9, which the mend did not need to change. No ECO script or patch
became unneeded: the one round, `eco/1160_round1.tcl`, ran unchanged. The whole sign-off of each
with `--record` (`make signoff SIGNOFF_JOBS=8`, run r37-signoff) ended `SIGNOFF PASS mdet` (28 passed) and `SIGNOFF PASS mdet_1160` (29 passed), and
wrote their figures to `runs/signoff.csv`. The project's own scripts that `make signoff` runs after
them all passed, and each failing twin failed as it should. `.ci/run` passed on a clean clone of
commit 5e5a8e0 with an empty HOME in 1,093 s. Release 1.4 has not been run with the release bars.
The bench's backpressure run now takes STALLS past 0x10000 (commit 0535efc), so a status counter
that carries into its upper half at the wrong count fails it. With that bench, the rebuilt r37 and
r38 (same flow figures) ended `SIGNOFF PASS` again in run r37-signoff-2 (commit 0535efc), with the
same recorded figures and the project's scripts passing (`runs/r37-kept-words.rst`).

**Release 1.3** was not released. It widened the QR unit to six fraction bits, kept two fraction
bits in the rebuilt channel and kept the stored column order on a tracker update (runs r35 and r36,
RTL of commit d8ec982, `runs/r35-tracker-round-trip.rst`), which held the bench's 4096-QAM case at
step 4 where release 1.2 decided 112 tones wrongly. It still wrote back every round trip, which
release 1.4 mends. Its layouts ended `SIGNOFF PASS` for both revisions in run r35-signoff.

**Release 1.2** mends three faults in the RTL of releases 1.0 and 1.1, and is built again from
synthesis (runs r30 to r33, `runs/r30-mended-rtl.rst` and `runs/r32-rounding-select.rst`):

- With refresh on, the tracker made a correct, static channel drift until the detector decided
  wrongly (at the reset CONFIG, from about the 20th refresh of a tone). Its round trip rounds where
  it had floored and compensates the CORDIC gain with a constant within 1.2e-6 of the inverse gain,
  which held 64-QAM and 256-QAM. At 4096-QAM it still walked some channels away, which releases 1.3
  and 1.4 mend.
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

| Figure, 1,120 MHz | 1.3 (r35) | 1.4 (r37) | Change |
|---|---|---|---|
| Synthesized cells, buffers and ties aside | 159,624 | 158,810 | -0.5% |
| Hold buffers in the final layout | 5,390 | 5,647 | +257 |
| Cells, taps and fill aside | 177,027 | 177,443 | +0.2% |
| Cell area | 28,806 um2 | 28,882 um2 | +0.3% |
| Utilization with macros | 56.1% | 56.2% | +0.1 points |
| SLVT share | 14.17% | 13.30% | -0.87 points |
| Setup at SS, sign-off | +34.2 ps | +22.4 ps | -11.8 ps |
| Power at TT, workload | 142.0 mW | 143.8 mW | +1.3% |

## Targets and results

Two revisions are built from one checkout. The 1,120 MHz block comes from `make final`; the
1,160 MHz revision is made from its routed database by the scripted ECO rounds in `eco/`
(`make eco-1160`), with the RTL, placement, pins and clock tree frozen. The 1.5 figures come from
runs r43 and r44 (RTL of commit 1d7ab7b, layout scripts of commit 126d953) and from the whole
sign-off runs of `make signoff` (run r43-signoff, `runs/r43-gated-records.rst`); the 1.4 figures
from runs r37 and r38 and their run r37-signoff.

| Target | Limit | 1,120 MHz (r43) | 1,160 MHz (r44) | Release 1.4 (r37, r38) | Source |
|---|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed, 6 not applicable) | SIGNOFF PASS (29 passed, 5 not applicable) | SIGNOFF PASS, both | sign-off |
| Release run | SIGNOFF PASS with `--release` | not run for 1.5 | not run for 1.5 | not run | sign-off `--release` |
| Tone interval in the workload | at most 12 cycles | 12.00 | same RTL | 12.00 | sign-off bench |
| Latency, beat to decisions | at most 80 cycles (76 planned) | 76 | same RTL | 76 | sign-off bench |
| Exit criterion 3: the workload at the planned survivor count of 10 | 12 cycles and at most 80 cycles at K = 10 | **missed**: built at K = 8 (survivor counts 8, 8, 4, 1), which gives 12 and 76 cycles; K = 10 gives 12 and 81 cycles, K = 12 gives 12 and 86 (plan, Latency). Only K = 8 meets 80 cycles, and it is the count nearest the planned cell count | same RTL | the same miss | plan, Latency; sign-off bench at K = 8 |
| Static channel under refresh, noise-free | every tone decided as sent | 5,760 of 5,760 (64-QAM, 180 symbols), 2,048 of 2,048 (256-QAM, step 4), 12,800 of 12,800 (4096-QAM, step 4), 2,400 of 2,400 (channel 1331, 4096-QAM, steps 8 and 15) and 732 of 732 (`large_channel_4096`, parts up to 1,728, 4096-QAM, step 4) | same RTL | the first four pass; 1.4's model decides a tone of `large_channel_4096` wrongly (symbol 182) | sign-off bench |
| Turning channels under refresh, noise-free (`turning_channel`, 0.0006 rad per symbol, reset CONFIG) | every tone decided as sent | 1,800 of 1,800 | same RTL | 1.4's model decides all 1,800 | sign-off bench |
| Stored diagonal after a tracker update (`small_channel`) | never negative | R[3][3] = 2, gain 0 for stream 3 | same RTL | 1.4's model writes the same | sign-off bench |
| Counter reads after a core reset | cleared within 4 `clk` and 8 `ring_clk` cycles | every read passes (nine 2,000-cycle resets, three short ones) | same RTL | passes | sign-off bench |
| Bench runs on the RTL | all pass | 12 of 12 (16 of 16 items) | same RTL | 12 of 12 | sign-off bench |
| Bench runs on both netlists, random starts | all pass | 24 of 24 items | 24 of 24 items | 24 of 24, both | sign-off gatesim |
| Own bench on the final netlist, four-state from unknown | all pass | workload and tracked_config pass; the broken twin fails both | workload and tracked_config pass | workload and tracked_config pass | `make bench-netlist` |
| Line and branch coverage | at least 90% | 99.5%, 98.9% | same RTL | 99.4%, 98.3% | sign-off coverage |
| Mutants caught | 85% and 70% | 28 of 30 and 16 of 20 | same RTL | 28 of 30 and 16 of 20 | sign-off mutants |
| Synthesized cells, buffers and ties aside | at most 222,750 (148,500 planned) | 170,006 | frozen | 158,810 | sign-off size |
| Final netlist equal to the synthesized one | proved | proved | proved | proved | sign-off equiv |
| Final netlist against the RTL, register by register | passes | passes; 7,411 of 35,659 registers by random cycles, the rest proved | passes; 7,411 of 35,659 registers by random cycles, the rest proved | passes; 7,197 and 7,388 of 34,227 by random cycles | sign-off rtl |
| Final netlist equal to the RTL, own proof | proved | proved, 1,199 s on four threads; the changed-gate twin fails on `u_rotation.rotator.entry_value[0]` after 113 s | through the frozen netlist | proved, 824 s | `make equivalence-rtl` |
| Round netlist equal to the frozen netlist | proved | | proved, 6 s | proved, 7 s | `make equivalence-1160` |
| Core period | 892.8 / 862.0 ps | 892.8 ps | 862.0 ps | the same | sign-off sdc, goal |
| Die area | 84,000 to 92,000 um2 | 85,861 um2 | frozen | 85,861 um2 | sign-off goal |
| Setup slack, func, SS / TT / FF | at least 0 | +25.5 / +199.5 / +245.4 ps | +15.7 / +179.4 / +229.3 ps | +22.4 / +173.9 / +244.8 and +17.6 / +162.1 / +230.5 ps | sign-off slack |
| Hold slack, both modes, SS / TT / FF | at least 0 | +14.0 / +12.1 / +5.5 ps | +14.0 / +10.4 / +6.1 ps | +14.6 / +12.8 / +7.1 and +16.0 / +15.4 / +8.0 ps | sign-off slack |
| Setup slack, shift, SS / TT / FF | at least 0 | +4,785 / +4,986 / +5,099 ps | +4,785 / +4,986 / +5,099 ps | +4,674 / +4,923 / +5,051 ps, both | sign-off slack |
| Slew, capacitance, port buffers | none over | none | none | none | sign-off electrical |
| Frozen ports, logic, tree, placement, pins, outline | unchanged | | unchanged (7 of 7) | unchanged | sign-off frozen |
| Instances added or moved by the ECO | at most 3% | | 9 added, 636 resized or swapped to SLVT in place, 0 moved (0.00% of the 197,085 cells of the start) | 4,738 added, 1,752 resized (2.56%) | round log, sign-off frozen |
| Router violations | none | 0 | 0 | 0 | sign-off routing |
| DRC markers beyond a stock block's | none | none | none | none | sign-off drc |
| LVS: opens, shorts, ports, wells | none | none | none | none | sign-off lvs |
| Static IR drop per rail | at most 3% | VDD 1.49%, VSS 0.95% | VDD 1.52%, VSS 0.98% | VDD 1.47%, VSS 0.95% and VDD 1.51%, VSS 1.00% | sign-off ir |
| Power at TT, workload activity | at most 142.1 mW at 1,120 MHz (release 1.1's target) | **145.5 mW, 2.4% over** (SRAMs are estimates) | 149.3 mW (no bound at 1,160 MHz) | 143.8 and 149.1 mW | sign-off power |
| Cell area | at most 28,551 um2 (release 1.1's target) | **30,273 um2, 6.0% over** | 30,273 um2 | 28,882 and 29,353 um2 | `make check-final`, `check-final-1160` |
| Placed cells, taps and fill aside; SLVT share | at most 32% SLVT (20% planned at 1,120 MHz) | 189,318; 13.85% | 189,327; 14.19% | 177,443; 13.30% and 182,181; 16.33% | `make check-final`, `check-final-1160` |
| Utilization with macros | about 54% | 57.8% | 57.8% | 56.2% and 56.7% | `make check-final`, `check-final-1160` |
| Outline | about 2:1 | 410.8 x 205.7 um core | frozen | the same | `make check-final` |
| clk skew on timed register paths, SS / FF | at most 5% of the period | 31.3 / 22.6 ps against setup, 32.7 / 21.7 ps against hold | the same tree and figures (limit 43.1 ps) | 30.3 / 17.5 and 30.9 / 19.2 ps (r37) | `make check-final`, `check-final-1160` |
| clk spread over all flip-flops, SS / FF | reported | 52.5 / 29.3 ps | the same tree | 47.0 / 26.7 ps | `make check-final` |
| SRAM clock lead before the register mean, midway | 30 to 50 ps (plan) | 35.1 to 41.2 ps | 35.1 to 41.2 ps | 31.5 to 36.7 ps | `make check-final` |
| Hand-off views | written, every check passes | **not written** | **not written** | written, checks pass, manifests clean (runs r37 and r38) | `make handoff`, `handoff-1160` |

## What is closed and what is open

Release 1.0 stays signed off and released (commit 8681172, run r22-release), with the RTL faults
that 1.2 mends. Release 1.1 was not released. Release 1.2 (commit 48068da, layouts r32 and r33) is
signed off with the release bars in run r34-release, and has the 4096-QAM tracker fault that 1.3
and 1.4 mend. Release 1.3 (layouts r35 and r36) was not released. Release 1.4's layouts r37 and r38
(RTL of commit 69d6ebb) ended `SIGNOFF PASS` for both revisions in run r37-signoff. Release 1.5's
layouts are r43 and r44, of the RTL of commit 1d7ab7b and the layout scripts of commit 126d953, and
their whole sign-off with `--record` (run r43-signoff) ended `SIGNOFF PASS mdet` (28 passed) and
`SIGNOFF PASS mdet_1160` (29 passed).

Closed with this work:

- A large static channel at 4096-QAM and step 4 is held: the bench's `large_channel_4096` (parts
  up to 1,728 LSB on four tones) decides all 732 tones as sent, where release 1.4 decides a tone of
  symbol 182 wrongly. In the model, 500 channels of each size over 4,000 symbols decide no tone
  wrongly; of the large ones 447 are never written and no part of any comes more than 4 LSB off
  (release 1.4's refresh: 257 written, up to 17 LSB off).
- A slowly turning channel is followed as release 1.4 followed it. The bench's `turning_channel`
  (four channels turning by 0.0006 (n + 1) rad at the reset CONFIG) decides all 1,800 tones as
  sent, where the refresh without the gate decided 6 wrongly. In the model, over 40 channels of the
  plan's size and 40 at full scale, 1,000 symbols, the turn that the refresh follows equals release
  1.4's at every constellation and step measured, and is larger at 64-QAM and step 3; the
  interface lists them.
- No tracker update writes a negative diagonal: the bench's `small_channel` reports gain 0 for the
  stream whose diagonal is about zero, where the refresh without the bound wrote R[3][3] = -2 and
  reported gain 255. The plan's CORDIC section shows why no R[k][k] can be negative.
- The plan's CORDIC paragraph states that a quadrant which differs from the stored one and is
  taken ends the rule, as a direction does.

Open:

- Three rungs of the turning measurements, above the turns listed, went wrong with the present
  refresh on one size and not with release 1.4's on that size: QPSK at step 8 and 0.0005 rad per
  symbol (4 tones), 16-QAM at step 7 and 0.00025 (1 tone) and 256-QAM at step 5 and 0.00005 (1
  tone). Release 1.4's refresh loses tones on the other size at each of them. On the four
  channels of `turning_channel`, 200 draws of the levels decide one tone wrongly with the present
  refresh (draw 80, symbol 403) and one with release 1.4's (draw 175, symbol 363).
- With every part moving by a random walk of 0.5 LSB per symbol, step 4 at 4096-QAM decides 4,227
  tones wrongly in 100 model channels over 300 symbols, against 3,143 with release 1.4's refresh
  (plan, Tracker). Neither holds such a channel.
- At 4096-QAM, steps 2 and 3 still walk a static channel several LSB away (up to 14 and 10 LSB on
  full-scale model channels), through the rounding of the LMS correction, though no tone was
  decided wrongly in 400 channels over 4,000 symbols. The interface does not list these steps.
- Release 1.5's layouts are not handed off, and the integration notes give release 1.4's hand-off
  figures.
- Release 1.5 has not been run with the release bars.
- Only STALLS passes 0x7FFF in any run. A fault in one of the other five counters' instances
  alone above that count, or in the carry of a step of two past 0xFFFF (ERRORS only), would pass
  the bench.
- The cell area is 30,273 um2 at 1,120 MHz, 6.0% over the 28,551 um2 that release 1.1 aimed at,
  from the wider QR lanes and element slots and the tracker's landing buffers of 1.3 and the
  stored records that the QR unit holds for each vectoring in 1.5.
- Power at TT is 145.5 mW at 1,120 MHz, 2.4% over release 1.1's target of 142.1 mW (1.4: 143.8
  mW). The cause was not examined.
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
in seconds here, was not found. The 1,160 MHz round added 9 cells to r43 (0.00% of the cells of the
start, limit 3%; 4,738 on r37, 4,602 on r39, 4,186 on r35, 48 on r32); the cause of the spread was
not examined. The LMS
accumulator of the tracker is 23 bits, 1.6% above the
worst sum of 14-bit parts, so a wider channel would need a wider one. The LMS unit's two flags of an update, the kept word and the followed records, are set
in two blocks of the same shape, and the QR unit's two saturation functions share theirs, and the QR
vector generator's received vector repeats the search generator's, which the tracker vector
generator's matched vector repeats again (`duplicates`); they were left as they are.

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
