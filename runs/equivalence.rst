Equivalence of the netlists and the RTL
=======================================

The flow's last netlist, ``mdet_final.v``, is routed and holds the scan chains. It is proved equal
to the RTL in two steps. The first proves it equal to the synthesized netlist, register by register,
with ``scan_en`` held at 0 and ``scan_out`` taken off both sides. The second proves the synthesized
netlist equal to the RTL, and is split into one proof per group of registers, cut at the registers
that synthesis kept under their RTL names. You run both with ``make equivalence-rtl``. This page
records why one proof of the whole design stays open, how the cut proof is built and why it holds,
and what it took on the builds of runs r18 (commit 7aaabdb) and r20 (commit 8186fb1, with the RTL
arrays counting from 0). All runs used four threads.

Why one proof of the whole design stays open
--------------------------------------------

The whole synthesized netlist against the whole RTL is one job of 33,943 storage cells of the RTL
(33,936 register bits and the 7 instantiated clock gates) against 36,033 of the netlist (32,930
flip-flops and 3,103 clock gates), with 72,912 goals. On
r18, with the hints that synthesis writes, it ended after its 1,200 s budget on three threads with
50,887 compare points undecided (47,134 in a second run), where r14 had left 42,297 after 2,400 s on
six. The checker lists only the first eight open points, and its list of registers without a partner
stops at 256 entries, so the open points were classified from these lists, from the register record
of synthesis, and from the same designs cut at the registers, unit by unit:

=============  ===========  ================  ===========  ===================================
Unit           Flip-flops   RTL bits with no  Inferred     Alone, cut at the registers (r18,
                            flip-flop         clock gates  one thread)
=============  ===========  ================  ===========  ===================================
u_search       13,318       468               1,228        open, see below
u_qr           10,440       12                1,034        equal in 78 s
u_tracker      3,361        0                 404          equal in 12 s
u_rotation     3,127        516               141          equal in 38 s
u_input        872          8                 118          equal in 15 s
u_output       718          0                 105          equal in 17 s
u_ring         701          2                 11           equal in 4 s
u_store        389          0                 55           equal in 14 s
top            4            0                 7 (kept)     equal in 14 s
=============  ===========  ================  ===========  ===================================

The causes, largest first:

1. The size of one job. The checker's list of undecided points begins at ``u_store.word``, a unit
   that proves in 14 s alone, and every unit but the search unit proves in seconds once cut out.
   The whole-design job spends its budget on finding the
   relation between 33,000 register pairs through the 31 stages that synthesis wrote.
2. Registers with no partner that the RTL still reads. Synthesis removed 1,006 register bits as
   unread (the upper 102 bits of each of the rotation unit's five context words, ``u_search.tone_z`` and
   ``tone_inv``, the low bits of the search layers' ``centre_re_1`` and ``centre_im_1``, and others).
   By a word-level trace, 800 of them still feed logic in the RTL text that reaches a kept register,
   so the checker cannot drop them. It names 102 in the flat proof and reports 10 compare points that
   rest on them as not fully compared. In the search unit alone, 64 such bits (among them
   ``tone_cfg[7:3]`` and ``tone_index[10]`` of each tone, and bits of the slot and head tables) left
   the checker with no relation at all.
3. The search unit's size and arithmetic. With those bits freed, the search unit as one group still
   had 718 points open after 600 s on one thread, and 14 after 1,500 s on four. Its layers 2 and 3
   each stayed open after 900 s on one thread, and the block ``u_search.layer[2].u_layer.child`` (476
   bits) kept 31 points of ``centre_re_1`` open after 890 s. That block holds sums of two products
   whose low 24 bits synthesis removed (``centre = middle - 2 * (gain_re * step_re - gain_im *
   step_im)``). Each of its four sum registers proves alone in 12 to 15 s, and so does the rest of
   the block.
4. The clock gates. The 3,096 inferred gates are storage cells with no partner in every job, but the
   checker reads a library clock gate as the enable of its flip-flops. They stopped no proof.
5. The rotation unit's arithmetic. Cut at its registers, the rotation unit proves in 27 to 38 s, so
   its merged micro-rotations need no proof of their own at this cut.

Method
------

``tools/cut_registers.py`` pairs every flip-flop of the synthesized netlist with a register bit of
the reference by name, and stops if a flip-flop has none, if a name stands twice, or if two bits would
share a port. It then writes, for each group, a copy of both designs in which:

- the group's flip-flops are outputs, named after their registers, on both sides;
- the flip-flops of all other groups, and the outputs of their SRAMs, are inputs of the same name on
  both sides;
- each register bit that synthesis removed is an input of its own, which the netlist leaves
  unconnected, so the proof holds whatever that bit carries;
- only the group ``top`` keeps the outputs of the chip; it also holds the reset synchronizers.

Every flip-flop is compared in exactly one proof, which the script checks, and each SRAM's pins are
compared in the proof of its unit. Each proof runs without a reset, from any state in which the paired
registers agree, and compares outputs from the first cycle on. If every group's registers take the
same next value in both designs whenever all paired registers and inputs agree, the two designs agree
on every paired register in every cycle, by induction, and so on every output. A fault shows up in the
group whose registers it reaches first. Because the same names serve as outputs in one proof and as
inputs in all others, a wrong pairing makes a proof fail rather than pass.

The groups are given by instance path. The default is the top level, the five other units, the QR
unit in seventeen parts (each of its six lanes ``lane[0].cordic`` to ``lane[5].cordic``, its norms
``ordering``, each of the nine ages ``age[0]`` to ``age[8]`` of its job state, and the rest), the
rotation unit in eleven parts (its rotator, its reciprocal, each of the rotator's eight entry words
``entry_value[0]`` to ``entry_value[7]``, and the rest), the search unit's own registers, its four
layers, and in layers 2 and 3 the blocks that proved slowly together: ``inner.multiple``,
``inner.u_frontier``, and in layer 2 also ``u_real``, ``u_imag``, ``child`` and the four sum
registers of ``child``. That is 50 proofs, each on one thread and four at a time. You can give other
groups in ``EQUIVALENCE_GROUPS``.

The rotation unit was one group until the RTL of commit 0a99d16. On its synthesized netlist that
group was still open after 800 s on one thread, when it was stopped. Split as above, each part
proved in 12 to 36 s. The QR unit was one group until its lanes became 20 bits wide (run r35). On
r35's placed netlist that group took 1,316 s on one thread, and the whole proof 1,377 s on four;
split as above, its parts took 14 to 370 s and the whole proof 717 s on five threads.

Runs
----

``make equivalence-rtl`` on the two builds, four threads, elapsed time of the whole run:

==================================  ============  ============
Step                                r18           r20
==================================  ============  ============
References and copies               5 s           4 s
Final netlist against synthesized   equal, 5 s    equal, 4 s
Cut into 24 groups                  37 s          34 s
24 proofs against the RTL           equal, 98 s   equal, 93 s
Whole run                           145 s         135 s
==================================  ============  ============

On both builds the longest proofs were ``u_qr`` (58 s on r20) and ``u_rotation`` (28 s); all others
took 4 to 21 s. Each proof holds at most 0.6 GB, and the cut copies take 1.1 GB of disk. The same
scope on r20's placed netlist, which is what CI builds, took 138 s. The machine was shared with a
sign-off run, at a load of 9 to 12, during all of these runs.

A failing netlist
-----------------

``make equivalence-rtl EQUIVALENCE_FAULT=1`` changes one two-input gate of the rotation unit in the
synthesized and in the final netlist alike, so that only the comparison with the RTL can see it, and
proves that unit's group first. On r20::

    change_gate: u_rotation._09462_ changed from OR2x2_ASAP7_75t_L to AND2x2_ASAP7_75t_L (AND2x2_ASAP7_75t_SL after placement)
    equivalence: proving .../mdet_final.v against the synthesized netlist (9 s)
    ...
    equivalence: proving the registers of u_rotation against the RTL (62 s)
    ...
    equivalence: FAILED on u_rotation (exit 1) after 132 s, see the logs in .../equivalence

The final netlist still equalled the synthesized one, and the rotation unit's proof ended unequal
(exit 1, where an open answer is exit 2), with ``rotator.entry_value[2]`` as the first output that differs and
the changed gate named as the suspect. ``EQUIVALENCE_FAULT=u_search`` changed a gate in the cone of
``u_search.product_re``, the product register of the search unit, and failed its group the same way
after 143 s. The same run on r18 failed on ``u_rotation`` after 133 s.

What CI calls
-------------

CI builds through placement, so its last netlist is ``mdet_placed.v``, and it runs the rtl scope on
it (``make equivalence-rtl-placed``): the placed netlist against the synthesized one, then the 50
group proofs. Only exit 0 passes; an open proof fails the step like an unequal one. Each proof has a
budget of ``EQUIVALENCE_BUDGET`` seconds (5,400 by default).

Weaknesses
----------

- The cut and the argument that joins the proofs are the project's own script, not the checker's.
  The script checks that every flip-flop is compared once and that both sides have the same ports,
  and the failing runs show that a changed gate is found, but the script is not itself proved.
- The cut needs synthesis to keep every register under its RTL name, as the register policy does
  now. A retimed, merged or renamed flip-flop stops the script, so the step fails and does not pass.
- The groups are chosen by hand from these runs. A new netlist can make a group slow again; it then
  ends open and fails, and the group has to be split.
- The proofs take no invariant from the reset. They pass now because synthesis used none; a netlist
  that rests on states that only the reset reaches would fail here.
- As before, glitches on clocks and resets are not looked for, the clock crossings of ``u_ring`` are
  not checked, ``test_mode`` is free and scan mode is not compared (the scan simulation covers the
  shift), and SRAMs are compared at their pins.
- The whole-design proof (``make equivalence``) still does not finish, and the proof by kept units
  (``SYNTH_UNITS_IN_PLACE``) was not run again.
