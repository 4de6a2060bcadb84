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
94     layer 2 frontier, ``take_second`` at position 6  visible in principle, not caught: it needs a tone
                                                        whose eighth layer-2 survivor gives the best leaf
                                                        through that position, and none was found in
                                                        50,000 noisy tones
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
                                                        the mutant was caught
====== ================================================ ==================================================

The reason for 25 comes from the bench's measurement and from reading the RTL, not from a proof; a
run that holds the tracker back long enough to queue 65 tones was not found. Survivor 94 stays
listed as a weakness of the bench. The reasons for 95, 100, 105 and 110 come from
reading the RTL and the netlist, not from a proof.

The whole sign-off run of r18 (commit 7aaabdb, whose bench skips the cycles before the first core
reset) drew the same mutants with the same outcome: 28 of 30 and 15 of 20 caught, with survivors
24, 25, 94, 95, 100, 105 and 110.
