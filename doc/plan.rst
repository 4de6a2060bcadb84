mdet plan
=========

mdet is a four-stream MIMO detector for one 80 MHz segment of a 320 MHz Wi-Fi 7 channel. The
access-point SoC carries four of them. During the training fields mdet takes the channel of every
tone, computes a sorted QR decomposition with CORDIC Givens rotations, and stores R and the record of
the rotations. On each data tone it replays the rotations on the received vector, runs a
layer-dependent K-best search with on-demand expansion over four layers, and returns four hard
decisions and four stream gains. A channel tracker refreshes a quarter of the stored channels every
symbol from the decisions. mdet is built in ASAP7 at 1,120 MHz and carried to 1,160 MHz by a timing
ECO on the routed database.

What you see at the ports and registers is in :doc:`interface`. The review of this plan is in
:doc:`design_review`. The search follows "Designs of High-Quality MIMO Detection and Precoding
Processors for MIMO-OFDM Systems" (layer-dependent K-best search, section 4.4.1; on-demand
expansion, section 4.4.2; search and update unit, section 4.5.3; Givens rotation and CORDIC,
sections 6.3.1 and 6.3.2).

Data flow
---------

The block runs in 12-cycle tone slots, and every unit takes one tone per slot.

================= ============================================================================
Unit              Job
================= ============================================================================
input stage       beat counting, tone index, slot pacing, admission credits, ordering waits,
                  protocol errors, configuration take-over
store controller  four banks of three SRAMs, bank arbitration, the data read of each data tone
sorted QR unit    column norms and order, six pipelined CORDIC lanes on a fixed schedule, one
                  channel per slot in training, the tracker's reverse replay and QR in data symbols
rotation unit     replay of the 16 recorded angles on y in eight levels on one four-lane loop
                  with three tones in turn, reciprocals of the diagonal
layer units 1-4   interference cancellation, Schnorr-Euchner child generation, metrics, sorted
                  frontier with on-demand expansion, survivor paths
output stage      stream order, gains, eight-entry output queue
channel tracker   256-entry queue over three SRAMs, LMS correction, requests to the QR unit
ring node         frame decoding, registers, both clock-domain crossings, status counters
================= ============================================================================

A training tone enters the QR unit after its fourth beat, and the QR unit writes its word into the
store. A data tone's word is read from the store in the cycle the tone is taken, and the rotation
unit replays the tone's rotations on y. The four layer units then search rows 3, 2, 1 and 0 of the
triangular system in turn, and the output stage puts the decisions back into stream order. A tracked
tone's received vector waits in the tracker queue for its decisions, and the tracker then asks the
QR unit to rebuild the channel, corrects it and asks for a new QR.

Survivor counts
---------------

The layer-dependent search keeps K survivors in the first two layers, where the early decisions
carry the most error, and fewer further down (section 4.4.1 of the thesis). mdet keeps K, K,
ceil(K/2) and 1, with K = ``SURVIVORS``. The requirements accept K from 8 to 12 and plan for 10.
The last layer keeps only the best leaf, which is a running minimum. The chosen value and its cell
count are recorded under "Size".

Arithmetic
----------

This section fixes every bit. ``model/mdet_model.py`` implements it in functions of the same names,
and the RTL must agree with it exactly. ``>>>`` is an arithmetic shift right, which rounds toward
minus infinity, and sat(x, n) clips x to the n-bit two's complement range. rnd(x, n) is
``(x + 2^(n-1)) >>> n``, a shift that rounds to nearest with ties upward.

CORDIC
~~~~~~

Values inside the QR unit, which also runs the tracker's reverse replay, are 20 bits wide with six
fraction bits (W = 20, F = 6). Values inside the rotation unit are 18 bits wide with four (W = 18,
F = 4). A 12-bit sample v enters the QR unit as ``v << 6`` and the rotation unit as ``v << 4``. An
angle is recorded as a quadrant bit q and ten direction bits d[9:0].

Vectoring of (x, y) first negates both when x is negative and sets q. It then runs ten
micro-rotations for i from 0 to 9. When y is zero or positive, d[i] is 1 and the step is
``x, y = x + (y >>> i), y - (x >>> i)``. Otherwise d[i] is 0 and the step is
``x, y = x - (y >>> i), y + (x >>> i)``. Both lines use the old x and y.

A tracker update that keeps the stored column order, and whose every correction is below one LSB
before its rounding (see Tracker), vectors with the stored record of the angle at hand, and keeps
it wherever the new value lies near a decision boundary. The quadrant is the stored one when the
two differ and ``|x| < 128``. A quadrant that differs from the stored one and is taken ends the
rule, as a direction does. Then, as long as every direction taken equals the stored one, a
direction that differs from the stored one is replaced by it when ``|y| < 128``, which is 2 LSB of
R at the gain of the step. From the first direction that differs, the vectoring goes on from the
sign alone. The last vectoring of each column, which gives R[k][k], keeps a quadrant only when also
``|y| >= 256`` and a direction only when also ``x >= 256``. There a kept quadrant leaves x above
-128 with ``|y|`` of at least 256, which the next step, from the sign, adds to x; a kept direction
takes at most 128 from an x of at least 256; and a step from the sign never makes x smaller. So no
R[k][k] is negative. An earlier vectoring may end with x below zero; that x is an element that a later vectoring of its
column turns. A training tone, an update whose order changes and an update with a correction of a
whole LSB or more vector from the sign only.

Rotation of (u, v) by a record applies the negation when q is set, then the ten steps with the
recorded directions. Inverse rotation runs the ten steps for i from 0 to 9 with every direction
reversed, and then the negation when q is set.

Every vectoring, rotation and inverse rotation ends with the gain compensation on each output,

``comp(w) = sat((4w + w - (w >>> 3) - (w >>> 6) - (w >>> 9) + (w >>> 11) + (w >>> 13) + 3) >>> 3, W)``,

which scales by C = 0.6072540 against the inverse 0.6072533 of the ten-step gain 1.6467592. The sums
inside are exact.

C is the seven-term canonical signed-digit form of the inverse gain to 2^-16, so its relative error
is +1.2e-6, and C x 2^19, the largest output, is off by less than half an LSB. The three fraction
bits and the offset 3 keep the mean error of the output at -0.01 LSB, because the five truncated
terms average +0.43 of a fraction LSB.

Round trip of a refresh
~~~~~~~~~~~~~~~~~~~~~~~

A refresh takes the stored R through the reverse replay, the LMS correction and a new sorted QR.
Two rules keep this round trip from moving a static channel. An update whose corrections all round
to zero keeps the stored word: the QR unit still runs it, but nothing is written back. An update
that is written, and whose every correction is below one LSB before its rounding, keeps the stored
angle records wherever its correction leaves an angle near its stored value (see CORDIC). An update
with a correction of a whole LSB or more derives every record from the signs.

The word cannot describe every channel exactly. A vectoring drops the residual of its last
micro-rotation, up to 0.11 degrees of the element it turns, which is 4 LSB on an element of 2,047.
Without the second rule, every written update derived each record again from the sign of the
rebuilt value. An element near a decision boundary then drew a new record, and with it a new
residual, on each write, and on a static channel these moves could repeat in one direction faster
than the LMS pulls them back. At step 4 the LMS removes only a few per cent of an element's error
per update.

The written update does the following to each element when every vectoring keeps its record. Let Q
be the rotations of the stored records, so that the rebuilt channel is ``H = Q R`` plus the floors
of the reverse replay, and let C be the correction. The QR then applies the inverse of Q to
``H + C`` and gives ``R + Q^-1 C`` plus the floors of both passes, which ``model/tracker_drift.py``
measures at 0.082 LSB of R rms and 0.31 LSB at most on channels of every size. The new R is
``R + rnd(Q^-1 C + e)`` above the diagonal, with e below 0.5 in magnitude. So a part of R moves only where its
share of the correction is nonzero, never against that share, and by less than the share plus half
an LSB. The shares below the diagonal are dropped. The round trip then adds no movement of its own,
and the update is the LMS step on R in the frame of the stored records, rounded to whole LSBs.

A dropped share is not lost. The stored channel did not move by it, so it stays in the error e_r
of the next update of the tone, and a channel that keeps changing makes that error grow. The first
update in which a correction reaches a whole LSB before its rounding derives every record from the
signs and takes the share in, as every written update did before the stored records were kept. A
kept update corrects each part by at most one LSB, and the window holds an angle only while the
corrections are that small.

A vectoring keeps its record when, at each micro-rotation whose sign differs from the stored
direction, the deciding value is below 2 LSB at the gain of the step (up to 1.65). On the rebuilt
channel alone that value is the floor error, except in 4 of the 894 records that a vectoring can
produce. Their remaining micro-rotations from micro-rotation 1 on point against its direction by up
to 0.074 degrees, which is 2.65 LSB on an element of 2,047 before the gain, so on large elements
these records can change once when a write comes. The correction adds its share, up to 1.65 LSB
for a correction of one LSB in one part. A larger share moves the records on, and so does every
update with a whole-LSB correction, which a real change of the channel brings within a few
updates. The stored channel then follows it with the resolution of the word.

The correction is zero for the whole life of a static channel when the stored channel is close
enough. Let the stored channel lie within d LSB per part of the true channel h, let the decisions
be right, and let no received part saturate. The received part is the floor of the true sum and
the estimate is the floor of a sum that differs from it by at most 8d(2^S - 1)/2^S per part, since
a level part is at most 2^S - 1. The two floors differ by at most E = ceil(8d), so a correction
part is below 2E/2^step in magnitude before it rounds, and it rounds to zero when
E <= 2^(step-2). This holds at every constellation.

===== ==========================================
Step  Largest d that is never corrected (LSB)
===== ==========================================
4     0.5
5     1
6     2
7     4
8     8
===== ==========================================

The trained word lies off the true channel by the rounding of R to 12 bits spread over a row of
unit weights (up to about 1.4 LSB), the dropped residuals and the floors. ``model/tracker_drift.py``
measures the worst part of the trained word in 2,000 channels of each size:

================================================= ===================== ==========================
Channels                                          Worst part (LSB)      Channels within 2 LSB
================================================= ===================== ==========================
Diagonal 800 to 1,000, others at most 120         2.25                  1,995
Diagonal 1,300 to 1,900, others at most 120       3.75                  457
Rows scaled to 1,900 to 2,046 at 4096-QAM         3.5                   998
================================================= ===================== ==========================

So from step 7 up a static channel of any size is never written after its training, and its
decisions are those of the trained word. At lower steps the rounding of the received sample and
of the estimate gives corrections of an LSB or two, and the updates that carry them are written,
with the stored records where every correction is below one LSB before its rounding. An update also keeps the stored column order unless another order wins by
256 per rank, which covers the largest change of 233 seen between a channel and its rebuild (see
Sorted QR). What remains at these steps is the rounding of the LMS (see Tracker).

Sorted QR
~~~~~~~~~

The input of a training tone is the 12-bit channel h. The input of a tracker update is the
corrected channel H' of 14-bit parts with two fraction bits (see Tracker), taken here as
``h = H' >>> 2`` for the norms. The column norms are
``norm[c] = sum over r of (Re h[r][c] >>> 4)^2 + (Im h[r][c] >>> 4)^2``. For a tracker update,
256 is added to the norm of each column for every rank it held in the stored order: 0 for the
stored perm[0], 768 for the stored perm[3]. The column order perm lists the four columns by
ascending norm, ties to the lower column. The working matrix is ``A[r][k] = h[r][perm[k]] << 6``
for a training tone and ``A[r][k] = H'[r][perm[k]] << 4`` for an update.

The QR uses a fixed schedule of 16 angles, numbered a0 to a15 in this order.

====== ========================== ===================================
Column Angles                     Rotation
====== ========================== ===================================
0      a0, a1, a2, a3             phase of rows 0, 1, 2, 3
0      a4, a5                     Givens (0, 1) and Givens (2, 3)
0      a6                         Givens (0, 2)
1      a7, a8, a9                 phase of rows 1, 2, 3
1      a10                        Givens (1, 3)
1      a11                        Givens (1, 2)
2      a12, a13                   phase of rows 2, 3
2      a14                        Givens (2, 3)
3      a15                        phase of row 3
====== ========================== ===================================

The phase of row i in column k is a vectoring of (Re A[i][k], Im A[i][k]), which leaves A[i][k]
real, followed by a rotation of (Re A[i][j], Im A[i][j]) for every later column j. Givens (p, i) in
column k is a vectoring of (Re A[p][k], Re A[i][k]), which leaves A[i][k] at zero, followed by
rotations of (Re A[p][j], Re A[i][j]) and of (Im A[p][j], Im A[i][j]) for every later column j. The
outputs of a vectoring are taken as (x, 0). Rotations on disjoint rows commute, so any hardware
order that keeps each element's own sequence gives the same bits.

R is then ``R[k][k] = sat(rnd(Re A[k][k], 6), 12)``, which is never negative, and
``R[k][j] = sat(rnd(A[k][j], 6), 12)`` for each part when j is above k. The rounding offset of 32
is added inside the gain sum of the operation that writes the element, as 256 more in the offset, so
it needs no adder of its own.

Channel word
~~~~~~~~~~~~

Each tone's word is 384 bits.

=========== ===============================================================
Bits        Contents
=========== ===============================================================
47 to 0     R00, R11, R22, R33, 12 bits each
191 to 48   R01, R02, R03, R12, R13, R23, 24 bits each, I in the lower 12
367 to 192  angle a at bits 192 + 11a upward: bit 10 q, bits 9 to 0 d[9:0]
372 to 368  column order, perm[0] x 6 + r1 x 2 + r2
383 to 373  zero
=========== ===============================================================

r1 is the rank of perm[1] among the three columns other than perm[0], and r2 the rank of perm[2]
among the two left, both counted in ascending column order. ``model/error_analysis.py`` compares the
fixed-point QR and replay with floating point and shows that 12 bits of R, ten directions and a
quadrant bit per angle and the 5-bit order are enough (design review item DR-12).

Replay on y
~~~~~~~~~~~

The rotation unit sets ``Y[i] = y_i << 4`` and applies the 16 angles in order. A phase of row i
rotates (Re Y[i], Im Y[i]). Givens (p, i) rotates (Re Y[p], Re Y[i]) and (Im Y[p], Im Y[i]). That is
22 rotations. Then ``z_i = sat(rnd(Y[i], 4), 12)`` for each part, rounded as R is, so that z and
R x lev stay on the same scale. The rotation unit adds the offset in the gain sum of each row's last
rotation and carries the row unchanged to level 8. Since rotations on disjoint rows
commute, the replay runs in eight levels, each as early as its rows allow.

===== ================ ==========================
Level Angles           Real rotation pairs on y
===== ================ ==========================
1     a0, a1, a2, a3   4
2     a4, a5           4
3     a6, a7, a9       4
4     a8, a10          3
5     a11, a13         3
6     a12              1
7     a14              2
8     a15              1
===== ================ ==========================

The reciprocals are
``inv[k] = min(2^20 - 1, floor(2^24 / R[k][k]))``, 20 bits, and 2^20 - 1 for a zero diagonal. A 16-bit
reciprocal would saturate on the 12% of diagonal entries below 256 and move the search centre far
enough to lose the transmitted level.

Search
~~~~~~

The constellation gives L_re and L_im levels per axis and S = log2(L_re) (see :doc:`interface`).
Level n on an axis with L levels is ``lev(n) = 2n - (L - 1)``. Layer l works on row r = 4 - l. For a
parent path, which has chosen levels for the rows below r in detection order, the target of row r is
``t = (z_r << S) - sum over j > r of R[r][j] x lev(j)``, complex and exact.

On each axis, with Rd = R[r][r] and inv = inv[r]:

* the centre in lattice units with two fraction bits is ``cf = (t * inv) >>> 22``,
* the nearest level is ``n0 = clamp((cf + ((L - 1) << 2) + 4) >>> 3, 0, L - 1)``,
* the direction is +1 when ``cf >= lev(n0) << 2`` and -1 otherwise,
* the ranked levels are n0, n0 + dir, n0 - dir, n0 + 2 dir, n0 - 2 dir and so on, skipping indices
  outside 0 to L - 1, and the first min(L, 4) of them are kept,
* the distance of rank k is ``d[k] = (e' * e') >> 2`` with ``e = t - Rd * lev(n_k)`` and
  ``e' = clamp(e >>> S, -511, 511)``. The distance keeps two fraction bits of the
  squared error, because neighbouring 4096-QAM levels lie only about 9 LSB of z apart.

A child of the parent is a pair (a, b) of a real rank and an imaginary rank. Its metric is the
parent's metric plus ``d_re[a] + d_im[b]``, 19 bits at most. A parent hands out its children one at
a time. It keeps a next imaginary rank for each real rank, all starting at 0. Real rank a is open when
a is 0 or rank a - 1 has handed out at least one child. The next child is, among the open ranks with
children left, the one with the least ``d_re[a] + d_im[next b]``, ties to the lower a. This is the
Schnorr-Euchner order over the 4 x 4 neighbourhood of the centre wherever each axis's distances rise
with rank. Because the ranks come from the quantized centre cf, two ranks can be out of distance
order near a midpoint, and a parent then hands out its children slightly out of metric order.

A layer's parents are the previous layer's survivors, numbered in the order they left it. The first
layer has one parent, the root, with metric 0. The frontier starts with the first child of every
parent. Each cycle the entry with the least (metric, parent number) leaves as the next survivor, and
its parent's next child, if it has one, is inserted in order. A layer stops after K_l survivors or
when the frontier is empty. The last layer keeps only its first survivor.

The decision on sorted column k goes to stream perm[k], as the index ``(n_im << S) | n_re`` and the
gain ``min(255, R[k][k] >> 3)``.

Tracker
~~~~~~~

The tracker rebuilds the tone's channel by running the 16 angles backwards on R. It starts from
``B = R << 6``, zero below the diagonal, and for a from 15 down to 0 applies the inverse rotation of
angle a to the rows that the angle touched, in every column. Then ``Hs[r][k] = sat(rnd(B[r][k], 4), 14)``
and ``H[r][perm[k]] = Hs[r][k]``, 14-bit parts with two fraction bits. The rounding offset of 8 is
added inside the gain sum of the last inverse rotation of the element, as 64 more in the offset.

With the decided levels x_s of each stream and the tone's tracking step, the LMS correction is
``e_r = y_r - ((sum over s of H[r][s] x_s) >>> (S + 2))`` and
``H'[r][s] = sat(H[r][s] + (rnd(e_r conj(x_s), S + step) << 2), 14)``. The QR unit then runs the
sorted QR of H' with the stored order and writes the new word, unless every rounded correction of
the update is zero. Such an update keeps the stored word (see Round trip of a refresh), and it
still counts in UPDATES. The LMS finds it from the doubled, shifted sum, which is 0 or -1 exactly
when a correction rounds to zero. The QR follows the stored records (see CORDIC) only when no
correction is a whole LSB before its rounding, that is when both parts of every
``(e_r conj(x_s)) >>> (S + step)`` are 0 or -1. The error e_r keeps the floor,
because the received samples are ``(H x lev) >>> S`` (see :doc:`interface`) and e_r is then exactly
zero for the true channel. The correction is in whole LSBs, and its rounding bit enters as the carry
of the sum with H[r][s].

The update of row r scales its error by about ``1 - (sum over s of |x_s|^2) / 2^(2S + step)``. From
step 2 up the factor stays between -1 and 1 for every set of levels at every constellation, so
without rounding an update would never make the error of a row larger. At step 1 the outer
4096-QAM points give up to -2.9, and at step 0 every constellation from 16-QAM up exceeds -1.

The rounding leaves a static channel without a fixed point at low steps. Even where the stored
channel is right to a fraction of an LSB, e_r is the difference of two floors and can be one or two
LSB, and at steps 2 and 3 such an error times an outer level rounds to a correction of one LSB in a
part that was right. The stored channel then wanders by several LSB. At 4096-QAM, whose neighbouring
levels lie 25 to 31 LSB apart in y, that can decide tones wrongly. ``model/tracker_drift.py``
measures this with each channel refreshed after every noise-free symbol from its own decisions, on
channels of the three sizes of "Round trip of a refresh" (plan, large and full scale):

============= ======== ============ ================= ================ ================ ===============
Constellation Step     Size         Channels, symbols Channels with    Channels never   Worst part off
                                                      wrong tones      written          (LSB)
============= ======== ============ ================= ================ ================ ===============
4096-QAM      4        plan         500, 4,000        0                500              3
4096-QAM      4        large        500, 4,000        0                447              4
4096-QAM      4        full scale   500, 4,000        0                470              4
4096-QAM      5, 6, 8,  large, full 100, 4,000        0                all              4
              15
1024-QAM to   4        large, full  100, 2,000        0                90 to 100        4
BPSK
4096-QAM      2, 3     plan         200, 4,000        0                0 and 37         8 and 3
4096-QAM      2, 3     full scale   200, 4,000        0                0 and 4          14 and 10
1024-QAM,     2, 3     plan         100, 2,000        0                0 and 23 to 77   7 and 3
256-QAM,
16-QAM
4096-QAM      1        plan         100, 1,000        12               0                269
1024-QAM      1        plan         100, 1,000        0                0                10
16-QAM        0        plan         100, 1,000        100              0                3,046
QPSK          0        plan         100, 1,000        0                0                132
============= ======== ============ ================= ================ ================ ===============

The worst part counts the trained word as well as every written one. The same runs with the
records derived again on every write (``--variants release-1.4``) wrote 257 of 500 large channels
at step 4 and 4096-QAM and took them up to 17 LSB away. Steps 2 and 3 at 4096-QAM decided no tone wrongly in 400
channels, where that variant had walked 7 and 6 of 2,000 away. The runs are too short to show a
rate that low, so the interface does not list these steps as holding. With a large part off, the
errors of steps 0 and 1 grow once decisions go wrong, so these steps lose the channel rather than
wander.

A written update with a correction of a whole LSB derives its records from the signs, as every
write of release 1.4 did, so a channel that really changes moves the records on. With every part of
100 channels moving by a random walk of 0.5 LSB per symbol (``--drift 0.5``, 300 symbols), step 4
at 4096-QAM decides 4,227 tones wrongly, against 3,143 with the records derived again on every write
and 5,263 with the window alone (``--variants window-only``), and step 2 decides 91, against 165
and 638. At 16-QAM and step 2 none decides a tone wrongly. On a static channel with Gaussian noise
of 3 LSB per part (``--noise 3``, 200 channels of the plan's size, 2,000 symbols), step 4 at
4096-QAM decides 178 tones wrongly, against 3,620 and 160, and the trained word without refresh 59.
The interface gives the turns per symbol that the refresh follows, measured with ``--turn``.

The interface lists the steps that held (see :doc:`interface`).

Units
-----

The sorted QR unit has six CORDIC lanes. Each lane takes a whole vectoring or rotation per cycle and
runs one micro-rotation per pipeline stage, so a result is ready eleven cycles after issue. A
rotation issued the cycle after the vectoring of its angle takes the directions straight from that
lane. The QR of one channel is 64 operations and the reverse replay 64 inverse rotations, and both
follow fixed schedules. The schedules are tables in ``rtl/mdet_qr_schedule.vh``, written by
``model/qr_schedule.py``, which places each operation at the first lane and cycle where its
operands are ready. Each job moves one age further every 12-cycle slot, so the unit holds several
channels at once and takes one new job per slot. Training comes first, then tracker updates, then
rebuilds. Six lanes give 72 operation slots per tone slot against the 64 that a channel needs. The
first budget's 16 lanes of three or four micro-rotations would have given only 192 lane-cycles against the
208 that one channel takes.

The rotation unit replays the record on y in the eight levels below. It has one datapath of four
lanes that loops back on itself and takes four cycles per level, three micro-rotations per stage
and the last micro-rotation with the gain. Up to three tones share the loop in turn. A level of four
micro-rotations per cycle did not fit the clock in synthesis, so the replay takes 32 cycles plus
three to load and deliver, against the 28 of the first budget. A version that merged two or three
micro-rotations into one sum was smaller and faster, but the equivalence proof could not decide its
sums, so the plain stages stay.

Each layer unit keeps, per parent, one frontier entry for each open real rank, keyed by (metric,
parent number, rank), so a pop inserts at most two entries. The least entry is then exactly the
least next child over all parents. The table of the head parent is held in registers, so the
one-cycle loop only compares, picks and shifts. A parent's table lives in a slot that is reused as
soon as no reachable entry refers to it, so one set of tables serves two overlapping tones. The
targets of the next row are rebuilt after ranking from z, R and the path with small products.

Latency
-------

The latency runs from the cycle that takes a data tone's beat to the rise of ``dec_valid``. The
table gives the measured figures at the three survivor counts. The bench runs at K = 8, and the
search's unit bench gives the other two.

========================================= ====== ======= =======
Stage                                     K = 8  K = 10  K = 12
========================================= ====== ======= =======
input register and store read             3      3       3
rotation unit, word to search             35     35      35
layer 1, K children of the root           12     14      16
layer 2                                   12     14      16
layer 3                                   8      9       10
layer 4, best leaf                        5      5       5
output register                           1      1       1
total (requirement 80, target 76)         76     81      86
========================================= ====== ======= =======

The bench's sustained workload, run on the RTL with ``SURVIVORS`` set to 10 and to 12 and the model's
expectations made at the same K (run r20, outside CI), takes one tone every 12 cycles at all three
counts, so throughput holds across the range. Its latencies are the table's 81 and 86 cycles.

Only K = 8 meets the requirement. K = 8 is also the size nearest the planned cell count (see
"Size"), so ``SURVIVORS`` is 8, with survivor counts 8, 8, 4 and 1.

Size
----

The first budget, and the cells of each unit in synthesis at K = 8 before scan insertion (flow
run r16 of ``runs/``: flat synthesis at high effort, with clock gates on shared enables):

============== ======= ======== ===================================================
Unit           Budget  Measured Main contents
============== ======= ======== ===================================================
input stage    1,500   1,628    framing, credits, 384-bit training register
store control  1,500   1,687    bank multiplexers, 384-bit read register
sorted QR unit 18,000  40,730   six lanes, norms, about 10,000 bits of jobs in flight
rotation unit  7,000   26,003   four-lane loop of 40 micro-rotations, tone fields
layer units    18,000  63,809   per-parent tables, frontiers, rank and distance units
output stage   1,500   1,652    queue of eight 81-bit entries
tracker        4,000   9,452    four 448-bit landing buffers, LMS products, queue control
ring node      2,000   2,534    registers, crossings, counters
top level              965      reset synchronizers, unit clock gates, wiring buffers
total          53,500  148,460
============== ======= ======== ===================================================

The budget counted the arithmetic but not the state. An ASAP7 flip-flop has no enable and only an
inverted output, so every stored bit costs a flip-flop and an inverter, and one that holds its
value also a multiplexer; the design holds about 33,000 bits. Synthesis turns shared enables into
clock gates, which removes most of the multiplexers (run r14). Keeping the unit borders for a
unit-by-unit equivalence proof cost 15% more cells, so synthesis is flat. The size limit of the
specification is 150,000 cells, buffers and ties aside; r16 holds about 146,500.

Floorplan
---------

The block is flat. At about 50,000 cells and 15 macros one sign-off run fits the machine, and a
partition would cut the 384-bit word and share the single pin edge.

The macros take 12 x 1,404.5 + 2 x 702.2 + 351.1 = 18,610 um2. About 53,500 cells at 0.12 um2 each
plus 15% for scan, the tree and repair give about 7,400 um2 of cells. At 54% utilization the core is
about 48,200 um2, which at 2:1 is about 310 by 155 um. The outline is recomputed from the first
synthesis and set in the floorplan script. The layout grows the logic by 24% where 15% was planned
(22,863 um2 after synthesis, 27,167 um2 in run r28, 30,029 um2 in release 1.0), so the frozen
outline ends at 54.2% utilization.

The channel store is one row of twelve upright ``fakeram_256x128`` along the north edge. A macro has
all its pins on its left edge, so the macros stand in facing pairs, the west one mirrored, with a pin
channel of about 10 um between them and a small gap back to back. The row is ordered by word slice:
slice 0 of banks 0 to 3 at the west end, then slice 1, then slice 2. Each 128-bit slice of all four
banks then sits in two adjacent pairs and the bank multiplexer stays local. The tracker buffer sits
below the east end of the store row with its pins facing west. The band of about 70 um below the
macros holds the logic. From west to east it holds the input stage and the rotation unit under
slices 0 and 1, the layer units ending above the decision pins, the output stage at the decision
pins, then the QR unit and the tracker under slice 2 and the tracker buffer, and the ring node at
the ring pins. The macros block M1 to M4 only, so M5 to M7 route over them.

All pins sit on the south edge, west to east in the baseband spine's order: the tone group, then
``clk`` and ``rst_n``, then the decision group, then the ring group, then the test pins. Within a bus
the bits go streams 0 to 3, I before Q, LSB first. The pin-order file ``flow/mdet.pins`` is written
from this order.

Clocks and resets
-----------------

``clk`` runs at 1,120 MHz (0.8928 ns) in the functional mode. ``ring_clk`` runs at 100 MHz and is
asynchronous to ``clk``. In the scan shift mode both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` at 1, and every flip-flop but the reset synchronizers is on a chain of its own clock.
There is no capture mode of its own.

Each domain has a plain two-stage reset synchronizer, without an asynchronous clear, so that its
reset asserts and releases on the clock. An asynchronous assertion would reach the synchronous port
outputs and the clock gate enables inside a cycle: ``tone_ready`` could fall inside the spine's setup
window, and a gate could pass a runt pulse. Its flip-flops are the only registers off the scan chains.
All other registers use a synchronous reset from it, because the ASAP7 scan flip-flops have no
asynchronous reset. Every clock gate is enabled while its domain is in reset, so gated registers see clock edges
during reset. In ``test_mode`` the synchronizer's output is replaced by the pin.

The ``clk`` root enters at the middle of the south edge. The port registers hang on a balanced,
ungated branch. The SRAM clock pins sit at the top of each macro's pin edge, about 84 um from the
logic band, so they are sinks of their own branch with a buffer at the top of each pin channel,
balanced to arrive 30 to 50 ps before the register mean. That keeps hold into the SRAM inputs near
the 50 ps that the SRAMs need, and the read paths can afford it. The lead is taken midway between
the slow and the fast corner, the same midway arrival that the port budgets count from. It shrinks
with the corner's delays, to about 65% at FF, and the fifteen pins spread over about 15 ps, so no
tree holds a 20 ps window at both corners at once. Each pin channel's cluster is therefore aimed
at 40 ps midway, by the middle of its pins: delay buffers are added at the start of its chain while
it leads by more, one that takes it past 40 ps is taken out again, and the first buffer is then
sized down for the remainder. Routing takes a few ps of that lead back (about 6 ps in run r30), so
the routed ECO sizes a cluster's first buffer again on the extracted wires where one of its pins
lies outside the window less 1 ps. In run r32 the pins lead by 31.1 to 41.6 ps midway.

The tree builder balances the tree behind each clock gate. Where an SRAM branch has to start earlier,
its unit gate is clocked from a net nearer the root, through a buffer at the tap so that the tap
net's other branches keep their arrival, and the gate's registers are padded back to the mean of the
other branches. The pads are added while the gate's registers arrive before that mean, and the last
one is sized down for the remainder. The registers are counted through the unit's own clock gates,
whose clock pins arrive about 30 ps before their registers, and the moved ones are left out of the
mean they are padded to. Counted at the gates, the store's registers ended 28 ps after the others on
a tree of BUFx8 and BUFx12 cells (run r28). The tracker's and the store's gates are clocked so from the ``clk`` port itself, so
their 3,750 registers share no clock path with the other units. A path between them and another unit
sees the whole latency unshared, about 490 ps at FF, with the 5% derate on each side (run r24).
A pad's delay is the cell's own and survives extraction, while the other branches' wire delay
shrinks with it, so the routed ECO takes pads beyond the first out of a moved gate's chain while
that brings its registers nearer the others' mean at SS. In run r32 the store's registers had ended
19.9 ps after that mean on the routed wires, and paths from them to the rotation unit saw 47.2 ps of
skew against setup; with one pad out of each chain they ended 2.7 ps and the tracker's 8.6 ps
before it, and the worst path saw 36.1 ps.

Skew takes from a path's slack only as the difference between the path's own capture and launch
clocks, in the direction that works against its check: capture early for setup, late for hold. The
bound of 5% of the period (44.6 ps at 1,120 MHz, 43.1 ps at 1,160 MHz) is therefore held on every
timed register path of ``clk`` at each corner, with the midway arrivals, and the spread over all
flip-flops is only reported. In run r20 that spread is 55.1 ps at SS, but its earliest registers (the
rotation unit's) and its latest (the tracker's LMS elements) share no path. The worst skew that a
path sees is 40.8 ps against setup and 39.1 ps against hold at SS, between the tracker and the
rotation unit, and 25.1 and 23.6 ps at FF. With the placement's wire estimates the gated branches'
mean arrivals lie within 11 ps of each other after the tree's repair, the store's 389 registers
aside, but the extracted wires spread them over 26 ps (the search and rotation units early, the
tracker late), and the spread inside each branch reaches 34 ps. Every path is timed with propagated
clocks, so this skew is also in the sign-off's slack. Each unit has a clock gate with a
test enable. The input stage's gate is held open: its enable would come from ``tone_valid`` and have
to reach a gate near the root of the tree within the port budget. The ring domain has its own small
tree.

mdet is one flat level, so there is no hierarchy to time flat and no IR budget to share between
levels.

Scan chains
-----------

The flip-flops are swapped for scan flip-flops after the floorplan and stitched by place after
global placement, so that placement sees the scan wires. Once the trees stand, the clock tree stage
stitches the chains again in the order of the trees. It walks each clock's tree depth first from
the clock pin and takes the nearest flip-flop or branch each time, so consecutive flip-flops share a
leaf net or the nearest clock gate. The order of ``clk`` is cut into 15 chains of equal count, and
each chain takes the scan ports nearest its centre along the south edge and runs from its end nearer
``scan_in``. The ring domain keeps a chain of its own, and no chain ends on the first stage of a
synchronizer. The stitch by place joined flip-flops of different unit branches in 1,887 hops. Their
two clock paths then split at the root, and the shift mode's hold sees the unshared latency with its
derate. Before the restitch 2,919 scan inputs missed hold at FF, and after it 7 do (run r24 and the
release 1.1 build). The stage writes the chain order to ``scan_chains_tree.tsv`` beside the layout,
and the final layout check follows every chain through the netlist from it.

Power
-----

Signals use M1 to M7, and M8 and M9 carry power only. The grid has M1 and M2 rails, M5 and M6
straps, and an M8 and M9 mesh, with macro grids joining the SRAMs' M4 pins.

The logic is estimated at about 45 mW and the macros at 40.5 mW (3 mW per 256x128 and 1.5 mW per
smaller macro, the requirements' estimates), about 1.8 W/mm2 overall and 2.4 W/mm2 in the logic
band. The static drop limit is 3% per rail. The supply comes from flip-chip bumps about 50 um apart
per rail. Each bump is modelled as source points along the M9 straps under its 16 um pad, because
one source point per bump overstates the drop of a thin M9 (design review item DR-10). The M8 and M9
mesh is sized for the band's density at 1,160 MHz before the floorplan is frozen, since the ECO
cannot change the grid.

The clock tree draws more than a quarter of the cells' power. In a build of the 1.1 flow (run r25)
the tree builder's 2,211 BUFx12 cells draw 28.9 mW and the clock gates 5.4 mW at TT on the workload,
against 29.1 mW for the flip-flops and 24.3 mW for the rest of the logic. The 6,942 hold buffers
draw 0.25 mW, because their nets switch only with the data. A tree of BUFx8 and BUFx12 cells cut
the clock network's power by a third in that run, but broke the skew bound on the store's padded
branch. The padding had counted the wrong registers, and once it counted the right ones the tree of
BUFx8 and BUFx12 cells kept the bound (run r28). The tree builder now takes both cells, and the clock
network draws 20.7 mW after the tree at SS with placement wires, against 33.5 mW for BUFx12 alone.

Timing
------

Setup carries 25 ps of uncertainty and 5% OCV, and the SRAMs, which have only a typical view, 10%.
Hold carries 8 ps. The tone inputs have 40% of the period (357 ps at 1,120 MHz), the decision
outputs 50% (446 ps), and the ring ports 4.5 ns each way. The riskiest paths are the frontier loop,
the SRAM read data (218 ps clock to output before derate), the CORDIC stages of three or four
micro-rotations a cycle, the metric squares and the 384-bit word crossing the row. LVT is the base
flavour. Timing repair after scan stitching may use SLVT cells, and the flow stops if they pass 20%
of the cells at 1,120 MHz, so the 1,160 MHz ECO has room under the 32% cap. Repair aims 30 ps beyond
zero slack for the same reason. At detailed placement with ideal clocks (run r16), the worst setup
slack is +37.1 ps with 17.3% SLVT; after routing the flow's own timing gives +20.3 ps at SS and
+2.1 ps of hold, with 19.5% SLVT.

Timing margins
--------------

Hold carries 8 ps of uncertainty in both modes, and the sign-off needs zero slack on top of it. On
the routed layout of release 1.0 the flow's own timing read +12.0 ps of hold at FF and the sign-off
+7.9 ps, so the sign-off's extraction reads hold about 4 ps below the flow's. The routed ECO repairs
hold on the extracted wires to 12 ps past the requirement, which covers those 4 ps twice over.

The earlier repairs need only keep that ECO small. From the clock tree stage's placement estimates to
the routed wires, the hold slack of an end moved by a median of +0.35 ps in release 1.0. 5% of the
ends lost more than 4.1 ps, and 1% more than 7.7 ps (run r24). The clock tree stage therefore aims
4 ps past the requirement, and the repair after global routing, whose wire estimates are close to
the routed ones, aims 10 ps. The routed ECO then takes the ends that routing left under 12 ps, about
1,150 in release 1.0.

Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which the barred list keeps from every
other step, as the stock platform bars every xp cell. Their pins have the shape and place of
BUFx2's. HB4xp67 delays about 30 ps at FF on the area of a BUFx4, against 12 ps for a BUFx2, and the
routed layouts of run r25 took them without a router violation. In release 1.0, 6,880 of the 18,882
hold buffers drove another hold buffer.

Setup repair after global routing changes only the cells on failing paths. In release 1.0 it sized
every cell there, 33,524 in all, took 21,576 of them to another threshold voltage, and so broke hold
at 579 ends that the clock tree stage had met. Their repair took 3,916 hold buffers.

1,160 MHz revision
------------------

The later stepping runs ``clk`` at 1,160 MHz, 862.0 ps on the 0.1 ps grid. The RTL, the netlist's
function, the floorplan, the macro and cell placement, the pins and the clock tree stay as they are
in the 1,120 MHz layout. The revision is made by scripted ECO rounds on the routed database of the
base (``eco/``). Together the rounds may add or move at most 3% of the instances, and may change
any cell's size or threshold voltage. The tone and decision budgets keep their percentages, 345 ps
and 431 ps, and the SLVT cap of 32% and the drop limit stay.

The functional constraints take the period from the environment variable ``CORE_PERIOD`` (ps), so
that both revisions share one SDC. ``make eco-1160`` runs the rounds on ``build/flow``'s final
database and writes their views to ``build/eco1160/round1/``.

Round 1 (``eco/1160_round1.tcl``) works in this order:

#. The clock tree's buffers and gates are marked don't-touch, and every cell is locked in place.
#. For every end short of 10 ps of setup slack at SS, the LVT cells on its worst path are swapped
   for their SLVT twins. A twin has the same outline and pins, so the cell keeps its place and its
   wires. This is repeated until no end is short or no LVT cell is left on the short paths.
#. What is left is repaired with sizes that keep the footprint and with buffers in free sites.
#. Hold is repaired at FF to 12 ps, as in the base's own ECO stage.
#. New cells are legalized with all others locked, and only the nets on their pins and on resized
   cells are routed again. A threshold swap keeps its nets' wires.

The round stops on SLVT over 32%, on more than 3% of the start's instances added or moved, on a
moved start cell, on a router or antenna violation, and on a setup, hold, slew or capacitance miss
in the flow's own timing. Its netlist is proved equal to the frozen final netlist of the base
(``make equivalence-1160``), and it is signed off with ``signoff/mdet_1160.toml``, whose frozen
table holds the ports, the logic, the clock tree, the placement, the pins, their order and the
outline to the base layout's DEF. The figures of each round are in the run records.
