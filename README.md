# mdet

mdet is a four-stream MIMO detector for one 80 MHz segment of a Wi-Fi 7 access point. It stores a
sorted QR decomposition of every tone's channel, built from CORDIC Givens rotations during the
training fields, and runs a layer-dependent K-best search with on-demand expansion on every data
tone. A channel tracker refreshes a quarter of the stored channels each symbol from the decisions.
The block is built flat in ASAP7 at 1,120 MHz, with twelve 256x128 SRAMs for the channel store and
three smaller ones for the tracker buffer.

![Routed layout, cells coloured by unit](doc/mdet_routed.png)

The picture shows the routed block of run r17, which r18 repeats exactly: the layer units in red,
the rotation unit in green, the output stage in purple, the sorted QR unit in orange, the tracker in
cyan, the ring node in pink, and the SRAMs hatched along the north edge; repair buffers without a
unit are grey, and fill and taps are left out. `flow/picture.py` draws it from the final DEF.

## Targets and results

Two revisions are built from one checkout. The 1,120 MHz block comes from `make final`; the
1,160 MHz revision is made from its routed database by the scripted ECO rounds in `eco/`
(`make eco-1160`), with the RTL, placement, pins and clock tree frozen. The figures come from runs
r18 and r19 (`runs/`), both built from scratch at commit 7aaabdb, and from one whole run of
`signoff run signoff/mdet.toml -j 5 --record` (r18) and of `signoff run signoff/mdet_1160.toml -j 5
--record` (r19) on them.

| Target | Limit | 1,120 MHz (r18) | 1,160 MHz (r19) | Source |
|---|---|---|---|---|
| Tone interval in the workload | at most 12 cycles | 12.00 | same RTL | sign-off bench |
| Latency, beat to decisions | at most 80 cycles (76 planned) | 76 | same RTL | sign-off bench |
| Bench runs on the RTL | all pass | 12 of 12 | same RTL | sign-off bench |
| Bench runs on both netlists, random starts | all pass | 96 of 96 | 96 of 96 | sign-off gatesim |
| Line and branch coverage | at least 90% | passes | same RTL | sign-off coverage |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 15 of 20 | same RTL | sign-off mutants |
| Synthesized cells, buffers and ties aside | at most 150,000 | 147,465 | frozen | sign-off size |
| Final netlist equal to the synthesized one | proved | proved | proved | sign-off equiv |
| Round netlist equal to the frozen netlist | proved | | proved, 11 s | `make equivalence-1160` |
| Final netlist against the RTL, register by register | passes | 208 rotator registers mispaired (tool fault) | the same | sign-off rtl |
| Synthesized netlist equal to the RTL, own proof | proved | undecided after 2,400 s (r14) | frozen netlist | `make equivalence` |
| Core period | 892.8 / 862.0 ps | 892.8 ps | 862.0 ps | sign-off sdc, goal |
| Setup slack, func, SS / TT / FF | at least 0 | +25.4 / +172.4 / +213.3 ps | +15.4 / +158.1 / +197.4 ps | sign-off slack |
| Hold slack, both modes, SS / TT / FF | at least 0 | +13.5 / +9.8 / +4.4 ps | +13.6 / +9.2 / +5.3 ps | sign-off slack |
| Setup slack, shift, SS / TT / FF | at least 0 | +620 / +706 / +754 ps | +620 / +706 / +754 ps | sign-off slack |
| Slew, capacitance, port buffers | none over | none | none | sign-off electrical |
| Frozen ports, logic, tree, placement, pins, outline | unchanged | | unchanged | sign-off frozen |
| Instances added or moved by the ECO | at most 3% | | 3,793 added, 3,017 resized in place, 0 moved (2.03% of 186,856) | sign-off frozen, round log |
| Router violations, antenna violations | none | 0, 0 | 0, 0 | flow |
| DRC markers beyond a stock block's | none | none (177 of 882 windows) | none (177 of 882 windows) | sign-off drc |
| LVS: opens, shorts, ports, wells | none | none | none | sign-off lvs |
| Static IR drop per rail | at most 3% | VDD 1.43%, VSS 1.07% | VDD 1.47%, VSS 1.11% | sign-off ir (r19: run alone) |
| Power at TT, workload activity | recorded | 142.1 mW, of it 40.5 mW SRAM estimates | 146.8 mW, of it 40.5 mW SRAM estimates | sign-off power (r19: run alone) |
| SLVT share of cells | at most 32% (20% planned at 1,120 MHz) | 19.3% | 22.5% | `make check-final`, `check-final-1160` |
| Utilization with macros | about 54% | 55.8% | 56.2% | `make check-final`, `check-final-1160` |
| Outline | about 2:1 | 410.8 x 205.7 um | frozen | `make check-final` |
| clk skew at the flip-flops, SS / FF | at most 5% of the period (own bound) | 62.2 / 36.0 ps | 62.2 / 36.0 ps | `make check-final` |
| SRAM clock lead before the register mean | 30 to 50 ps (plan) | 9.5 to 50.2 ps at SS | the same | `make check-final` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL, see below | SIGNOFF FAIL, see below | r18, r19 |

## What is closed and what is open

Closed: the specification and plan (`doc/`), the bit-exact model with its word-width analysis, the
full RTL at `SURVIVORS = 8`, the testbench with twelve runs that all pass on the RTL and on both
netlists from random starts, the mutant and coverage bars, the constraints for both modes, the
flow from synthesis to a routed GDS with a scripted ECO of the last misses, the 1,160 MHz ECO round
with its proof against the frozen netlist, the hand-off views of both revisions (`make handoff`,
`make handoff-1160`), the size limit, and timing and electrical rules at every corner in both
modes and both revisions in the sign-off's own analysis. CI (`.ci/run`) runs the bench with its
mutants, the flow through detailed placement with the floorplan and scan check, the proof of the
placed netlist against the synthesized one, and the early sign-off checks.

Neither revision is signed off. Open, each with its figure in `signoff/pending`:

- The sign-off's rtl check, a fault of the check (`mdet:rtl` and `mdet_1160:rtl`, reason
  "tool:"). It reads the RTL through Yosys's memory passes, which widen the rotator's array
  `entry_angle` (four words with bits [9:1]) into one register numbered from 0, and then pairs the
  netlist's bits shifted by one; the 208 registers that depend on them are reported as differing.
  Standing in: gate-level simulation of every bench run on both netlists, the proofs of the final
  netlists against the synthesized and frozen ones, and `make bench-netlist`, which runs the
  workload and tracked_config runs of the bench on each final netlist with bit-exact decisions and
  whose twin fails on one changed rotator gate. The project's own proof of the synthesized netlist against the RTL is undecided
  (`equivalence-rtl-proof`).
- The verdict of the r18 run. Its gatesim, routing, drc and record checks passed every item of
  their own but failed on rows of the open-items list kept from r17, which the run reads when it
  starts; those rows were removed after the run. A whole run with the present list has not been
  made on the 1,120 MHz layout.
- Clock skew and the SRAM clock lead (design review item DR-11). The project's own check reads
  62.2 ps of skew across all flip-flops at SS against its bound of 5% of the period, and the SRAM
  clock pins lead the register mean by 9.5 to 50.2 ps against 30 to 50. The sign-off's clock check,
  which holds the port registers to their mean, passes, and setup and hold pass everywhere. The
  1,160 MHz revision keeps the tree, so it keeps both figures.
- The verdict of the r19 run. Its configuration first gave the power check a workload at the base
  period, so power failed and ir could not run. With the workload run at 862.0 ps both were run
  again alone, and both passed (146.8 mW at TT; drop 1.47% on VDD and 1.11% on VSS). A whole
  run of either revision with the present configuration and open-items list has not been made;
  with the rtl rows it can reach SIGNOFF OPEN at best.

The mutants that survive are listed with their reasons in `runs/mutants.rst`. The project's own
checks (`make check-final`, `xcheck-rtl`, `xcheck-netlist`, `scan-sim`, `bench-netlist` and their
failing twins) are recorded in `runs/checks.rst`.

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
`make equivalence` and `make signoff` build and check the stages of the 1,120 MHz block in
`build/flow`. `make eco-1160`, `make handoff-1160`, `make check-final-1160` and `make
equivalence-1160` do the same for the 1,160 MHz revision in `build/eco1160`, and `make signoff`
signs off both. A stage runs again only when the content of its inputs changes. `.ci/run` is the
test command that CI runs.

The project needs the tools listed in `tools/README.rst`, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, KLayout's Python module for the picture, and the
`signoff` command, which is the project's sign-off.
