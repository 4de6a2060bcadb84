Surviving mutants
=================

The sign-off mutant check (``signoff run signoff/mdet.toml --only design,bench,mutants``, signoff
1.6d, RTL at commit 489d14d) passed its bars with ten survivors. Each got a better test or a
reason why no legal input shows it at the ports. After the noisy and ring_window runs were added,
the general draw rose from 26 of 30 to 29 of 30 and the control draw from 14 of 20 to 15 of 20.

====== ================================================ ==================================================
Number Mutant                                           Outcome
====== ================================================ ==================================================
0      layer 3, ``gain_low_re_b[0]`` stuck at 0         caught by the noisy run, constructed tie tones
1      layer 2 frontier, ``first_key < key`` inverted   caught by the noisy run, one tone only
19     ring-side reset value of the configuration word  caught by the ring_window run
109    layer 3, downward candidates never valid         caught by the noisy run
94     layer 2 frontier, ``take_second`` at position 6  caught by the ``frontier_cut`` tones that the noisy
                                                        run plays last, built from the model so that the
                                                        first layer-2 pop puts the head's next real rank
                                                        at position 6 and the best leaf comes from it
                                                        (sign-off mutant run at the end of this record)
95     layer 2 frontier, ``take_first`` at position 7   not visible: with eight entries and eight pops,
                                                        position 7 is never kept, so its contents reach
                                                        no output
100    rotator ``slot_free`` decode                     not visible: tones arrive at least 12 cycles apart,
                                                        so the longer busy slot stays inside the two
                                                        cycles of wait that the fixed latency covers
105    QR norms ``busy`` stuck at 1                     not visible: each start resets the step count and
                                                        the order is read only after ``order_ready``
110    QR norms ``compare_valid`` stuck at 1            not visible: the order holds in-between values
                                                        only while nothing reads it
24     counter crossing, reset value of acknowledge     not catchable by a check that the specification
                                                        supports: the mutant shows a real recent snapshot
                                                        right after a ring reset, which the specification
                                                        allows
====== ================================================ ==================================================

After the tracker got four landing buffers (commit ca6a3b6) and the bench was folded to twelve runs,
CI's mutant check at commit 66e1774 passed its bars again with one new survivor:

====== ================================================ ==================================================
Number Mutant                                           Outcome
====== ================================================ ==================================================
25     tracker queue, address bit 6 of the high word    not caught: the mutant folds entries 64 to 127
       SRAM stuck at 0                                  onto 0 to 63, which shows only while more than 64
                                                        tracked tones wait. At most every fourth tone is
                                                        tracked, one per 48 cycles, and the tracker now
                                                        keeps up with that (343 to 391 cycles an update,
                                                        at most nine in flight over eight full symbols),
                                                        and a field waits until the queue is empty; with
                                                        two landing buffers the backlog grew past 64 and
                                                        the mutant was caught. Every run now checks that
                                                        the queue holds at most 64 tones, by a bound from
                                                        the ports that runs ahead of it (at most 24 tones
                                                        in the runs at the end of this record)
====== ================================================ ==================================================

The reason for 25 came from the bench's measurement and from reading the RTL, not from a proof; a
run that holds the tracker back long enough to queue 65 tones was not found. The bench now tests
the occupancy that the reason relies on in every run, as the testbench's README describes. The
reasons for 95, 100, 105 and 110 come from reading the RTL and the netlist, not from a proof.

The whole sign-off run of r18 (commit 7aaabdb, whose bench skips the cycles before the first core
reset) drew the same mutants with the same outcome: 28 of 30 and 15 of 20 caught, with survivors
24, 25, 94, 95, 100, 105 and 110.

Survivors 94 and 25 after the frontier_cut case and the queue check
-------------------------------------------------------------------

The bench got a directed case for 94 and an occupancy check for 25. The sign-off takes twelve bench
runs at most, so the ``frontier_cut`` case is played after the noisy case in the same run
(``+test=noisy +then=frontier_cut``). Its eight tones, four at 16-QAM and four at 64-QAM, are built
by ``model/gen_cases.py`` from the frontier state that the mutant needs, and not found in noise.
With mutant 94 written into a copy of the RTL, all eight decisions change and only that run fails:

.. code-block:: text

   decision 1057 mismatch at entry 1056, symbol 18 tone 0: got last 0 index 005 006 006 008 gain 57 5d 32 10,
   expected last 0 index 005 006 005 009 gain 57 5d 32 10
   BENCH FAIL noisy: 8 errors

The mutant also drops the entry that the lost child pushes to position 7, so the eighth survivor
becomes a child of a later pop. A model of the mutant that drops both entries gives the eight
decisions that the RTL copy gave.

The queue check bounds the tracker queue by the tracked tones taken since the last core reset less
the largest UPDATES value read through the ring, and fails a run whose bound passes 64. The largest
bound in the twelve runs is 24 (``tracked_config`` and ``long_symbol``). With the limit lowered to
16 (``+queue_limit=16``), ``tracked_config`` fails:

.. code-block:: text

   tracker queue may hold 17 tones, more than 16 (17 tracked tones taken, UPDATES at least 0)
   tracker queue at most 24 tones by the bound, limit 16, from 887 UPDATES samples (887 after a core reset settled)
   BENCH FAIL tracked_config: 1522 errors

The bench's count of tracked tones, which the bound needs, is compared with UPDATES wherever the
counters are read and with every UPDATES sample. Two faults in a copy of the bench were caught: the
tone-in-field condition left out made ``long_symbol`` fail at the end (UPDATES 1045 against 1057
counted), and the symbol phase shifted by one made ``config_change``, ``ring_reset`` and
``long_symbol`` fail on their samples (UPDATES 4 read with 3 tracked tones taken).

``signoff run signoff/mdet.toml --only design,bench,mutants`` (signoff 1.6d, RTL at commit 1c6f852
with this bench) passed all three checks. The mutant check caught 28 of 30 in the general draw and
16 of 20 in the control draw, up from 15. Mutant 94 was caught by the run
``test=noisy,then=frontier_cut``, and the survivors are 24, 25, 95, 100, 105 and 110. Coverage,
the gate-level runs and the rest of the sign-off were not run with this bench.

======== ======================= =======================
Draw     Before (r18)            After
======== ======================= =======================
all      28 of 30                28 of 30
control  15 of 20                16 of 20
======== ======================= =======================

Survivors on the mended RTL
---------------------------

The whole sign-off of r30 (commit 699dee6 with the settings of commit 47472f3) drew its mutants from
the mended RTL and caught 28 of 30 in the general draw and 16 of 20 in the control draw, with two
and one proved equivalent. The survivors are 23, 25, 95, 100, 105 and 110. Mutant 23 is the counter
crossing's reset value of the acknowledge, the same mutant as 24 above under its new number: with
the acknowledge reset to 1, the first request after a ring reset is taken or skipped in the other
order, and the counters still reappear within the bounds that the specification gives. The others
are those above.

An earlier mutant run on the mended RTL, before the power-up mend (commit 3bc65ba), left a new
survivor: the core's synchronized configuration request inverted. Inverted, the handshake loop has
an even number of inversions and stalls once its flip-flops agree, which a long core reset makes
them do. The bench's random start states kept a pattern circulating, so no run saw the stall. The
core-reset case now ends with a CONFIG write after its long resets and a field and symbols that use
it. A copy of the RTL with that mutant, run on that case with random start states, decided the
symbols at the old constellation::

    mdet_tb: error at cycle 100893: decision 692 mismatch at entry 723, symbol 40 tone 0: got last 0 index 031 014 02f 029 gain 37 32 33 33, expected last 0 index 00c 006 00b 008 gain 37 32 33 33

and the whole sign-off of r30 caught it as mutant 24, in the run ``test=ring_window`` (on the RTL with
the power-up mend, whose core side also waits 63 cycles after each core reset).

The whole sign-off of r32 (RTL of commit 0a99d16) drew the same mutants and caught 28 of 30 and 16
of 20, with the same survivors, 23, 25, 95, 100, 105 and 110.
The sign-off of r33 drew and caught the same.

Status counters past 0x7FFF
---------------------------

A fault outside the sign-off's draw passed every run: in ``rtl/mdet_counters.v``, the flag of the
lower half's top taken from bits 14 to 3 instead of 15 to 3 (``low_upper = &low[14:3]``). Each
counter then adds 0x10000 when its lower half passes 0x8000. No run counted that far: the largest
count at the ports was TONES at 0x4400 (``tracked_config``), and STALLS stayed near 5,000.

The ``backpressure`` case now holds ``dec_ready`` low for 70,000 cycles after its last symbol, with
no beat offered, so STALLS reaches 74,922 through 0x8000 and 0x10000. The bench compares STALLS with
its own count, as before, and now also fails the run unless STALLS ends above 0x10000. With the
fault written into a copy of the RTL, that run fails and the other eleven pass::

    mdet_tb: error at cycle 245491: STALLS reads 000224aa, expected 000124aa
    BENCH FAIL backpressure: 3 errors

The RTL as it is passes all twelve runs, and the bench with the old stimulus fails on the new
check (``STALLS is 4925 after the backpressure case, so it never carried into its upper half``).
``signoff run signoff/mdet.toml --only lock,design,bench,coverage,mutants -j 6`` with this bench
(commit 0535efc) passed all five checks; the mutant check caught 28 of 30 and 16 of 20, with
survivors 23, 25, 95, 100, 104 and 109 (104 and 109 are 105 and 110 above under new numbers).

The six counters are one loop, so a fault in its text is in all six, and STALLS shows it. Still
untested: the other five counters never pass 0x7FFF in any run, so a fault in one of their
instances alone (the sign-off draws mutants by instance) above that count would pass; and no run
carries a counter past 0xFFFF with a step of two, the path through ``low_near`` that only ERRORS
uses (two protocol errors in one cycle). The most ERRORS counts in a run is 14.

Survivors on the gated stored-record refresh
--------------------------------------------

The whole sign-off of r43 (RTL of commit 1d7ab7b, whose bench adds the turning and small channel
cases to the malformed and ring reset runs) drew its mutants from that RTL and caught 28 of 30 in
the general draw and 16 of 20 in the control draw, with two and one proved equivalent. The
survivors are 23, 25, 95, 100, 103 and 108, the same mutants as 23, 25, 95, 100, 104 and 109
above under new numbers.
