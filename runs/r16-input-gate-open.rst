r16: the input stage's clock runs free
======================================

Commit 279dc72 (input stage's clock gate held open, all else as r15), built from scratch with the
flow's defaults: ``make final BUILD=build/p19 THREADS=4 ROUTE_THREADS=8``, flat synthesis with clock
gates at high effort. The build folder then became ``build/flow``, which the sign-off reads.

Flow
----

================================  ===========  ===========  ==========  ======
Stage                             SS setup     FF hold      Cells       SLVT
================================  ===========  ===========  ==========  ======
synthesis                         (estimate 89 ps short)    148,475
detailed placement (ideal)        +37.1 ps     +7.6 ps      159,566     17.3%
clock tree, after repair          +17.6 ps     +9.5 ps      173,865     16.1%
global route, after repair        +19.5 ps     +10.0 ps     177,492     19.5%
detailed route                    +20.6 ps     +2.1 ps      177,492     19.5%
after fill                        +20.3 ps     +2.7 ps
================================  ===========  ===========  ==========  ======

Synthesized cells for the size check: 148,475, of which 1,990 buffers and ties, so 146,485
against 150,000. Global routing had no overflow; the router left no violation. The final layout
check (``flow/check_final.tcl``) passed the SLVT share (19.5% against the 32% cap), utilization
(55.7%), the outline and the pins, and failed the clock skew at the flip-flops at SS: 62.2 ps
against its bound of 44.6 ps (5% of the period), with 36.0 ps at FF. The register arrivals at SS
run from 356.9 to 419.1 ps, mean 384.0; the SRAM clock pins lead the mean by 9.5 to 50.2 ps at SS
and 9.5 to 31.7 ps at FF, against the plan's 30 to 50.

Sign-off
--------

One whole run (``signoff run signoff/mdet.toml -j 4 --record``) on this layout, with an empty
open-items list, was stopped after 85 minutes, when its design-rule check had done 34 of 177
windows, to start the run of r17 on the repaired layout. A first start of the same run was stopped
after 24 minutes, because the bench's run list changed under it. The checks that had ended:

- PASS: lock, size, design, structure, placement, grid, coverage, equiv, bench, crossings, lvs,
  parasitics, corners, power; antenna N/A (the kit has no antenna rules).
- FAIL electrical: 203 pins over their slew limit, all test enables of inferred clock gates, worst
  ``u_qr.clockgate$_1004/SE`` at 0.469 ns against 0.32 ns, in both modes at SS; and 25 ports that
  meet logic with no buffer between (``dec_ready``, ``dec_valid``, ``ring_in[*]``, ``ring_out[*]``
  and others).
- FAIL slack: one hold miss, ``tone_data[47]`` into ``u_input.data_y[47]``, -6.0 ps at SS, -2.0 ps at
  TT and -3.9 ps at FF, in both modes. Setup passed at every corner in both modes; the worst setup
  slack at FF was +214 ps.

Not reached: drc, ir, gatesim, rtl, mutants, clocks, electrical's other items, sdc, constrained,
exceptions, macros, routing and record.

Diagnosis
---------

Placement takes out the buffers that synthesis put at the ports, and repair put new ones only where
a limit asked for them. The functional constraints hold ``scan_en`` at 0, so the timer gives its
net no slew and repair left it unbuffered, though it reaches the test enable of every inferred
clock gate. The flow's hold repair aimed 10 ps past zero with its own extraction, which the
sign-off's extraction reads a few ps lower.

Fix
---

A routed ECO stage, ``flow/11_eco.tcl`` (commit 28506c1): r17.
