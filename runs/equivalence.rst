Equivalence of the placed netlist and the RTL
=============================================

This page records how ``make equivalence`` proves the last netlist of the CI flow, the
scan-stitched and detail-placed ``mdet_placed.v``, equal to the RTL, what it took on the RTL of
20 December, and how it fails on a netlist with one gate changed. All runs used four threads.

Why one proof of the whole design stays open
--------------------------------------------

The earlier step proved the placed netlist against the synthesized one in under a minute, and
then the synthesized netlist (171,000 cells) against the whole RTL. That second proof ran out of
its 900 s budget with 28,028 points open, listed from the SRAM address pins on.

The SRAM pins lead that list only because it is sorted by name, and macro pins sort first. A
240 s run of the same job that lists every open point had proved 101,720 of 132,383 goals and
left open points in every unit, down to the two flops of the reset synchronizer. Nothing holds
the address path itself: the store alone, from the same sources, proves in 2 s, and holding
``scan_en`` at 0 was already part of the job. The whole-design proof is open because it is too
large, and 1,006 register bits of the RTL have no partner in the netlist, since synthesis removed
them as unread (``u_input.data_index[10]`` and ``u_input.symbol[7:2]`` among them), which leaves
the search with no register map for them.

Method
------

The proof is split at the unit borders, into ten proofs:

1. The placed netlist against the synthesized netlist, register by register, with ``scan_en``
   held at 0 and ``scan_out`` taken off both.
2. The top level of the synthesized netlist against the top level of the RTL, with the eight
   units (``mdet_input``, ``mdet_store``, ``mdet_qr``, ``mdet_rotation``, ``mdet_search``,
   ``mdet_output``, ``mdet_tracker``, ``mdet_ring``) as black boxes on both sides, compared at
   their pins. This proof covers the reset synchronizers, the clock gates, the decision port gate
   and every wire between the units.
3. Each unit of the synthesized netlist against the same unit of the RTL, from a reset held for
   four ticks of the unit clock, in eight proofs.

The split proves the whole design only if each unit of the netlist has exactly the ports of its
RTL module and nothing crosses its border. Synthesis as committed groups cells by unit but
optimizes over the borders, so the flat netlist has no unit ports at all, and the split would not
be sound. The split therefore needs synthesis to keep the eight units in place with the ports of
the text, and to write a hierarchical netlist, ``synth/mdet_units.v``, beside the flat one (two
lines in the synthesis script). Under that setting the run checks every condition the argument
needs:

- Proof 1 shows that the placed netlist equals ``mdet_units.v``, flattened.
- ``tools/cut_units.py`` stops if a unit is missing, stands twice, or stands in the top as a
  variant; proof 2 reads the unit instances of the netlist as boxes with the ports of the RTL
  modules, so a port that differs in name, width or direction is refused there, and each unit
  proof compares all outputs of the unit.
- Proof 2 compares the inputs of every box in every cycle, so each unit of the netlist receives
  what the same unit of the RTL receives, as long as the units answer alike; the unit proofs
  show that they do, from a reset on.

The unit proofs start from a reset held for four ticks of the unit clock (the ring node's from
both resets at once). Both reset synchronizers assert at once and release after two more edges,
and the interface asks for ``rst_n`` low for at least four ``clk`` cycles, so the whole claim
holds for every reset the interface allows. ``test_mode`` is left free everywhere.

Where the findings of a unit's reference name a value that the RTL leaves open, such as the read
past the end of ``late_stored`` in ``rtl/mdet_rotator.v`` (line 437, three entries read by a
two-bit index), that unit is proved with such values free to take whatever the netlist gives; the
run says so. All other units are proved with no such freedom.

Runs
----

Synthesis with the units kept (``make ci-flow BUILD=build/equiv/units``, with the two lines
added to a copy of the synthesis script) reached detailed placement with a worst slack of +49 ps
after repair. Against the committed setting on the same sources it costs area, since registers
and logic that only the far side of a border left unread now stay:

=========================  ===========  ===========
Synthesis                  committed    units kept
=========================  ===========  ===========
Cells                      169,321      182,477
Registers                  31,314       32,232
Area um2                   24,159       25,415
Worst slack ps (ideal)     -280         -175
=========================  ===========  ===========

``tools/equivalence.sh build/equiv/units``, elapsed time at the start of each proof:

===============================================  ==========  =============
Proof                                            Start s     Result
===============================================  ==========  =============
Placed against synthesized                       8           equal
Top level, units as boxes                        14          equal
mdet_input                                       15          equal
mdet_store                                       17          equal
mdet_qr                                          18          equal
mdet_search                                      35          equal
mdet_output                                      201         equal
mdet_tracker                                     203         equal
mdet_ring                                        208         equal
mdet_rotation                                    209         open at 683 s
===============================================  ==========  =============

Everything but the rotation unit is proved in 3.5 minutes; the whole run ended after 683 s with
the rotation unit open, which fails the step. The search unit takes most of the 3.5 minutes (90 to
190 s, depending on the load of the machine). The rotation unit (21,000 cells) stays open on cones
of 2,000 to 2,850 gates over some 40 inputs: the data of ``rotator.second_value`` and
``rotator.third_value`` (the stages that do three micro-rotations as one sum) and of ``result_z``
(the last micro-rotation folded into the gain). These are merged sums, and the self-check of
synthesis also only simulated 8 of its merged sums in this unit. None of these variants closed
them within 480 to 600 s:

- hints from a synthesis of the rotation unit alone (the stages of the whole design do not fit a
  job whose other units are boxes);
- the read past the end written out, so that no value is left open;
- ``keep`` on the low sums, carries and constants of the rotator, which lets synthesis prove
  all its own steps, at 6% more area for the unit;
- the same job with eight threads and 900 s, which still left 479 points open.

Until the rotator's sums are written in a form that the checker can follow, or the unit is
proved another way, ``make equivalence`` fails on ``mdet_rotation`` alone.

A failing netlist
-----------------

``make equivalence EQUIVALENCE_FAULT=u_output`` changes the first two-input AND or OR gate of
the output unit into the other kind, in the synthesized and in the placed netlist alike, so that
only the comparison with the RTL can see it. On ``build/equiv/units`` it ended as follows (the
checker's own lines are kept in ``tools/equivalence_fails.txt``)::

    change_gate: u_output._3150_ changed from OR2x2_ASAP7_75t_L to AND2x2_ASAP7_75t_L (AND2x2_ASAP7_75t_L after placement)
    equivalence: proving the placed netlist against the synthesized one (12 s)
    ...
    equivalence: proving mdet_output against the RTL (234 s)
    equivalence: FAILED with exit 1 on mdet_output after 236 s, see /var/cache/mdet-build/equiv/units/equivalence/mdet_output.log

The six proofs before it passed, and the output unit was found unequal (exit 1, not an open answer),
with ``dec_data[0]`` as the first differing output and the changed gate named as the cell whose
change explains every difference.

What CI calls
-------------

``.ci/run`` needs no change: it calls ``make equivalence BUILD=build/ci/flow THREADS=4`` after
``make ci-flow``. The flow's synthesis has to write ``synth/mdet_units.v`` with the units kept;
without it the step stops at once and says so. Only exit 0 passes. Each proof has a budget of
``EQUIVALENCE_BUDGET`` seconds (480 by default), and an open proof fails the step like an unequal
one.
