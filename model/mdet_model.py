#!/usr/bin/env python3
# mdet reference model

import argparse
import sys
from pathlib import Path

SURVIVORS = 8
TONES = 1024

RECIPROCAL_LIMIT = (1 << 20) - 1
RESET_CONFIG = 0x143
CORDIC_STEPS = 10

# Fraction bits: QR unit and tracker (20-bit values), rotation unit (18-bit values), rebuilt channel
QR_FRACTION = 6
REPLAY_FRACTION = 4
CHANNEL_FRACTION = 2

# Norm margin per rank of the stored order, for the sort of a tracker update
ORDER_MARGIN = 256

# A tracker update whose corrections all round to zero keeps the stored word
KEEP_UNCORRECTED = True

# Half-width of the window in which a tracker update's vectoring keeps a stored direction (QR units,
# 2 LSB of R at six fraction bits); None turns the rule off
KEEP_WINDOW = 128

# Least value, in QR units, of the other coordinate for which the window keeps a stored quadrant or direction in the
# vectoring that gives a diagonal element, so that a kept step cannot take x below zero (4 LSB of R); None drops
# the bound
KEEP_LEAST = 256

# Only an update whose every correction is below one LSB before its rounding keeps the stored records
KEEP_GATED = True

# Levels per axis (real, imaginary) per constellation code, code 7 taken as 6
CONSTELLATION_LEVELS = {
    0: (2, 1),
    1: (2, 2),
    2: (4, 4),
    3: (8, 8),
    4: (16, 16),
    5: (32, 32),
    6: (64, 64),
    7: (64, 64),
}

# Angle schedule: (column, row, second row or None for a phase rotation)
SCHEDULE = (
    (0, 0, None),
    (0, 1, None),
    (0, 2, None),
    (0, 3, None),
    (0, 0, 1),
    (0, 2, 3),
    (0, 0, 2),
    (1, 1, None),
    (1, 2, None),
    (1, 3, None),
    (1, 1, 3),
    (1, 1, 2),
    (2, 2, None),
    (2, 3, None),
    (2, 2, 3),
    (3, 3, None),
)

# Off-diagonal entries of R in word order
OFF_DIAGONAL = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def round_shift(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# CORDIC


def value_width(fraction):
    return 14 + fraction


def compensate(value, fraction):
    scaled = (value << 2) + value - (value >> 3) - (value >> 6) - (value >> 9) + (value >> 11) + (value >> 13)
    return saturate((scaled + 3) >> 3, value_width(fraction))


def near_zero(value, other, bounded):
    """True when value lies in the window of the stored-record rule, below KEEP_WINDOW in magnitude, and, in
    a bounded vectoring, other, the coordinate that the kept step adds to or takes from, is at least
    KEEP_LEAST."""
    return abs(value) < KEEP_WINDOW and (not bounded or KEEP_LEAST is None or other >= KEEP_LEAST)


def cordic_vector(x, y, fraction, stored=None, bounded=False):
    """Vectoring; returns x, y and the 11-bit angle record (q << 10 | d). A tracker update passes the
    stored record of the angle: while the directions taken so far equal the stored ones, a quadrant or
    direction that differs from the stored one is replaced by the stored one when the value that
    decides it (x for the quadrant, y for a direction) lies in the window. In the vectoring that gives a
    diagonal element (bounded), the other coordinate (|y| for the quadrant, x for a direction) must also
    be large enough that x stays positive."""
    quadrant = 1 if x < 0 else 0
    following = stored is not None
    if following and quadrant != stored >> 10 and near_zero(x, abs(y), bounded):
        quadrant = stored >> 10
    following = following and quadrant == stored >> 10
    if quadrant:
        x, y = -x, -y
    directions = 0
    for i in range(CORDIC_STEPS):
        direction = 1 if y >= 0 else 0
        if following:
            kept = (stored >> i) & 1
            if direction != kept and near_zero(y, x, bounded):
                direction = kept
            following = direction == kept
        if direction:
            directions |= 1 << i
            x, y = x + (y >> i), y - (x >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
    return compensate(x, fraction), compensate(y, fraction), (quadrant << 10) | directions


def cordic_rotate(u, v, angle, fraction):
    if angle >> 10:
        u, v = -u, -v
    for i in range(CORDIC_STEPS):
        if (angle >> i) & 1:
            u, v = u + (v >> i), v - (u >> i)
        else:
            u, v = u - (v >> i), v + (u >> i)
    return compensate(u, fraction), compensate(v, fraction)


def cordic_inverse(u, v, angle, fraction):
    for i in range(CORDIC_STEPS):
        if (angle >> i) & 1:
            u, v = u - (v >> i), v + (u >> i)
        else:
            u, v = u + (v >> i), v - (u >> i)
    if angle >> 10:
        u, v = -u, -v
    return compensate(u, fraction), compensate(v, fraction)


# Sorted QR

# The last angle of each column, whose vectoring gives the diagonal element
DIAGONAL_ANGLES = tuple(max(a for a, (column, _, _) in enumerate(SCHEDULE) if column == k) for k in range(4))


class ChannelWord:
    """Unpacked channel word: R (12-bit), 16 angle records, column order."""

    def __init__(self, r_re, r_im, angles, order):
        self.r_re = r_re
        self.r_im = r_im
        self.angles = angles
        self.order = order

    def diagonal(self, k):
        return self.r_re[k][k]


def column_norms(h_re, h_im):
    return [sum((h_re[r][c] >> 4) ** 2 + (h_im[r][c] >> 4) ** 2 for r in range(4)) for c in range(4)]


def column_order(norms, previous=None):
    if previous is not None:
        norms = [norms[c] + ORDER_MARGIN * previous.index(c) for c in range(4)]
    return sorted(range(4), key=lambda c: (norms[c], c))


def rotate_phase(a_re, a_im, row, column, stored=None, bounded=False):
    x, _, angle = cordic_vector(a_re[row][column], a_im[row][column], QR_FRACTION, stored, bounded)
    a_re[row][column] = x
    a_im[row][column] = 0
    for j in range(column + 1, 4):
        a_re[row][j], a_im[row][j] = cordic_rotate(a_re[row][j], a_im[row][j], angle, QR_FRACTION)
    return angle


def rotate_givens(a_re, a_im, upper, lower, column, stored=None, bounded=False):
    x, _, angle = cordic_vector(a_re[upper][column], a_re[lower][column], QR_FRACTION, stored, bounded)
    a_re[upper][column] = x
    a_re[lower][column] = 0
    a_im[lower][column] = 0
    for j in range(column + 1, 4):
        a_re[upper][j], a_re[lower][j] = cordic_rotate(a_re[upper][j], a_re[lower][j], angle, QR_FRACTION)
        a_im[upper][j], a_im[lower][j] = cordic_rotate(a_im[upper][j], a_im[lower][j], angle, QR_FRACTION)
    return angle


def sorted_qr(h_re, h_im, fraction=0, stored=None, follow=True):
    """Sorted QR of a 4x4 complex channel h[row][column] with 12 integer bits and the given fraction bits. A
    tracker update passes the stored word: its order weighs in the sort, and when follow is set and the
    update keeps that order, each vectoring keeps the stored record near its decision boundaries."""
    previous = None if stored is None else stored.order
    order = column_order(column_norms([[v >> fraction for v in row] for row in h_re],
                                      [[v >> fraction for v in row] for row in h_im]), previous)
    records = None
    if stored is not None and follow and order == stored.order and KEEP_WINDOW is not None:
        records = stored.angles

    # scale the sorted columns into the internal width
    a_re = [[h_re[r][order[k]] << (QR_FRACTION - fraction) for k in range(4)] for r in range(4)]
    a_im = [[h_im[r][order[k]] << (QR_FRACTION - fraction) for k in range(4)] for r in range(4)]

    # run the angle schedule
    angles = []
    for column, row, lower in SCHEDULE:
        kept = None if records is None else records[len(angles)]
        bounded = len(angles) in DIAGONAL_ANGLES
        if lower is None:
            angles.append(rotate_phase(a_re, a_im, row, column, kept, bounded))
        else:
            angles.append(rotate_givens(a_re, a_im, row, lower, column, kept, bounded))

    # round R to 12 bits
    r_re = [[0] * 4 for _ in range(4)]
    r_im = [[0] * 4 for _ in range(4)]
    for k in range(4):
        r_re[k][k] = saturate(round_shift(a_re[k][k], QR_FRACTION), 12)
        for j in range(k + 1, 4):
            r_re[k][j] = saturate(round_shift(a_re[k][j], QR_FRACTION), 12)
            r_im[k][j] = saturate(round_shift(a_im[k][j], QR_FRACTION), 12)
    return ChannelWord(r_re, r_im, angles, order)


# Channel word packing


def order_code(order):
    rest = sorted(c for c in range(4) if c != order[0])
    rank1 = rest.index(order[1])
    rest.remove(order[1])
    rank2 = rest.index(order[2])
    return order[0] * 6 + rank1 * 2 + rank2


def order_from_code(code):
    first = code // 6
    rest = sorted(c for c in range(4) if c != first)
    second = rest.pop((code % 6) // 2)
    third = rest.pop(code % 2)
    return [first, second, third, rest[0]]


def pack_word(word):
    value = 0
    for k in range(4):
        value |= (word.r_re[k][k] & 0xFFF) << (12 * k)
    for n, (k, j) in enumerate(OFF_DIAGONAL):
        value |= (word.r_re[k][j] & 0xFFF) << (48 + 24 * n)
        value |= (word.r_im[k][j] & 0xFFF) << (60 + 24 * n)
    for a, angle in enumerate(word.angles):
        value |= angle << (192 + 11 * a)
    value |= order_code(word.order) << 368
    return value


def unpack_word(value):
    r_re = [[0] * 4 for _ in range(4)]
    r_im = [[0] * 4 for _ in range(4)]
    for k in range(4):
        r_re[k][k] = signed(value >> (12 * k), 12)
    for n, (k, j) in enumerate(OFF_DIAGONAL):
        r_re[k][j] = signed(value >> (48 + 24 * n), 12)
        r_im[k][j] = signed(value >> (60 + 24 * n), 12)
    angles = [(value >> (192 + 11 * a)) & 0x7FF for a in range(16)]
    order = order_from_code((value >> 368) & 0x1F)
    return ChannelWord(r_re, r_im, angles, order)


# Replay on y and reciprocals


def replay(word, y_re, y_im):
    """Apply the recorded angles to y; returns z (12-bit complex, per row)."""
    u_re = [v << REPLAY_FRACTION for v in y_re]
    u_im = [v << REPLAY_FRACTION for v in y_im]
    for (column, row, lower), angle in zip(SCHEDULE, word.angles):
        if lower is None:
            u_re[row], u_im[row] = cordic_rotate(u_re[row], u_im[row], angle, REPLAY_FRACTION)
        else:
            u_re[row], u_re[lower] = cordic_rotate(u_re[row], u_re[lower], angle, REPLAY_FRACTION)
            u_im[row], u_im[lower] = cordic_rotate(u_im[row], u_im[lower], angle, REPLAY_FRACTION)
    z_re = [saturate(round_shift(v, REPLAY_FRACTION), 12) for v in u_re]
    z_im = [saturate(round_shift(v, REPLAY_FRACTION), 12) for v in u_im]
    return z_re, z_im


def reciprocals(word):
    result = []
    for k in range(4):
        diagonal = word.diagonal(k)
        result.append(min(RECIPROCAL_LIMIT, (1 << 24) // diagonal) if diagonal > 0 else RECIPROCAL_LIMIT)
    return result


# Search


def level(n, levels):
    return 2 * n - (levels - 1)


def axis_shift(constellation):
    return CONSTELLATION_LEVELS[constellation][0].bit_length() - 1


def rank_axis(target, diagonal, inverse, levels, shift):
    """Schnorr-Euchner ranking of one axis; returns level indices and distances."""
    centre = (target * inverse) >> 22
    nearest = clamp((centre + ((levels - 1) << 2) + 4) >> 3, 0, levels - 1)
    direction = 1 if centre >= (level(nearest, levels) << 2) else -1
    count = min(levels, 4)
    ranked = [nearest]
    step = 1
    while len(ranked) < count:
        for candidate in (nearest + step * direction, nearest - step * direction):
            if 0 <= candidate < levels and len(ranked) < count:
                ranked.append(candidate)
        step += 1
    distances = []
    for n in ranked:
        error = clamp((target - diagonal * level(n, levels)) >> shift, -511, 511)
        distances.append((error * error) >> 2)
    return ranked, distances


class Candidate:
    """A partial path: metric and the (n_re, n_im) chosen for rows row..3."""

    def __init__(self, metric, levels, parent):
        self.metric = metric
        self.levels = levels
        self.parent = parent


class ChildGenerator:
    """On-demand children of one parent in the order of the hardware generator."""

    def __init__(self, parent, real_ranked, real_distances, imag_ranked, imag_distances):
        self.parent = parent
        self.real_ranked = real_ranked
        self.real_distances = real_distances
        self.imag_ranked = imag_ranked
        self.imag_distances = imag_distances
        self.next_imag = [0] * len(real_ranked)

    def next_child(self, number):
        best = None
        best_cost = 0
        for a in range(len(self.real_ranked)):
            if a > 0 and self.next_imag[a - 1] < 1:
                break
            b = self.next_imag[a]
            if b >= len(self.imag_ranked):
                continue
            cost = self.real_distances[a] + self.imag_distances[b]
            if best is None or cost < best_cost:
                best = a
                best_cost = cost
        if best is None:
            return None
        b = self.next_imag[best]
        self.next_imag[best] += 1
        choice = (self.real_ranked[best], self.imag_ranked[b])
        return Candidate(self.parent.metric + best_cost, (choice,) + self.parent.levels, number)


def cancelled_target(row, path, z_re, z_im, word, real_levels, imag_levels, shift):
    target_re = z_re[row] << shift
    target_im = z_im[row] << shift
    for offset, (n_re, n_im) in enumerate(path.levels):
        j = row + 1 + offset
        x_re = level(n_re, real_levels)
        x_im = level(n_im, imag_levels)
        target_re -= word.r_re[row][j] * x_re - word.r_im[row][j] * x_im
        target_im -= word.r_re[row][j] * x_im + word.r_im[row][j] * x_re
    return target_re, target_im


def expand_parent(row, parent, number, z_re, z_im, word, inverse, constellation):
    real_levels, imag_levels = CONSTELLATION_LEVELS[constellation]
    shift = axis_shift(constellation)
    target_re, target_im = cancelled_target(row, parent, z_re, z_im, word, real_levels, imag_levels, shift)
    diagonal = word.diagonal(row)
    real_ranked, real_distances = rank_axis(target_re, diagonal, inverse[row], real_levels, shift)
    imag_ranked, imag_distances = rank_axis(target_im, diagonal, inverse[row], imag_levels, shift)
    return ChildGenerator(parent, real_ranked, real_distances, imag_ranked, imag_distances)


def merge_layer(row, parents, count, z_re, z_im, word, inverse, constellation):
    """Pop up to count children of all parents in (metric, parent) order."""
    generators = []
    frontier = {}
    for p, parent in enumerate(parents):
        generator = expand_parent(row, parent, p, z_re, z_im, word, inverse, constellation)
        generators.append(generator)
        frontier[p] = generator.next_child(p)
    survivors = []
    while len(survivors) < count and frontier:
        p = min(frontier, key=lambda number: (frontier[number].metric, number))
        survivors.append(frontier[p])
        child = generators[p].next_child(p)
        if child is None:
            del frontier[p]
        else:
            frontier[p] = child
    return survivors


def survivor_counts(survivors):
    return (survivors, survivors, (survivors + 1) // 2, 1)


def search(z_re, z_im, word, inverse, constellation, survivors=SURVIVORS, trace=None):
    """Four-layer K-best; returns the best leaf's (n_re, n_im) for rows 0..3."""
    parents = [Candidate(0, (), 0)]
    for layer, count in enumerate(survivor_counts(survivors), start=1):
        row = 4 - layer
        parents = merge_layer(row, parents, count, z_re, z_im, word, inverse, constellation)
        if trace is not None:
            trace.append(parents)
    return list(parents[0].levels)


# Decisions


def decide(word, levels, constellation):
    """Stream indices and gains from the best leaf (levels indexed by row)."""
    shift = axis_shift(constellation)
    indices = [0] * 4
    gains = [0] * 4
    for k in range(4):
        n_re, n_im = levels[k]
        stream = word.order[k]
        indices[stream] = (n_im << shift) | n_re
        gains[stream] = min(255, word.diagonal(k) >> 3)
    return indices, gains


def pack_decision(indices, gains):
    value = 0
    for s in range(4):
        value |= (indices[s] & 0xFFF) << (12 * s)
        value |= (gains[s] & 0xFF) << (48 + 8 * s)
    return value


def detect(word_value, y_re, y_im, constellation, survivors=SURVIVORS, trace=None):
    """Rotation unit, four layers and output ordering of one in-range tone."""
    word = unpack_word(word_value)
    z_re, z_im = replay(word, y_re, y_im)
    inverse = reciprocals(word)
    layers = []
    levels = search(z_re, z_im, word, inverse, constellation, survivors, layers)
    indices, gains = decide(word, levels, constellation)
    if trace is not None:
        trace.update(z_re=z_re, z_im=z_im, inverse=inverse, order=word.order, layers=layers)
    return indices, gains


# Tracker


def rebuild(word):
    """Reverse replay on R; returns H[row][stream] as 14-bit parts with CHANNEL_FRACTION fraction bits."""
    b_re = [[word.r_re[r][k] << QR_FRACTION for k in range(4)] for r in range(4)]
    b_im = [[word.r_im[r][k] << QR_FRACTION for k in range(4)] for r in range(4)]
    for a in range(15, -1, -1):
        column, row, lower = SCHEDULE[a]
        angle = word.angles[a]
        for j in range(4):
            if lower is None:
                b_re[row][j], b_im[row][j] = cordic_inverse(b_re[row][j], b_im[row][j], angle, QR_FRACTION)
            else:
                b_re[row][j], b_re[lower][j] = cordic_inverse(b_re[row][j], b_re[lower][j], angle, QR_FRACTION)
                b_im[row][j], b_im[lower][j] = cordic_inverse(b_im[row][j], b_im[lower][j], angle, QR_FRACTION)
    h_re = [[0] * 4 for _ in range(4)]
    h_im = [[0] * 4 for _ in range(4)]
    for r in range(4):
        for k in range(4):
            h_re[r][word.order[k]] = saturate(round_shift(b_re[r][k], QR_FRACTION - CHANNEL_FRACTION), 12 + CHANNEL_FRACTION)
            h_im[r][word.order[k]] = saturate(round_shift(b_im[r][k], QR_FRACTION - CHANNEL_FRACTION), 12 + CHANNEL_FRACTION)
    return h_re, h_im


def index_levels(index, constellation):
    real_levels, imag_levels = CONSTELLATION_LEVELS[constellation]
    shift = axis_shift(constellation)
    n_re = index & (real_levels - 1)
    n_im = (index >> shift) & (imag_levels - 1)
    return level(n_re, real_levels), level(n_im, imag_levels)


def lms_update(h_re, h_im, y_re, y_im, indices, constellation, step):
    """One LMS step on H (CHANNEL_FRACTION fraction bits) from the decided levels; returns the new H, whether
    any rounded correction is nonzero, and whether any correction is a whole LSB or more before its rounding
    (its sum shifted down by S + step is neither 0 nor -1)."""
    shift = axis_shift(constellation)
    x = [index_levels(indices[s], constellation) for s in range(4)]
    new_re = [[0] * 4 for _ in range(4)]
    new_im = [[0] * 4 for _ in range(4)]
    corrected = False
    whole = False
    for r in range(4):
        sum_re = sum(h_re[r][s] * x[s][0] - h_im[r][s] * x[s][1] for s in range(4))
        sum_im = sum(h_re[r][s] * x[s][1] + h_im[r][s] * x[s][0] for s in range(4))
        error_re = y_re[r] - (sum_re >> (shift + CHANNEL_FRACTION))
        error_im = y_im[r] - (sum_im >> (shift + CHANNEL_FRACTION))
        for s in range(4):
            x_re, x_im = x[s]
            sum_re = error_re * x_re + error_im * x_im
            sum_im = error_im * x_re - error_re * x_im
            correction_re = round_shift(sum_re, shift + step)
            correction_im = round_shift(sum_im, shift + step)
            whole |= (sum_re >> (shift + step)) not in (0, -1) or (sum_im >> (shift + step)) not in (0, -1)
            corrected |= correction_re != 0 or correction_im != 0
            new_re[r][s] = saturate(h_re[r][s] + (correction_re << CHANNEL_FRACTION), 12 + CHANNEL_FRACTION)
            new_im[r][s] = saturate(h_im[r][s] + (correction_im << CHANNEL_FRACTION), 12 + CHANNEL_FRACTION)
    return new_re, new_im, corrected, whole


def track(word_value, y_re, y_im, indices, constellation, step, trace=None):
    """Rebuild, LMS and re-QR of one tracked tone; returns the new word. An update whose corrections all
    round to zero keeps the stored word. The QR follows the stored records only when no correction is a
    whole LSB before its rounding."""
    word = unpack_word(word_value)
    h_re, h_im = rebuild(word)
    new_re, new_im, corrected, whole = lms_update(h_re, h_im, y_re, y_im, indices, constellation, step)
    follow = not (whole and KEEP_GATED)
    new_word = word_value
    if corrected or not KEEP_UNCORRECTED:
        new_word = pack_word(sorted_qr(new_re, new_im, CHANNEL_FRACTION, word, follow))
    if trace is not None:
        trace.update(h_re=h_re, h_im=h_im, new_re=new_re, new_im=new_im, corrected=corrected, follow=follow,
                     word=new_word)
    return new_word


# Beat and bus formats


def split_samples(data):
    """Four complex 12-bit samples of a 96-bit beat."""
    re = [signed(data >> (24 * s), 12) for s in range(4)]
    im = [signed(data >> (24 * s + 12), 12) for s in range(4)]
    return re, im


def join_samples(re, im):
    value = 0
    for s in range(4):
        value |= (re[s] & 0xFFF) << (24 * s)
        value |= (im[s] & 0xFFF) << (24 * s + 12)
    return value


def config_fields(config):
    return config & 0x7, (config >> 4) & 0xF, (config >> 8) & 1


# Events

KIND_BEAT = 0
KIND_CONFIG = 1
KIND_IDLE = 2
KIND_END = 3
KIND_CORE_RESET = 4
KIND_RING_RESET = 5
KIND_HOLD = 6

# A gap of this many clk cycles without beats drains the pipeline
DRAIN_CYCLES = 2000

# A shorter gap with this bit set drains it too, since dec_ready stays high through it
SETTLED_FLAG = 1 << 33

# Framing states of the input
AFTER_LAST = "after_last"
IN_FIELD = "field"
IN_SYMBOL = "symbol"
DISCARD = "discard"


def beat_event(data, train=0, first=0, last=0):
    return (KIND_BEAT << 100) | (train << 98) | (first << 97) | (last << 96) | data


def control_event(kind, value=0):
    return (kind << 100) | value


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


class Block:
    """Cycle-free behaviour of the whole block, one event at a time."""

    def __init__(self, survivors=SURVIVORS, dump=None):
        self.survivors = survivors
        self.dump = dump
        self.store = [None] * TONES
        self.ring_config = RESET_CONFIG
        self.decisions = []
        self.decision_events = []
        self.event = 0
        self.at_risk = 0
        self.holding = False
        self.core_reset()

    # resets

    def core_reset(self):
        self.state = AFTER_LAST
        self.count = 0
        self.symbol = 0
        self.column = 0
        self.tone = 0
        self.columns = []
        self.config = RESET_CONFIG
        self.counters = {"tones": 0, "symbols": 0, "fields": 0, "updates": 0, "errors": 0}
        for n in range(len(self.decisions) - self.at_risk, len(self.decisions)):
            self.decisions[n] = (1,) + self.decisions[n][1:]
        self.at_risk = 0
        self.holding = False

    def ring_reset(self):
        self.ring_config = RESET_CONFIG

    def drain(self):
        # A gap drains the pipeline only while no dec_ready hold can outlast it
        if not self.holding:
            self.at_risk = 0

    # events

    def run(self, events):
        for number, event in enumerate(events):
            self.event = number
            kind = event >> 100
            if kind == KIND_BEAT:
                self.beat(event)
            elif kind == KIND_CONFIG:
                self.ring_config = event & 0x1FF
                self.drain()
            elif kind == KIND_IDLE:
                if (event & 0xFFFFFFFF) >= DRAIN_CYCLES or event & SETTLED_FLAG:
                    self.drain()
            elif kind == KIND_HOLD:
                self.holding = True
            elif kind == KIND_END:
                break
            elif kind == KIND_CORE_RESET:
                self.core_reset()
            elif kind == KIND_RING_RESET:
                self.ring_reset()
                self.drain()

    def reject_field(self):
        self.counters["errors"] += 1
        self.count = 0
        self.state = DISCARD

    def beat(self, event):
        train = (event >> 98) & 1
        first = (event >> 97) & 1
        last = (event >> 96) & 1
        data = event & ((1 << 96) - 1)

        # start a field or symbol at tone_first
        if first:
            if self.state == IN_FIELD:
                self.reject_field()
            self.tone = 0
            self.column = 0
            self.columns = []
            if train:
                self.state = IN_FIELD
                self.count = 0
                self.symbol = 0
            else:
                self.state = IN_SYMBOL
                self.config = self.ring_config

        # drop beats outside a field or symbol
        if self.state == AFTER_LAST:
            self.counters["errors"] += 1
            return
        if self.state == DISCARD:
            if last:
                self.state = AFTER_LAST
            return

        if self.state == IN_FIELD:
            self.training_beat(train, last, data)
        else:
            self.data_beat(last, data)

    def training_beat(self, train, last, data):
        # reject on a mode change, a long field or a misplaced tone_last
        if not train or (self.column == 0 and self.tone >= TONES):
            self.reject_field()
            if last:
                self.state = AFTER_LAST
            return
        if last and self.column != 3:
            self.reject_field()
            self.state = AFTER_LAST
            return

        # collect the column and write the tone's word
        self.columns.append(split_samples(data))
        if self.column < 3:
            self.column += 1
            return
        h_re = [[self.columns[c][0][r] for c in range(4)] for r in range(4)]
        h_im = [[self.columns[c][1][r] for c in range(4)] for r in range(4)]
        word = pack_word(sorted_qr(h_re, h_im))
        self.store[self.tone] = word
        if self.dump:
            self.dump.write(f"train tone {self.tone} word {word:096x}\n")
        self.columns = []
        self.column = 0
        self.tone = min(self.tone + 1, TONES)

        # close a good field
        if last:
            self.count = self.tone
            self.counters["fields"] += 1
            self.state = AFTER_LAST

    def data_beat(self, last, data):
        tone = self.tone
        constellation, step, refresh = config_fields(self.config)
        in_range = tone < self.count
        tracked = refresh and in_range and (tone & 3) == (self.symbol & 3)
        y_re, y_im = split_samples(data)

        # detect the tone
        trace = {} if self.dump else None
        if in_range:
            indices, gains = detect(self.store[tone], y_re, y_im, constellation, self.survivors, trace)
        else:
            indices, gains = [0] * 4, [0] * 4
        decision = pack_decision(indices, gains)
        self.decisions.append((0, last, decision))
        self.decision_events.append(self.event)
        self.at_risk += 1
        self.counters["tones"] += 1
        if self.dump:
            self.dump_tone(tone, self.symbol, y_re, y_im, in_range, tracked, trace, last, decision)

        # update the tracked tone's word
        if tracked:
            track_trace = {} if self.dump else None
            self.store[tone] = track(self.store[tone], y_re, y_im, indices, constellation, step, track_trace)
            self.counters["updates"] += 1
            if self.dump:
                self.dump_update(tone, track_trace)

        # advance the tone index and the symbol count
        self.tone = min(tone + 1, TONES)
        if last:
            self.counters["symbols"] += 1
            self.symbol = (self.symbol + 1) & 0xFF
            self.state = AFTER_LAST

    # dumps

    def dump_tone(self, tone, symbol, y_re, y_im, in_range, tracked, trace, last, decision):
        write = self.dump.write
        write(f"data symbol {symbol} tone {tone} config {self.config:03x} in_range {int(in_range)}"
              f" tracked {int(bool(tracked))} last {int(last)}\n")
        write(f"  y {format_complex(y_re, y_im)}\n")
        if in_range:
            write(f"  z {format_complex(trace['z_re'], trace['z_im'])}\n")
            write(f"  inv {' '.join(str(v) for v in trace['inverse'])} order {trace['order']}\n")
            for layer, survivors in enumerate(trace["layers"], start=1):
                write(f"  layer {layer}\n")
                for number, path in enumerate(survivors):
                    levels = " ".join(f"({n_re},{n_im})" for n_re, n_im in path.levels)
                    write(f"    {number:2d} metric {path.metric:6d} parent {path.parent:2d} levels {levels}\n")
        write(f"  decision {decision:020x}\n")

    def dump_update(self, tone, trace):
        write = self.dump.write
        write(f"  rebuilt {format_matrix(trace['h_re'], trace['h_im'])}\n")
        write(f"  updated {format_matrix(trace['new_re'], trace['new_im'])}\n")
        write(f"update tone {tone} word {trace['word']:096x}\n")

    # results

    def expected_counters(self):
        return [self.counters[name] & 0xFFFFFFFF for name in ("tones", "symbols", "fields", "updates", "errors")]


def format_complex(re, im):
    return " ".join(f"{a:+d}{b:+d}j" for a, b in zip(re, im))


def format_matrix(re, im):
    return " | ".join(format_complex(re[r], im[r]) for r in range(4))


def main():
    parser = argparse.ArgumentParser(description="mdet reference model")
    parser.add_argument("stimulus", help="case name under tests/cases or a stimulus.hex path")
    parser.add_argument("--dump", action="store_true", help="print words, search layers and decisions")
    parser.add_argument("--out", help="write the dump to this file instead of stdout")
    parser.add_argument("--survivors", type=int, default=SURVIVORS)
    parser.add_argument("--check", action="store_true", help="compare with the case's expect.hex and counters.hex")
    arguments = parser.parse_args()

    path = Path(arguments.stimulus)
    if not path.exists():
        path = Path(__file__).resolve().parent.parent / "tests" / "cases" / arguments.stimulus / "stimulus.hex"
    events = read_hex(path)

    # run the block
    dump = None
    if arguments.dump:
        dump = open(arguments.out, "w") if arguments.out else sys.stdout
    block = Block(arguments.survivors, dump)
    block.run(events)
    counters = block.expected_counters()
    print(f"{len(events)} events, {len(block.decisions)} decisions, counters {counters}", file=sys.stderr)

    # compare with the stored expectations
    if arguments.check:
        expect = [(value >> 92, (value >> 80) & 1, value & ((1 << 80) - 1)) for value in read_hex(path.parent / "expect.hex")]
        stored = [value for value in read_hex(path.parent / "counters.hex")]
        decisions = [entry for entry in expect if entry[0] != 2]
        same = decisions == [tuple(entry) for entry in block.decisions] and stored == counters
        print("check " + ("passed" if same else "FAILED"), file=sys.stderr)
        return 0 if same else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
