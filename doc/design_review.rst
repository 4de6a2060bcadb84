Design review
=============

The plan was reviewed against the requirements before design work started. Each finding below was
shown with a failing case, and the plan was changed before the RTL was written. The last column
names the test or run that covers the fix. Where that test has not yet run or does not yet pass,
the README and ``signoff/pending`` say so. A second review of the plan, after the RTL was written,
gave DR-13 to DR-17; each was then run on the RTL as it stood, and the last column says what that
showed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The replay on y needs eight to ten dependent rotations of 10 to 11 micro-rotations each. At
       three or four a cycle that is 27 to 36 cycles, so two rotators at 24 cycles each cannot keep
       one tone per slot, and the latency at K = 12 reaches 82 to 86 cycles.
     - high
     - An eight-level replay schedule fixed by the QR unit, 10 direction bits and a quadrant bit
       per angle, three rotators used in turn, 28 cycles budgeted, latency held to 76 at the chosen
       K.
     - Rotation unit bench at one tone per slot, the workload run's ``latency_cycles``, placed
       timing of the rotator stages at SS.
   * - DR-2
     - Admission allowed eight tones in eight cycles. Tone 7 then waited 84 cycles for its slot and
       left 146 cycles after it was taken, with no back-pressure.
     - high
     - At most one data tone, or the four beats of one training tone, per 12-cycle slot, besides
       the output queue's credits.
     - Bench runs with ``tone_valid`` held high from an empty pipeline, checking the latency of
       every tone (workload, backpressure).
   * - DR-3
     - The sorted QR of one channel is 64 CORDIC operations, about 700 micro-rotations, so one
       channel per slot needs about 16 busy lanes and over 30 cycles of latency, not a small folded
       array.
     - medium
     - A 16-lane array with three channels in flight, 18,000 cells budgeted, outline recomputed.
     - Cell count per unit at the first synthesis, the workload's training field of 1,024 tones
       at one per slot.
   * - DR-4
     - Rebuilding H from R takes about 70 rotations per tracked tone, since fill-in grows at each
       step back, and no unit was sized for it.
     - medium
     - The tracker's reverse replay runs on the QR unit's array during data symbols, about 400
       lane-cycles per tracked tone against 576 in 36 cycles.
     - The workload's four tracked symbols, checking that no data read waits on the tracker.
   * - DR-5
     - A core reset in mid-training let ``tone_ready``, a register with a synchronous reset, take a
       beat in the reset's first cycle, and after the reset the tail of the field was taken as a
       new field, storing tones 500 to 1,023 as tones 0 to 523.
     - high
     - ``tone_ready`` gated by the reset synchronizer's output, a ``tone_first`` pin, beats dropped
       after a reset until ``tone_first``, fields with a malformed tone or over 1,024 tones
       rejected, tone index saturated.
     - Bench runs core_reset (reset in mid-training and in mid-data, a beat in the first cycle
       after the reset) and malformed.
   * - DR-6
     - After a ring reset and two writes, a core reset left request and acknowledge equal, so the
       core ran on the default configuration while the ring read 64-QAM. The outcome depended on the
       parity of the write count.
     - high
     - A free-running configuration handshake that always sends the whole register set. The core
       copy is valid only from the second transfer since its reset, and a ring reset returns the
       core to the ring's reset values.
     - Bench run ring_reset, with odd and even write counts before each reset, checking decisions
       and ring reads.
   * - DR-7
     - Clock gates enabled only by busy flags never opened during reset, so the tracker, the QR
       unit and the output queue never reset and came up unknown. The reset synchronizer's
       flip-flops have no scan version.
     - high
     - Every gate enable includes the domain's reset, the minimum reset length is stated, and the
       reset synchronizers stay off the scan chains.
     - A four-state simulation from unknown state with no control output unknown after reset, and
       a scan shift simulation through every chain.
   * - DR-8
     - With symbols of 8 tones, the buffer entry of tone 3 was overwritten by the next symbol's
       tracked tone 0 before the tracker read it, so the LMS step paired the wrong received vector
       with tone 3's decisions.
     - high
     - The tracker buffer is a 256-entry queue that holds the tone index, and a tracked tone waits
       at the input when the queue is full.
     - Bench run short_symbols, with 4-tone and 8-tone symbols back to back against the model.
   * - DR-9
     - The configuration loaded at the input was used by the layer units 25 to 67 cycles later, so
       the last tones of a symbol were searched with the next symbol's constellation, and a refresh
       disable could cut an update between read and write-back.
     - medium
     - Each tone carries its configuration through the pipeline, and a refresh disable stops only
       new selections.
     - Bench run config_change, with constellation and refresh changes written in mid-symbol and
       symbols back to back.
   * - DR-10
     - At 1.8 W/mm2 overall and 2.4 W/mm2 in the logic band, one source point per bump at a 50 um
       pitch gives about 3 to 4% static drop, over the 3% limit.
     - high
     - Each bump is modelled as source points along the M9 straps under its 16 um pad, and the M8
       and M9 mesh is sized for the band at 1,160 MHz before the floorplan is frozen.
     - Static IR drop at sign-off, for both revisions.
   * - DR-11
     - Hung on a register leaf after the tree, SRAM clock pins 84 um above the band arrive 134 to
       242 ps late, so hold into about 600 SRAM inputs needs 5,400 to 9,600 delay cells.
     - medium
     - The SRAM clock pins get their own branch with a buffer at the top of each pin channel,
       30 to 50 ps ahead of the register mean.
     - Hold at FF after the tree, and the hold-buffer count in the run record.
   * - DR-12
     - At the top of the plan's ranges, R (192 bits), the record (192) and the column order (5)
       make 389 bits, over the 384-bit word.
     - medium
     - R 192 bits, record 176 bits (10 directions and a quadrant bit per angle), order 5 bits, 11
       spare.
     - ``model/error_analysis.py`` at these widths, and the word packing in the model and the RTL.
   * - DR-13
     - A tracker queue entry held y, the decisions and the tone index but no configuration. A
       16-QAM symbol with refresh on, followed by a 4096-QAM symbol, would have its last tracked
       tones updated with 4096-QAM points and the new step, and the wrong channel would stay.
     - high
     - Each entry keeps the tone's constellation and tracking step, and the LMS step uses them.
       The RTL did so already.
     - Bench run tracked_config: decisions bit-exact in the four 4096-QAM symbols after the change.
   * - DR-14
     - 16 lanes of three or four micro-rotations a cycle give 192 lane-cycles per slot against the
       208 that one channel takes, and nine dependent vectoring levels take the whole 36-cycle
       allowance, so the QR unit would fall behind over a field.
     - high
     - Six lanes that each take a whole operation per cycle, pipelined one micro-rotation a stage,
       on a schedule from ``model/qr_schedule.py`` that holds several channels at once. The RTL
       was built so.
     - Bench run long_symbol: a 1,024-tone field in 12 x 1,023 + 3 cycles, every tone in its
       slot; every field of the other runs is held to its slots too.
   * - DR-15
     - A data read of tone t waited for any update at or below t, including the updates of its own
       symbol, so a full symbol with refresh on lost a slot every few tones.
     - high
     - Only updates from earlier symbols hold a data read (ordering rule 4). The RTL did so, but the
       tracker then kept up with one update per 60 cycles against one per 48, and data tones
       waited from the fifth full symbol on. The tracker now has four landing buffers.
     - Bench run tracked_config: every tone in its slot over 15 full symbols with refresh on,
       eight of them back to back before the first CONFIG write.
   * - DR-16
     - The synchronizers asserted their resets at once, so a reset pin falling just before an edge
       could drop ``tone_ready`` inside the spine's setup window, change ``dec_valid`` and
       ``ring_out`` at the edge and cut a clock gate's enable short.
     - high
     - Two plain flip-flops without asynchronous clear: each reset asserts and releases on its
       clock's edge. The RTL was changed.
     - Bench run core_reset (resets a few ps before a clock edge) and the output-edge check in
       every run; the old synchronizer fails them.
   * - DR-17
     - With N = 1,024, tone 1,024 of an over-long symbol with refresh on could be queued for
       tracking, and a 10-bit index would write its update over tone 0.
     - medium
     - A data tone at or above N, or before any good field, is never selected for tracking. The
       specification and the RTL did so already.
     - Bench run long_symbol: tone 1,024 and tones beyond a short field give zeros, UPDATES counts
       no update for them, and later decisions are bit-exact.
