# mdet

mdet is a four-stream MIMO detector for one 80 MHz segment of a Wi-Fi 7 access point. It stores a
sorted QR decomposition of every tone's channel, built from CORDIC Givens rotations during the
training fields, and runs a layer-dependent K-best search with on-demand expansion on every data
tone. A channel tracker refreshes a quarter of the stored channels each symbol from the decisions.
The block is built flat in ASAP7 at 1,120 MHz, with twelve 256x128 SRAMs for the channel store and
three smaller ones for the tracker buffer.

![Placed layout, cells coloured by unit](doc/mdet_placed.png)

The picture shows the placed block of run r12: the layer units in red, the rotation unit in green,
the output stage in purple, the sorted QR unit in orange, the tracker in cyan, the ring node in
pink, and the SRAMs hatched along the north edge. `flow/picture.py` draws it from the placed DEF.

## Targets and results

Two sets of runs give the figures. The function and layout figures come from commit 2333f33: CI's
run of it (the bench, its mutants, the flow through detailed placement, the equivalence proof and
the early sign-off checks), and runs r12 (placement) and r13 (routing) in `runs/`, whose timing is
the flow's own. The only whole sign-off run so far was made on run r11, at commit 3b63d6a, whose
rotation unit had merged micro-rotation sums (commit 659dea7); that unit was later set back to its
first version so that the equivalence proof closes (`runs/r12-units-kept.rst`).

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Tone interval in the workload | at most 12 cycles | 12.00 | bench, 2333f33 | met |
| Latency, beat to decisions | at most 80 cycles (76 planned) | 76 | bench, 2333f33 | met |
| Bench runs on the RTL | all pass | 10 of 10 | bench, 2333f33 | met |
| Line and branch coverage | at least 90% | passes | sign-off, r11 | met |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 15 of 20 | CI, 2333f33 | met |
| Placed netlist equal to the RTL | proved | ten proofs pass | CI, 2333f33 | met |
| Synthesized cells, buffers and ties aside | at most 150,000 | about 198,000 | r12 | open |
| Worst setup slack at detailed placement | no worse than -45 ps | +36.6 ps | r12 | met |
| SLVT share of cells | at most 32% (20% planned) | 9.5% | r12 | met |
| Utilization with macros | about 54% | 58.1% | r12 | open: the outline was sized for r10's smaller netlist |
| Outline | about 2:1 | 410.8 x 205.7 um | r12 | met |
| Setup slack after routing, SS | at least 0 | +40.4 ps (flow's own timing) | r13 | met in the flow |
| Hold slack after routing, FF | at least 0 | +0.5 ps (flow's own timing) | r13 | met in the flow |
| Router violations | none | 0 | r13 | met |
| Whole sign-off | SIGNOFF PASS | see below | r11 | open |
| 1,160 MHz revision | sign-off | not started | | open |

## What is closed and what is open

Closed: the specification and plan (`doc/`), the bit-exact model with its word-width analysis, the
full RTL at `SURVIVORS = 8`, the testbench with ten runs that all pass on the RTL, the mutant and
coverage bars, the constraints for both modes, the flow from synthesis to a routed GDS, placed timing
well inside its target, and a proof that the placed netlist equals the RTL. CI (`.ci/run`) runs the
bench with its mutants, the flow through detailed placement with the floorplan and scan check, the
equivalence proof and the early sign-off checks.

Open, each with its figure in `signoff/pending`:

- The size. The synthesized netlist is about 198,000 cells against the limit of 150,000. The design
  holds about 33,000 bits of state, and each costs three cells in ASAP7. Clock gates inferred in
  synthesis remove most of the hold multiplexers (run r08), but they wait until the equivalence
  proof covers them.
- The whole sign-off. A whole run on r11 passed lock, design, bench, coverage, structure,
  placement, grid, antenna, equiv, lvs and power (with a note that the SRAMs' power is an estimate),
  and left crossings open (below). Its timing, drc, ir, gatesim, rtl and mutant checks had not
  finished after 80 minutes, when these figures were taken. The present RTL is routed (r13) but has
  not been through sign-off.
- The reset crossing. On r11 the raw `ring_rst_n` reaches synchronous resets such as
  `u_ring.byte_number` through the test-mode reset bypass as synthesis built it, which the
  functional case analysis does not cut.
- The SRAM clock branch. It arrives only 13 to 21 ps before the register mean at the fast corner,
  not 30 to 50 ps, and hold repair took about 9,700 delay cells (design review item DR-11).
- The port registers of the tone and decision ports sit behind their units' clock gates, so they are
  not on an ungated branch as the plan asks.
- The 1,160 MHz revision and its ECO scripts have not been started, so neither revision is signed
  off.

The mutants that survive are listed with their reasons in `runs/mutants.rst`.

## Using the repository

| Path | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the design review, integration notes |
| `rtl/` | the RTL, one module per file; `rtl/sim/` holds the SRAM and clock-gate simulation models |
| `model/` | the bit-exact reference model, the vector generator, the word-width analysis and the QR schedule generator |
| `tb/`, `tests/cases/` | the testbench, unit benches and the generated vectors |
| `flow/` | constraints, the pin-order file and one layout script per stage |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the team's synthesis, layout, simulation and equivalence tools |

`make synth`, `make place`, `make check` and `make equivalence` build and check the stages in
`build/`. A stage runs again only when the content of its inputs changes. `.ci/run` is the test
command that CI runs.

The project needs the tools listed in `tools/README.rst`, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, KLayout's Python module for the picture, and the
`signoff` command, which is the project's sign-off.
