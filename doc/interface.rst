mdet interface
==============

mdet detects four spatial streams per OFDM tone. You send it the channel of every tone during the
training fields and then the received tones of each data symbol, and it returns four hard decisions
and four stream gains per tone, in tone order. This document states what you see at the ports and
registers. The arithmetic behind each decision is given in :doc:`plan`, section "Arithmetic", and
the Python model ``model/mdet_model.py`` follows it bit for bit.

Ports
-----

The ports are listed in pin order, west to east along the south edge.

================== === ===== ======== ============================================================
Port               Dir Width Domain   Meaning
================== === ===== ======== ============================================================
``tone_valid``     in  1     clk      beat offered
``tone_ready``     out 1     clk      beat taken when both are high
``tone_data``      in  96    clk      stream or row s at bits 24s+23 to 24s (I low, Q high)
``tone_train``     in  1     clk      the beat is a channel column of a training field
``tone_first``     in  1     clk      first beat of a field or symbol
``tone_last``      in  1     clk      last beat of a field or symbol
``clk``            in  1     clk      core clock, 1,120 MHz
``rst_n``          in  1     async    core reset, active low
``dec_valid``      out 1     clk      decisions offered
``dec_ready``      in  1     clk      decisions taken when both are high
``dec_data``       out 80    clk      index of stream s at 12s+11 to 12s, gain at 48+8s+7 to 48+8s
``dec_last``       out 1     clk      decisions of the last tone of a symbol
``ring_clk``       in  1     ring_clk ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``     in  1     async    ring reset, active low
``ring_in``        in  8     ring_clk ring byte from the previous node
``ring_in_frame``  in  1     ring_clk marks byte 0 of a frame
``ring_out``       out 8     ring_clk ring byte to the next node
``ring_out_frame`` out 1     ring_clk marks byte 0 of a frame
``ring_node_id``   in  4     static   strap, this node's ring address
``scan_en``        in  1     static   scan shift enable, 0 in functional mode
``test_mode``      in  1     static   test mode, 0 in functional mode
``scan_in``        in  16    both     chains 0 to 14 on ``clk``, chain 15 on ``ring_clk``
``scan_out``       out 16    both     chain outputs
================== === ===== ======== ============================================================

Within ``tone_data`` each 12-bit field is a two's complement sample, I in the lower half of its 24
bits and Q in the upper half. ``dec_data`` carries, for stream s from 0 to 3, a 12-bit symbol index
and an 8-bit gain.

Both handshakes follow the usual valid and ready rules. Once ``dec_valid`` is high, it stays high and
``dec_data`` and ``dec_last`` stay unchanged until ``dec_ready`` is high. ``tone_ready`` comes
from a flip-flop and never depends on the offered beat, so it is safe to compute ``tone_valid`` from
``tone_ready``.

Tone framing
------------

A training field carries the channel matrix H of tones 0 to N-1, N at most 1,024. Each tone takes
four beats with ``tone_train`` high. Beat c of a tone carries column c of H, that is h[r][c] of
receive row r in slot r. ``tone_first`` marks beat 0 of tone 0 and ``tone_last`` marks beat 3 of
tone N-1. Column c of H belongs to transmitted stream c.

A data symbol carries the received vectors of tones 0 to M-1, one beat per tone with ``tone_train``
low. ``tone_first`` marks tone 0 and ``tone_last`` marks tone M-1, both on one beat for a one-tone
symbol. Any M from 1 to 1,024 is legal, so you can run short symbols.

The tone index counts from 0 at ``tone_first`` and saturates at 1,024. A beat with ``tone_first``
always starts a new field or symbol. An unfinished symbol simply ends there, so no ``dec_last`` is
given for it, and it does not advance the symbol count. An unfinished field is rejected.

A training field is rejected at the first beat that breaks it:

* a beat with ``tone_first`` before the field's ``tone_last`` (that beat then starts the new field or
  symbol),
* a beat with ``tone_train`` low,
* a beat with ``tone_last`` that is not column 3 of its tone,
* the first beat of tone 1,024, the 1,025th tone.

A rejected field counts one protocol error and leaves N at 0. Its remaining beats are dropped
without further errors, up to and including the next beat with ``tone_last``. When the rejecting
beat itself carries ``tone_last``, the drop ends with it. Words of its tones that were already
stored stay in the channel store but are never used, because N is 0.

Beats that arrive after a ``tone_last`` and before the next ``tone_first`` are taken, dropped and
counted as one protocol error each. The block is in this state after a core reset too. Within a
data symbol, every beat without ``tone_first`` is a data tone, whatever its ``tone_train``.

N is set to 0 at the first beat of every training field and by a core reset, and to the field's tone
count at the ``tone_last`` of a good field. Every data tone gives one set of decisions, in order. A
data tone with an index at or above N gives index 0 and gain 0 on all four streams.

Decisions
---------

For each stream the index is ``(n_im << S) | n_re``, where n_re and n_im are the level numbers on
the two axes, counted from the most negative level, and S is the number of bits per axis. For BPSK,
S is 1 and n_im is 0. The gain of a stream is ``min(255, R[k][k] >> 3)``, where R[k][k] is the
diagonal entry of the stored triangular factor on which the stream was detected. ``dec_last`` is high
with the decisions of the tone that carried ``tone_last``.

========= ============= ============ ===============
Code      Constellation Levels I x Q S (bits per axis)
========= ============= ============ ===============
0         BPSK          2 x 1        1
1         QPSK          2 x 2        1
2         16-QAM        4 x 4        2
3         64-QAM        8 x 8        3
4         256-QAM       16 x 16      4
5         1024-QAM      32 x 32      5
6, 7      4096-QAM      64 x 64      6
========= ============= ============ ===============

Level n on an axis with L levels stands for the value (2n - L + 1) / 2^S, in the units of the
received samples when H is in the units of the training samples. So a received tone is
``y = (H * lev) >>> S`` plus noise, where lev holds the odd integer levels.

Throughput, admission and latency
---------------------------------

The block takes at most one data tone, or the four beats of one training tone, per 12-cycle slot.
The slot starts at the tone's first beat. Training beats of one tone that you offer back to back are
taken back to back. You may leave gaps between them. After a tone whose last beat came late, the
block may hold the next tone's last beat until the sorted QR unit has taken the late tone. After a
tone is complete, ``tone_ready`` stays low for the rest of its slot. You can therefore hold
``tone_valid`` high and the block paces itself at one tone every 12 cycles, 93 M tones per second.

``tone_ready`` is also low, for every kind of beat, while eight data tones have been taken whose
decisions have not yet been taken at the decision port. These are the tones in flight plus the
tones in the eight-entry output queue, so back-pressure on ``dec_ready`` never stalls the search.

Without back-pressure and without an ordering wait, the decisions of a data tone appear
(``dec_valid`` rises) at most 76 cycles after the cycle that took its beat. The requirement allows
80.

Configuration and tracking
--------------------------

The configuration register CONFIG sets the constellation, the tracking step and the refresh
enable. The core copies it when it takes a data beat with ``tone_first``. Every tone carries its own
copy, so a change written during a symbol takes effect exactly from the first tone of the next
symbol. A data ``tone_first`` that waits in the hold copies CONFIG when it goes on, so a write
during the wait can apply to its symbol.

The block refreshes its stored channels from its own decisions. The data symbol count n is eight
bits wide. It is set to 0 at the first beat of every training field and by a core reset, and counts
up at every data ``tone_last``. Data tone t of symbol n is selected for tracking when refresh is
enabled in its configuration, t is below N, and t modulo 4 equals n modulo 4.
So a run of four full symbols refreshes every stored tone once. After
the tone's decisions, the tracker rebuilds its channel, applies an LMS correction with step
2^-step and the decided symbols, computes a new sorted QR and writes it back. An update whose
corrections all round to zero writes nothing and leaves the stored word as it was. Updates already
selected finish when you disable refresh.

When the channel is static and the decisions are right, steps 4 to 15 keep the stored channel in
place at every constellation, for every channel whose samples cannot saturate, and from step 7 up a
channel trained within 4 LSB per part is never rewritten. Steps 2 and 3 hold it up to 1024-QAM. At
4096-QAM the rounding of their corrections walks it several LSB away. It decided no tone wrongly in
400 model channels over 4,000 symbols, but these two steps are not listed as holding it there. Step
1 holds it up to 1024-QAM and walks it away at 4096-QAM, and step 0 holds it only at BPSK and QPSK.

A written update whose every correction is below one LSB before its rounding keeps the stored
angle records unless its correction moves an angle out of a window of about 2 LSB of R. An update
with a larger correction derives every record from the new channel, so a channel that changes is
followed from the first update whose error gives a correction of a whole LSB. With every part of a
channel turning by a constant angle per symbol and each tone refreshed once in four symbols, the
model decides every tone as sent up to these turns, on 40 channels of the plan's size and 40 at
full scale over 1,000 symbols each. Each turn is the fastest of a ladder of halving turns at which
the model decided every tone as sent, and so did every slower turn that was run; "at least" marks
the fastest turn tried. 64-QAM at step 4, for example, follows 400 µrad per symbol, a residual
phase drift of about 4.7 Hz at 13.6 µs a symbol.

============= ================ ===============================
Constellation Step             Turn followed (µrad per symbol)
============= ================ ===============================
BPSK          0                at least 8,000
              1 to 3           4,000
              4                2,000
              5                1,000
              6 to 15          500
QPSK          0                1,000
              1, 2             at least 4,000
              3                2,000
              4, 5             1,000
              6                500
              7 to 15          250
16-QAM        1 to 3           at least 2,000
              4                1,000
              5                500
              6                250
              7 to 15          125
64-QAM        1, 2             400
              3                at least 800
              4                400
              5                200
              6                100
              7 to 15          50
256-QAM       1 to 3           200
              4                100
              5 to 15          25
1024-QAM      1 to 3           100
              4 to 15          12.5
4096-QAM      4 to 15          6.25
============= ================ ===============================

A faster turn can lose the channel, and the larger steps follow only slow turns, because their
corrections round to zero until the stored channel is several LSB away.

Ordering
--------

These rules fix the outcome wherever two requests can meet on one tone word or one port.

1. Each bank of the channel store does one access per cycle. Data reads come first, then writes of
   the QR unit (training or tracker), then tracker reads. A data read never waits for a bank. A
   write or a tracker read that loses a cycle is retried in the next one and is never lost. Rules 2
   to 4 keep a data read, a write and a tracker read of the same tone word from overlapping, so the
   order within a cycle is not visible at the ports.
2. After a training field ends, good or rejected, no beat is taken until every word of that field
   is stored. The data tones of the next symbol therefore always see the new field.
3. A training beat with ``tone_first`` waits until no tracker update is in flight. No tracker write
   can therefore land after a training write of the same tone.
4. Data tone t of symbol n waits while an update selected in an earlier symbol is in flight and the
   oldest such update has a tone index at or below t, or while updates from two or more earlier
   symbols are in flight. The channel used for tone t is therefore the one after every update of
   tone t from earlier symbols. A symbol cut short by a ``tone_first`` counts as an earlier
   symbol. With full-length symbols this wait never holds.
5. A data tone selected for tracking waits while the tracker queue holds 256 tones.

An update is in flight from the cycle its data tone is taken until its new word is stored, or,
for an update that keeps the stored word, until the QR unit's write slot for it.

``tone_ready`` is set one cycle ahead for the beat that the block expects next: the next column of a
training tone, the next data tone of the current symbol, or, after a ``tone_last``, tone 0 of a new
data symbol. Between a ``tone_last`` and the next ``tone_first`` the port therefore stays closed
while tone 0 of a new symbol would have to wait under rules 4 or 5. A beat that the block did not
expect and that must wait, a training ``tone_first`` under rule 3 or a data ``tone_first`` that cuts
a field or symbol under rules 2, 4 or 5, is taken into a one-entry hold. ``tone_ready`` is low from
the next cycle until the held beat goes on. The held beat is then handled exactly as if it had been
taken at that moment, and its latency includes the wait.

Status counters never lose a count when two events meet in one cycle.

Control ring
------------

The ring carries frames of six bytes, least significant data byte first. ``ring_in_frame`` is high
with byte 0 and low with bytes 1 to 5.

====== ===========================================================
Byte   Contents
====== ===========================================================
0      bits 3 to 0 node address, bit 7 write (1) or read (0), bits 6 to 4 zero
1      register address
2 to 5 data, bits 7 to 0 first
====== ===========================================================

Every byte and frame bit leaves on ``ring_out`` and ``ring_out_frame`` one ``ring_clk`` cycle after it
arrived. A read frame whose address equals ``ring_node_id`` leaves with bytes 2 to 5 replaced by the
register value, taken when byte 1 arrived. A write frame to this node passes unchanged and writes
the register after byte 5. A frame cut short by a new ``ring_in_frame`` is abandoned and writes
nothing. Frames to other nodes pass unchanged.

======= ========= ====== ============= ==========================================
Address Name      Access Reset         Contents
======= ========= ====== ============= ==========================================
0       CONFIG    rw     0x0000_0143   bits 2 to 0 constellation, 7 to 4 tracking step, 8 refresh enable
1       TONES     r      0             decisions taken at the decision port
2       SYMBOLS   r      0             data symbols ended by ``tone_last``
3       FIELDS    r      0             good training fields
4       UPDATES   r      0             tracker updates finished
5       ERRORS    r      0             protocol errors
6       STALLS    r      0             cycles with ``dec_valid`` high and ``dec_ready`` low
7       ID        r      0x6D64_6574   block identifier
======= ========= ====== ============= ==========================================

Bits 31 to 9 of CONFIG read as 0, and bit 3 reads back as written and has no effect. Reads of
other addresses return 0, and writes to read-only registers are ignored. The status
counters are 32 bits wide, wrap, count in the core clock and are cleared by a core reset. The core
publishes them to the ring side every 256 core cycles, so a read returns a value at most 256 core
cycles plus 4 ``clk`` cycles and 8 ``ring_clk`` cycles old, and a read never waits on the core. A
core reset publishes the cleared counts at once and goes on publishing them while it lasts,
so reads show 0 from at most 4 ``clk`` cycles plus 8 ``ring_clk`` cycles after the reset asserts.

CONFIG reaches the core by a free-running handshake that sends the whole register again as soon as
the previous transfer is acknowledged. A write is therefore in use in the core within about ten
ring cycles. You should leave 2,000 core cycles between a CONFIG write and the first beat of the
symbol that must use it. While ``ring_clk`` is stopped, the core goes on detecting with the CONFIG
it holds, and the ring node goes on when the clock runs again.

Resets
------

Each clock domain has its own reset. A reset of one domain alone leaves the other running. Hold
``rst_n`` low for at least four cycles of a running ``clk``, and ``ring_rst_n`` for at least four
cycles of a running ``ring_clk``. Both may assert at any time. Each pin passes a two-stage
synchronizer without an asynchronous clear, so the reset asserts at the second rising edge of its
clock after the pin falls and ends at the second rising edge after the pin rises. Until it asserts,
the block works on and may still take beats, which the reset then loses. The cycle after the
releasing edge is the first cycle after the reset.

While the core is in reset, ``tone_ready`` and ``dec_valid`` are low, and no beat is taken in the
cycle that follows the asserting edge. Every output changes only just after a rising edge of its
clock, also when a reset asserts. A core reset loses every tone in flight and every decision not yet taken,
clears N, the symbol count and the status counters, and stops tracker updates. After it ends,
``tone_ready`` can rise in the first cycle, and the block takes beats but drops them until a beat
with ``tone_first``, so a field or
symbol cut by the reset is lost whole. Until you send a good training field, every data tone gives
index 0 and gain 0. The core's copy of CONFIG is invalid until the second transfer from the ring
after the reset, a few ring cycles later. Until then the core uses the reset value of CONFIG.

While the ring node is in reset, ``ring_out`` and ``ring_out_frame`` are low, so the ring is broken at
this node. A ring reset returns CONFIG to its reset value, and the core takes that value at its next
transfer. A frame whose byte 0 arrives in the first ``ring_clk`` cycle after the reset ends is
served. Bytes that arrive before that are lost, since the ring has no flow control.

Test pins
---------

In functional use, hold ``scan_en`` and ``test_mode`` at 0. With ``test_mode`` at 1 the reset
synchronizers are bypassed and ``rst_n`` and ``ring_rst_n`` act directly. With ``scan_en`` at 1 every
flip-flop except the reset synchronizers shifts along its chain from ``scan_in`` to ``scan_out``.
Chains 0 to 14 run on ``clk`` and chain 15 on ``ring_clk``. Shift both clocks at 100 MHz.
