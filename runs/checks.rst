Reset and scan checks
=====================

This page records the simulation checks of the reset from an unknown state and of the scan shift,
with the result lines of each run. The targets are in ``tools/checks.mk``, which the root
``Makefile`` includes; they write under ``build/checks/``. Each run below was started from the
repository root as ``make -f Makefile -f tools/checks.mk TARGET``, which is the same as
``make TARGET`` once the include is in place.

The netlists were those of one flow run: ``build/flow/synth/mdet.v`` (213,529 cells, 43,454
registers, MD5 ``bd00d2ce``) and the netlist written after detailed placement,
``build/flow/mdet_placed.v`` (43,450 scan flops stitched, MD5 ``0ce3537c``).

Reset from an unknown state
---------------------------

``tb/reset_x_tb.sv`` starts with every register unknown, runs both clocks for eight ``clk`` cycles,
then holds ``rst_n`` low for four ``clk`` edges and ``ring_rst_n`` low for four ``ring_clk`` edges,
the minimum the interface allows. After each release it offers beats without ``tone_first`` (taken
and dropped) with ``dec_ready`` high, and checks in every cycle for 2,000 ``clk`` cycles that
``tone_ready``, ``dec_valid`` and ``scan_out`` are known, and in every ``ring_clk`` cycle that
``ring_out`` and ``ring_out_frame`` are known. ``dec_last`` and ``dec_data`` are checked while
``dec_valid`` is high, since the handshake qualifies them. The four-state simulator runs the netlists
with the kit's cell models under the netlist's cell names and without the cells' timing.

``make xcheck-rtl`` (1 s) and ``make xcheck-netlist`` on the synthesized netlist (5 s) both end
with the same lines::

    reset_x: checked 2000 clk cycles and 175 ring_clk cycles after release, tone_ready high in 1998
    reset_x: unknown cycles: tone_ready 0, dec_valid 0, dec_last 0, dec_data 0 (of 0 valid), scan_out 0, ring_out 0, ring_out_frame 0
    reset_x: note: dec_last unknown in 2000 cycles with dec_valid low
    reset_x: PASS

``make xcheck-stitched`` runs the same bench on the placed netlist (6 s) and passes with the same
counts. It leaves ``scan_out`` unchecked, because there each scan output shows the last register of
its chain, a data register without reset; that run found ``scan_out`` unknown in all 2,000 cycles.

``make xcheck-fails`` copies ``rtl/mdet_output.v`` to ``build/checks/broken/`` without the reset of
``head_valid``, the valid register of the decision port, and runs the RTL check with it. The check
fails as it should::

    reset_x: dec_valid unknown in cycle 3 after release
    ...
    reset_x: unknown cycles: tone_ready 0, dec_valid 1998, dec_last 0, dec_data 0 (of 0 valid), scan_out 0, ring_out 0, ring_out_frame 0
    reset_x: FAIL, 1998 bad samples
    reset_x: failed (simulator exit 1)
    xcheck-fails: the check failed on the broken design, as it should

A missing netlist (``models: netlist ... is missing or empty``) and a syntax error in an RTL file
(``reset_x: no verdict line (simulator exit 1)``) also end the targets with a non-zero exit.

Scan shift
----------

``flow/scan_chains.py`` reads the placed netlist and follows each chain from ``scan_in[i]`` through
buffers, inverters and assigns to a scan input, then from that flop's ``QN`` to the next, until it
reaches ``scan_out[i]``. It counts the inversions, traces each flop's clock back to its port, and
fails on a chain that forks, stops, ends at the wrong port or mixes clocks, and on scan flops that
are on no chain. ``tb/scan_shift_tb.sv`` reads the traced lengths and inversions, holds ``scan_en``
and ``test_mode`` at 1, runs both clocks at 100 MHz and shifts a different pseudo-random bit
sequence into each chain for the longest chain plus 256 cycles. At each ``scan_out`` it requires
every bit after exactly the chain's length, with the traced polarity, and requires the output to
turn known exactly at that length.

``make scan-sim`` (20 to 40 s, of which about 13 s trace)::

    scan: chain  0 on clk       2878 flops, non-inverting
    ...
    scan: chain 14 on clk       2879 flops, inverting
    scan: chain 15 on ring_clk   279 flops, inverting
    scan: PASS, 43450 flops on 16 chains, longest 2879
    scan_shift: 16 chains from build/checks/scan_sim/chains.hex, longest 2879, shifting 3135 cycles
    scan_shift: chain  0 on clk      length 2878 non-inverting: first known at cycle 2878, 258 bits checked, 0 errors
    ...
    scan_shift: chain 14 on clk      length 2879 inverting    : first known at cycle 2879, 257 bits checked, 0 errors
    scan_shift: chain 15 on ring_clk length  279 inverting    : first known at cycle  279, 2857 bits checked, 0 errors
    scan_shift: PASS

Chains 0 to 13 have 2,878 flops, chain 14 has 2,879 and chain 15 has 279. The traced order agrees
flop for flop with the order that the stitching stage recorded in ``build/flow/layout/scan_chains.tsv``.

``make scan-fails`` (35 s) writes ``build/checks/broken/mdet_placed.v``, a copy with the scan input
of the middle flop of chain 3 (position 1,439) tied low. The trace of the copy fails::

    scan: error: chain 3: u_search.layer[2].u_layer._00841_ after 1439 flops reaches no scan input or scan_out
    scan: error: 1439 scan flops are on no chain, such as u_search.layer[2].u_layer.inner.cancel[1].out_im[15]$_DFF_P_
    scan: FAIL, 2 errors
    scan-fails: the trace failed on the broken chain, as it should

The shift of the copy, checked against the intact netlist's table, fails on chain 3 alone::

    scan_shift: chain 3 cycle 2879: scan_out 1, expected 0
    scan_shift: chain  3 on clk      length 2878 non-inverting: first known at cycle 1439, 258 bits checked, 124 errors
    scan_shift: chain 3 turned known at cycle 1439, not at its length
    scan_shift: FAIL, 125 errors
    scan_shift: failed (simulator exit 1)
    scan-fails: the shift failed on the broken chain, as it should

Checks added with the routed layout
-----------------------------------

The runs below used the layout of r16 (``build/flow`` before the ECO) and of r17 (after it).

``flow/check_final.tcl`` (``make check-final``) holds the finished layout to the SLVT cap, the
utilization and outline targets and the pin order, and measures the clock arrival at every
flip-flop and SRAM clock pin at both corners. On r17 it passes all but one finding::

    check: ok      SLVT 34624 of 179089 cells, 19.33% (cap 32%, plan 20%)
    check: ok      utilization 55.8%: cells 28551 um2, macros 18609 um2, core 84525 um2, fill 34841 um2 aside (target 54%, tolerance 8%)
    check: FAILED  slow corner, clk skew at the flip-flops 62.2 ps (limit 44.6 ps; early 58.8, late 65.7)
    check: ok      fast corner, clk skew at the flip-flops 36.0 ps (limit 44.6 ps; early 34.8, late 37.8)
    check: ok      slow corner, SRAM clock pins 9.5 to 50.2 ps before the register mean of 384.1 ps (plan 30 to 50 ps)
    check: 1 findings FAILED

``make check-final-fails`` swaps LVT cells for SLVT twins until 40% are SLVT and moves
``tone_valid`` east of ``tone_ready``; the check then fails on both, as it should::

    check: FAILED  SLVT 70996 of 177492 cells, 40.00% (cap 32%, plan 20%)
    check: FAILED  pins west to east in the order of flow/mdet.pins (2 out of place)

The four-state reset check now expects the outputs low from the third falling edge after the pin
falls, since the reset asserts two edges after the pin. ``make xcheck-rtl``, ``xcheck-netlist``
and ``xcheck-fails`` ended as before on the RTL and the r16 netlist. ``make scan-sim`` on the r17
netlist: ``scan: PASS, 32926 flops on 16 chains, longest 2177`` and ``scan_shift: PASS``; ``make
scan-fails`` failed on its broken chain, as it should.

The bench's output-edge check runs in every bench run. Built with the earlier synchronizer, whose
flip-flops had an asynchronous clear, run ``core_reset`` failed with "core output changed at
12357.777 ns, 0.889 ns after the last rising edge of clk", and with the same finding at a reset
2 ps before an edge; with the RTL as committed every run passes.

Checks of the clean build and of the 1,160 MHz revision
-------------------------------------------------------

On the layout of r18, built from scratch, ``make check-final`` gives the same findings as on r17,
to the tenth of a picosecond, with the same single failure (clk skew 62.2 ps at SS against 44.6 ps).

On round 1 of the 1,160 MHz revision (r19), ``make check-final-1160`` reads the round's database with
the period of 862.0 ps::

    check: ok      SLVT 41127 of 182882 cells, 22.49% (cap 32%, plan 20%)
    check: ok      utilization 56.2%: cells 28896 um2, macros 18609 um2, core 84525 um2, fill 34496 um2 aside (target 54%, tolerance 8%)
    check: ok      pins west to east in the order of flow/mdet.pins (0 out of place)
    check: FAILED  slow corner, clk skew at the flip-flops 62.2 ps (limit 43.1 ps; early 58.7, late 65.6)
    check: ok      fast corner, clk skew at the flip-flops 36.0 ps (limit 43.1 ps; early 34.7, late 37.8)
    check: 1 findings FAILED

The round keeps the clock tree, so the skew is the base's. ``make scan-sim`` on the round's netlist
(``STITCHED_NETLIST=build/eco1160/round1/mdet_final.v``) passes through all 16 chains, chain 14 of
2,177 flops the longest, as in the base. ``make equivalence-1160`` and its run with one gate changed
are in ``tools/equivalence_fails.txt``.

Top-level bench on the final netlists
-------------------------------------

``make bench-netlist`` runs the workload and tracked_config runs of ``tb/mdet_tb.sv`` on a final
netlist with the kit's cell models, in the four-state simulator and without cell timing. It stands
in for the sign-off's register-by-register comparison of the rotator with the RTL, which fails on
the check's own pairing of bit names (``runs/r18-clean-rebuild.rst``). On the final netlist of r18
both runs pass (24 s and 56 s; tone interval 12.00, latency 76 cycles, 17,408 decisions of
tracked_config bit-exact), and so do both on the netlist of round 1 of the 1,160 MHz revision
(``BENCH_NETLIST=build/eco1160/round1/mdet_final.v``, 87 s in all). ``make bench-netlist-fails``
changes the first XOR2 under ``u_rotation.rotator`` (``_15572_``) to an XNOR2 and requires the
workload run to fail; it does, with ``BENCH FAIL workload: 4033 errors``.

Checks on r20 and r21
---------------------

The layout of r20 (recoded RTL arrays, new SRAM gate feeds, commit 8186fb1) and round 1 of the
1,160 MHz revision on it (r21) went through every check of this page again. ``make check-final``
now also judges the SRAM clock lead midway between the corners against the plan's 30 to 50 ps::

    check: FAILED  slow corner, clk skew at the flip-flops 55.1 ps (limit 44.6 ps; early 54.6, late 57.0)
    check: ok      fast corner, clk skew at the flip-flops 33.3 ps (limit 44.6 ps; early 32.6, late 33.9)
    check: ok      SRAM clock pins 33.1 to 48.7 ps before the register mean, midway between the corners (plan 30 to 50 ps)
    check: 1 findings FAILED

``make check-final-fails`` now also clocks the first SRAM from a register leaf of the search unit,
and the check fails on all three broken findings, as it should::

    check: FAILED  SLVT 73564 of 183912 cells, 40.00% (cap 32%, plan 20%)
    check: FAILED  pins west to east in the order of flow/mdet.pins (2 out of place)
    check: FAILED  SRAM clock pins -1.2 to 46.8 ps before the register mean, midway between the corners (plan 30 to 50 ps)

The bound of 5% of the period then moved from the spread over all flip-flops to the skew that
each timed clk register path sees (the plan's "Clocks and resets"), and the check was run again on
both layouts. It passes every finding on r20 and on r21::

    check: slow corner, clk spread over all flip-flops 55.1 ps (early 54.6, late 57.0), reported, not judged
    check: ok      slow corner, clk skew against setup on 64392 register paths at most 40.8 ps (limit 44.6 ps; ...)
    check: ok      slow corner, clk skew against hold on 64102 register paths at most 39.1 ps (limit 44.6 ps; ...)
    check: ok      fast corner, clk skew against setup on 64289 register paths at most 25.1 ps (limit 44.6 ps; ...)
    check: ok      fast corner, clk skew against hold on 64372 register paths at most 23.6 ps (limit 44.6 ps; ...)
    check: all findings pass

On r21 the limit is 43.1 ps and the figures are the same. ``make check-final-fails`` also clocks one
layer-4 register six buffers late, and fails on that at both corners (111.8 ps against setup at SS).
``make xcheck-rtl``, ``xcheck-netlist``, ``scan-sim`` (16 chains,
32,926 flops, chain 14 of 2,177 the longest) and ``bench-netlist`` pass on the final netlist of r20,
``scan-sim`` and ``bench-netlist`` on that of r21, and ``xcheck-fails``, ``scan-fails`` and
``bench-netlist-fails`` fail on their broken inputs, as they should.

The per-corner SRAM lead line
-----------------------------

At one corner ``make check-final`` judges only that every SRAM clock pin leads the register mean;
the plan's window of 30 to 50 ps is judged on the midway figure. The per-corner line printed the
window as "(plan 30 to 50 ps)" beside an ``ok`` for 40.4 to 60.9 ps at SS, which read as a pass
of the window. After release 1.0 the line says what it judges; the verdicts are unchanged. Run on
the r20 build, after the change::

    check: ok      slow corner, SRAM clock pins 40.4 to 60.9 ps before the register mean of 426.5 ps (at least 0 here; the plan's 30 to 50 ps holds midway)
    check: ok      SRAM clock pins 33.1 to 48.7 ps before the register mean, midway between the corners (plan 30 to 50 ps)
    check: all findings pass

``make check-final-fails`` still fails 9 findings on the broken layout, the midway lead among them.

Checks on r26 and r27
---------------------

The 1.1 layouts, r26 (commit c514c1e, the chains stitched again along the trees) and round 1 of the
1,160 MHz revision on it (r27), were rebuilt from scratch at that commit and went through the
project's checks of ``make signoff`` again, run one after another beside the whole sign-off of r26.
``make check-final`` and ``make check-final-1160`` pass every finding, the new chain finding among
them, which follows each chain from ``scan_chains_tree.tsv`` through the netlist::

    check: ok      slow corner, clk skew against setup on 64391 register paths at most 32.6 ps (limit 44.6 ps; ...)
    check: ok      slow corner, clk skew against hold on 64102 register paths at most 30.0 ps (limit 44.6 ps; ...)
    check: ok      fast corner, clk skew against setup on 64311 register paths at most 17.1 ps (limit 44.6 ps; ...)
    check: ok      fast corner, clk skew against hold on 64347 register paths at most 17.8 ps (limit 44.6 ps; ...)
    check: ok      SRAM clock pins 31.6 to 47.5 ps before the register mean, midway between the corners (plan 30 to 50 ps)
    check: ok      chains on their clocks and connected from scan_in to scan_out (0 faults)
    check: ok      core chains of 2176 to 2177 flops
    check: all findings pass

On r27 the limit is 43.1 ps and the figures are the same. ``make check-final-fails`` now also
disconnects one scan input, and the check fails 10 findings on the broken layout, among them::

    check: FAILED  chains on their clocks and connected from scan_in to scan_out (1 faults)

``make xcheck-rtl``, ``xcheck-netlist``, ``scan-sim`` (16 of 16 chains, 2,176 or 2,177 flops on
each ``clk`` chain and 279 on the ring's, 0 errors) and ``bench-netlist`` (workload and
tracked_config) pass on the final netlist of r26, ``scan-sim`` and ``bench-netlist`` on that of r27,
and ``xcheck-fails``, ``scan-fails`` (one scan input tied low: 135 errors, all on chain 3) and
``bench-netlist-fails`` (4,033 errors) fail on their broken inputs, as they should. ``make
equivalence-1160`` proves the round's netlist equal to the frozen base netlist, ``make
equivalence-rtl`` proves the final netlist of r26 equal to the RTL (248 s) and
``equivalence-rtl-fails`` fails on its changed gate, and ``make recode-proof`` passes and its
failing twin fails.

Checks on r28 and r29
---------------------

The layouts with the tree of BUFx8 and BUFx12 cells, r28 (commit f32d2e1) and round 1 of the
1,160 MHz revision on it (r29), went through the same checks. ``make check-final`` and ``make
check-final-1160`` pass every finding::

    check: ok      SLVT 26853 of 165333 cells, 16.24% (cap 32%, plan 20%)
    check: ok      utilization 54.2%: cells 27167 um2, macros 18609 um2, core 84525 um2, fill 36225 um2 aside (target 54%, tolerance 8%)
    check: ok      slow corner, clk skew against setup on 64392 register paths at most 32.9 ps (limit 44.6 ps; ...)
    check: ok      slow corner, clk skew against hold on 64102 register paths at most 26.6 ps (limit 44.6 ps; ...)
    check: ok      fast corner, clk skew against setup on 64302 register paths at most 18.1 ps (limit 44.6 ps; ...)
    check: ok      fast corner, clk skew against hold on 64382 register paths at most 20.1 ps (limit 44.6 ps; ...)
    check: ok      SRAM clock pins 37.9 to 47.1 ps before the register mean, midway between the corners (plan 30 to 50 ps)
    check: ok      chains on their clocks and connected from scan_in to scan_out (0 faults)
    check: all findings pass

On r29 the limit is 43.1 ps, SLVT is 16.83% and the other figures are the same. ``make
check-final-fails`` fails 10 findings on its broken layout, the chain finding among them.
``make xcheck-rtl``, ``xcheck-netlist``, ``scan-sim`` (16 of 16 chains, 0 errors) and
``bench-netlist`` (workload and tracked_config) pass on the final netlist of r28, ``scan-sim`` and
``bench-netlist`` on that of r29, and ``xcheck-fails``, ``scan-fails`` (135 errors, all on the
broken chain 3) and ``bench-netlist-fails`` (4,033 errors) fail on their broken inputs. ``make
equivalence-1160`` proves r29's netlist equal to the frozen base netlist (14 s) and ``make
equivalence-rtl`` proves r28's final netlist equal to the RTL (257 s).

Checks on r30 and r31
---------------------

The layouts of the mended RTL, r30 and its 1,160 MHz round r31 (RTL and scripts of commit
699dee6), went through the same checks. ``make check-final`` and ``make check-final-1160`` pass
every finding but the SRAM clock lead, which misses the plan's window by 0.6 ps on both::

    check: ok      SLVT 32871 of 169281 cells, 19.42% (cap 32%, plan 20%)
    check: ok      utilization 54.9%: cells 27813 um2, macros 18609 um2, core 84525 um2, fill 35579 um2 aside (target 54%, tolerance 8%)
    check: ok      slow corner, clk skew against setup on 64427 register paths at most 26.3 ps (limit 44.6 ps; ...)
    check: ok      slow corner, clk skew against hold on 64113 register paths at most 35.4 ps (limit 44.6 ps; ...)
    check: ok      fast corner, clk skew against setup on 64274 register paths at most 19.1 ps (limit 44.6 ps; ...)
    check: ok      fast corner, clk skew against hold on 64438 register paths at most 22.1 ps (limit 44.6 ps; ...)
    check: FAILED  SRAM clock pins 29.4 to 42.6 ps before the register mean, midway between the corners (plan 30 to 50 ps)
    check: ok      chains on their clocks and connected from scan_in to scan_out (0 faults)
    check: 1 findings FAILED

On r31 the limit is 43.1 ps, SLVT is 19.44% and the other figures are the same. ``make
check-final-fails`` fails 10 findings on its broken layout. ``make xcheck-rtl``, ``xcheck-netlist``,
``scan-sim`` (16 of 16 chains, 0 errors; chain 15 now 280 flip-flops) and ``bench-netlist``
(workload and tracked_config, four-state, from unknown state) pass on the netlists of r30, and
``scan-sim`` and ``bench-netlist`` on that of r31. ``xcheck-fails`` (1,998 bad samples),
``scan-fails`` (135 errors, all on the broken chain 3) and ``bench-netlist-fails`` (3,985 errors)
fail on their broken inputs.

The second layout of the mended netlist, whose crossings did not yet settle in a four-state
simulation, failed ``bench-netlist`` on r31's netlist with 40,189 errors, the core's outputs unknown
from the first cycle after the bench's core reset. The third build's synthesized netlist passed the
workload run before it was laid out.

The scan restitch's new check that no net with a scan port's name is left beside the port's net was
seen to fail once: a copy of ``flow/scan_restitch.tcl`` that removes only buffers, run on r30's
tree stage, stopped with ``net scan_out[1] is left behind beside the port's net scan_out_1_tree``.

``make equivalence-1160`` proves r31's netlist equal to the frozen base netlist (9 s). ``make
equivalence-rtl`` on r30 proves every unit but the tracker: with the default budget of 480 s on two
threads, beside a whole sign-off, the rotation unit and the tracker stayed undecided (exit 2);
with ``EQUIVALENCE_BUDGET=1200`` on four threads the rotation unit proved and the tracker stayed
undecided after 1,117 s, as the record of run r30 explains. So the own proof is not passed on r30.
``make equivalence-rtl-fails`` failed on its changed gate in the rotation unit (exit 1), as it
should. ``make recode-proof`` now proves the QR lane and the rotator of the recoding commit 1c6f852
against b11436b (3,824 and 8,974 equivalence points), and ``recode-proof-fails`` fails on its
broken index.

After the sign-off, the LMS unit's rounding select was mended (commit 0a99d16; the record of run r30
has the cause). ``make equivalence-rtl-placed`` on a scratch placement of that RTL proved every
unit against the RTL in 1,013 s with a budget of 1,500 s, the tracker included; with 480 s the
rotation unit stayed undecided. ``make check`` passed on that placement. Its layouts were not
built further.

Checks on r32 and r33
---------------------

The layouts of the mended rounding select, r32 and its 1,160 MHz round r33 (RTL of commit 0a99d16,
layout scripts of commit 66e8bc9), went through the same checks. ``make check-final`` and ``make
check-final-1160`` pass every finding on both; the figures are in the record of run r32. ``make
check-final-fails`` fails 10 findings on its broken layout. ``make xcheck-rtl``, ``xcheck-netlist``
(on the synthesized netlist), ``xcheck-stitched`` (on the final netlists of r32 and r33),
``scan-sim`` (16 of 16 chains, 0 errors) and ``bench-netlist`` (workload and tracked_config,
four-state, from unknown state) pass on the netlists of r32 and r33. ``xcheck-fails`` (1,998 bad
samples) and ``scan-fails`` (124 errors, all on the broken chain 3) fail on their broken inputs. A
first run of ``xcheck-netlist`` was given r32's final netlist in place of the synthesized one and
failed on ``scan_out`` (unknown in all 2,000 cycles), as the stitched netlist's scan outputs show the
last register of each chain; that netlist is ``xcheck-stitched``'s.

``make bench-netlist-fails`` passed the broken netlist at first: the first XOR2 of the rotator in
r32's netlist, inverted, left the workload run without an error. The same broken netlist failed
tracked_config (1,299 decision errors), constellations (15), noisy (282), long_symbol (12),
config_change (13), short_symbols (2) and frontier_cut (1), and passed static_channel and
static_channel_256. The twin ran only the workload run, while ``bench-netlist`` runs both of its
runs, so the twin now runs every run of ``BENCH_RUNS`` on the broken netlist and requires one to
fail with a verdict; it then failed as it should, on tracked_config. The workload run alone missing
an observable fault of the rotator is a weakness of that run, and is listed.

``make equivalence-1160`` proves r33's netlist equal to the frozen base netlist (45 s).
``make equivalence-rtl`` proves r32's final netlist equal to the RTL in every group, tracker included,
in 2,218 s on four threads with ``EQUIVALENCE_BUDGET=5400`` (two runs with 1,500 s left the rotation
unit and one search group undecided, exit 2). ``make equivalence-rtl-fails`` failed on its changed
gate in the rotation unit (605 s), as it should.

CI's proof of the placed netlist
--------------------------------

A CI run on the commits of r32 and r33 failed after 5,992 s: the group proof of
``u_search.layer[2].u_layer.child.centre_im_1`` in ``make equivalence-rtl-placed`` ended open
(exit 2) after its 5,400 s budget, with 15 points undecided. That run also had the bench, coverage
and mutant run beside it on all cores. The same group on the same synthesized netlist (synthesis
gives the same netlist byte for byte on a second run) proved in every one of twelve runs here: alone
(11 s), six side by side (12 to 13 s each), beside 24 busy processes (21 s), with an empty ``HOME``
(10 s), and within the whole proofs below. The cause of the open result was not found. In those runs the rotation unit, one group, was still
open after 800 s, and it is now proved in eleven parts (``runs/equivalence.rst``). CI's bench,
coverage and mutant run now takes eight cores, so that it, the flow and the four proofs fit the
machine's fifteen.

``.ci/run`` on a clean clone with an empty ``HOME`` then passed twice, in 448 s and 458 s, the proof
of the placed netlist taking 257 s and 273 s, with at most 16 GB in use. ``make
equivalence-rtl EQUIVALENCE_FAULT=1`` on the synthesized netlist failed on
``u_rotation.rotator.entry_value[0]`` (exit 1) after 88 s, as it should.

With the eleven rotation groups, ``make equivalence-rtl`` proves r32's final netlist equal to the
RTL in 272 s on four threads, and ``make equivalence-rtl-fails`` fails on
``u_rotation.rotator.entry_value[0]`` (exit 1) after 93 s, as it should.
