r08: clock gates inferred in synthesis, not adopted
===================================================

The size check allows 150,000 cells in the synthesized netlist, buffers
and ties aside. An ASAP7 flip-flop has no enable, so every register that
holds its value costs a multiplexer in front of it. This run synthesized the
same RTL twice, once as the flow does and once with synthesis turning shared
enables into ``ICGx1`` clock gates (``make SYNTH_CLOCK_GATE=ICGx1_ASAP7_75t_L``),
and laid out both with the repair of r07, aiming at zero slack.

Synthesis ties the test enable of each gate it adds to a constant. The scan
swap stage now moves every such test enable to ``scan_en``, so that shift
reaches the gated registers, and the floorplan check fails on a clock gate
whose test enable does not come from ``scan_en``.

Results
-------

=================================  ==============  ==============
Figure                             without gates   with gates
=================================  ==============  ==============
Cells in synthesis                 171,676         143,649
Buffers and ties                   1,365           601
Cells for the size check           170,311         143,048
Clock gates                        7               3,130
Synthesized cell area um2          24,443          22,104
WNS after the stitch ps            -44.6           -59.5
WNS at detailed placement ps       +28.6           -0.1
TNS at detailed placement ps       0               -0.1
SLVT share                         8.3%            4.6%
Utilization with macros            55.1%           51.9%
Global placement overflow          0.0988          0.0989
=================================  ==============  ==============

The gates take 28,000 cells out, the hold multiplexers of the gated
registers: 13,600 in the search, 5,800 in the QR unit, 2,900 in the
rotation unit and 2,400 in the tracker. That brings the netlist under the
limit with 7,000 cells to spare.

Equivalence
-----------

The placed netlist with gates is equal to its synthesized netlist: the
register-by-register proof with ``scan_en`` at 0 passed in 5 s, repair's
rebuilt cones included.

The proof of the synthesized netlist against the RTL is what the gates put
at risk. It needs the hints that synthesis writes beside its gates
(``write_hints``, which ``tools/synth.tcl`` now writes to ``synth/hints``
when gating is on) in place of the stages, and the job needs the key
``clock_gates: as_enables``, as the first lines of ``hints.lec`` ask. With
both, and the 900 s budget, the proof ended inconclusive: no relation
between the registers was found, and 3,637 registers had no partner, among
them the gates' own latches. Without gates the same step also ends
inconclusive at 900 s, but with its registers paired and 28,028 compare
points left open.

Decision
--------

Gating stays off (``SYNTH_CLOCK_GATE`` empty): it would change the
equivalence job and hook, and the proof of the synthesized netlist moved
further from an answer with it. The flow takes it with one make variable
once the proof with gates closes; until then the size check fails by
20,311 cells.
