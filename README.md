# mdet

mdet is a four-stream MIMO detector for one 80 MHz segment of a Wi-Fi 7 access point. It stores a
sorted QR decomposition of every tone's channel, built from CORDIC Givens rotations during the
training fields, and runs a layer-dependent K-best search with on-demand expansion on every data
tone. A channel tracker refreshes a quarter of the stored channels each symbol from the decisions.
The block is built flat in ASAP7 at 1,120 MHz, with twelve 256x128 SRAMs for the channel store and
three smaller ones for the tracker buffer.

![Routed layout, cells coloured by unit](doc/mdet_routed.png)

The picture shows the routed block of run r17: the layer units in red, the rotation unit in green,
the output stage in purple, the sorted QR unit in orange, the tracker in cyan, the ring node in
pink, and the SRAMs hatched along the north edge; repair buffers without a unit are grey, and fill
and taps are left out. `flow/picture.py` draws it from the final DEF.

## Targets and results

The figures come from run r17 (`runs/r17-routed-eco.rst`): commit 279dc72's RTL and flow through
detailed routing and fill (run r16), then the routed ECO stage of commit 83f8f66. The sign-off
figures are from one whole run of `signoff run signoff/mdet.toml -j 5 --record` on that layout,
which was stopped after two hours, before its rtl, mutants, drc, routing and record checks ended.
A separate run of the drc check alone on the same GDS gave the DRC figure. The RTL and bench of
this commit are those of the run; the mutant figures are from CI at commit 66e1774, whose RTL and
bench are the same.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Tone interval in the workload | at most 12 cycles | 12.00 | sign-off bench, r17 | met |
| Latency, beat to decisions | at most 80 cycles (76 planned) | 76 | sign-off bench, r17 | met |
| Bench runs on the RTL | all pass | 12 of 12 | sign-off bench, r17 | met |
| Line and branch coverage | at least 90% | passes | sign-off, r17 | met |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 15 of 20 | CI, 66e1774 | met |
| Synthesized cells, buffers and ties aside | at most 150,000 | 146,485 | sign-off size, r17 | met |
| Final netlist equal to the synthesized one | proved | proved | sign-off equiv, r17; `make equivalence-layout` | met |
| Synthesized netlist equal to the RTL | proved | undecided after 2,400 s | `make equivalence`, r14 | open |
| Setup slack, func, SS / TT / FF | at least 0 | +25.4 / +172.4 / +213.3 ps | sign-off slack, r17 | met |
| Hold slack, func and shift, SS / TT / FF | at least 0 | +13.5 / +9.8 / +4.4 ps | sign-off slack, r17 | met |
| Setup slack, shift, SS / TT / FF | at least 0 | +620 / +706 / +754 ps | sign-off slack, r17 | met |
| Slew, capacitance, port buffers | none over | none | sign-off electrical, r17 | met |
| Global route overflow | none | 0 | flow, r16 | met |
| Router violations | none | 0 | flow, r17 | met |
| DRC markers beyond a stock block's | none | none (177 of 882 windows, the check's sample) | sign-off drc, r17 | met in its own run |
| LVS: opens, shorts, ports, wells | none | none | sign-off lvs, r17 | met |
| Antenna violations | none | 0 (the kit has no rules; the flow's check) | flow, r17 | met |
| Static IR drop per rail | at most 3% | VDD 1.43%, VSS 1.07% | sign-off ir, r17 | met |
| Power at TT, workload activity | recorded | 101.6 mW (67.2 internal, 31.9 switching, 2.5 leakage; SRAMs as estimated) | sign-off power, r17 | recorded |
| Cells, without taps and fill | | 179,089 | `make check-final`, r17 | |
| SLVT share of cells | at most 32% (20% planned) | 19.3% | `make check-final`, r17 | met |
| Utilization with macros | about 54% | 55.8% | `make check-final`, r17 | met |
| Outline | about 2:1 | 410.8 x 205.7 um | `make check-final`, r17 | met |
| clk insertion, SS / FF | | 357 to 419 / 211 to 247 ps | `make check-final`, r17 | |
| clk skew at the flip-flops, SS / FF | at most 44.6 ps (own bound) | 62.2 / 36.0 ps | `make check-final`, r17 | open at SS |
| SRAM clock lead before the register mean | 30 to 50 ps (plan) | 9.5 to 50.2 ps at SS | `make check-final`, r17 | open |
| Whole sign-off | SIGNOFF PASS | not reached: 22 checks passed, gatesim failed, 5 not finished | r17 | open |
| 1,160 MHz revision | sign-off | not started | | open |

## What is closed and what is open

Closed: the specification and plan (`doc/`), the bit-exact model with its word-width analysis, the
full RTL at `SURVIVORS = 8`, the testbench with twelve runs that all pass on the RTL, the mutant and
coverage bars, the constraints for both modes, the flow from synthesis to a routed GDS with a
scripted ECO of the last misses, the hand-off views (`make handoff`), the size limit, and timing
and electrical rules at every corner in both modes in the sign-off's own analysis. The design
review items DR-13 to DR-17 were each run on the RTL (`doc/design_review.rst`): the reset
synchronizers now assert on the clock, and the tracker got four landing buffers to keep up with
full symbols. CI (`.ci/run`) runs the bench with its mutants, the flow through detailed placement
with the floorplan and scan check, the proof of the placed netlist against the synthesized one,
and the early sign-off checks.

Open, each with its figure in `signoff/pending`:

- Gate-level simulation. The sign-off runs the bench on both netlists from three random starts
  and from all ones; 36 of the 96 runs fail, each first at cycle 1, with a decision handed over
  before any tone. The reset now asserts two clock edges after `rst_n` falls, and from a random
  start the netlist can raise `dec_valid` before that; the bench takes it as a decision and its
  expected list slips. The bench has to leave the ports alone until the reset has asserted. This
  is a weakness of the bench found by the run, not yet mended.
- The rest of the whole sign-off. The run of r17 was stopped before its rtl, mutants, drc, routing
  and record checks ended. CI's mutant check passes on the same RTL and bench, the drc check passed
  in a run of its own, and the router left no violation.
- The proof of the synthesized netlist against the RTL. With synthesis flat (the kept unit borders
  cost 15% and broke the size limit) the project's proof ends undecided; the final netlist is
  proved equal to the synthesized one, and the sign-off's rtl check compares the final netlist
  with the RTL.
- Clock skew and the SRAM clock lead (design review item DR-11). The project's own check reads
  62.2 ps of skew across all flip-flops at SS against its bound of 44.6 ps, and the SRAM clock
  pins lead the register mean by 9.5 to 50.2 ps against 30 to 50. The sign-off's clock check,
  which holds the port registers to their mean, passes, and so do setup and hold everywhere.
- The 1,160 MHz revision and its ECO rounds have not been started, so neither revision is signed
  off.

The mutants that survive are listed with their reasons in `runs/mutants.rst`. The project's own
checks (`make check-final`, `xcheck-rtl`, `xcheck-netlist`, `scan-sim` and their failing twins) are
recorded in `runs/checks.rst`.

## Using the repository

| Path | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the design review, integration notes |
| `rtl/` | the RTL, one module per file; `rtl/sim/` holds the simulation models of the SRAMs and of the kit cells that the RTL instantiates |
| `model/` | the bit-exact reference model, the vector generator, the word-width analysis and the QR schedule generator |
| `tb/`, `tests/cases/` | the testbench, unit benches and the generated vectors |
| `flow/` | constraints, the pin-order file and one layout script per stage |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the team's synthesis, layout, simulation and equivalence tools |

`make synth`, `make place`, `make final`, `make handoff`, `make check`, `make check-final`,
`make equivalence` and `make signoff` build and check the stages in `build/`. A stage runs again
only when the content of its inputs changes. `.ci/run` is the test command that CI runs.

The project needs the tools listed in `tools/README.rst`, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, KLayout's Python module for the picture, and the
`signoff` command, which is the project's sign-off.
