#!/usr/bin/env python3
# QR unit bench vectors

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import mdet_model as model  # noqa: E402

CHANNEL_BITS = 12 + model.CHANNEL_FRACTION
TRAINING_BITS = 12

# Least number of updates whose kept order differs from a fresh sort
KEPT_ORDERS = 16

# Updates whose ranked norms tie exactly
TIED_UPDATES = 16

# Least number of updates whose word the stored records change
RULE_UPDATES = 40

# Updates with channel parts across zero and at the window's edge
WINDOW_UPDATES = 48

# Least number of updates whose word the bound on the other coordinate of a kept step changes
LEAST_UPDATES = 20


def random_channel(rng):
    """A 4x4 complex 12-bit channel as h[row][column] parts."""
    scale = rng.choice((2047, 1500, 700, 200, 40))
    h_re = [[rng.randint(-scale - 1, scale) for _ in range(4)] for _ in range(4)]
    h_im = [[rng.randint(-scale - 1, scale) for _ in range(4)] for _ in range(4)]
    if rng.random() < 0.1:
        # give two columns the same norm to exercise the tie order
        for r in range(4):
            h_re[r][3], h_im[r][3] = h_re[r][1], h_im[r][1]
    return h_re, h_im


def pack_channel(h_re, h_im, bits):
    """Stream s at [8*bits*s +: 8*bits], row r at [2*bits*r +: 2*bits], imaginary part above the real."""
    mask = (1 << bits) - 1
    value = 0
    for s in range(4):
        for r in range(4):
            value |= (h_re[r][s] & mask) << (8 * bits * s + 2 * bits * r)
            value |= (h_im[r][s] & mask) << (8 * bits * s + 2 * bits * r + bits)
    return value


def random_levels(rng, constellation):
    real_levels, imag_levels = model.CONSTELLATION_LEVELS[constellation]
    shift = model.axis_shift(constellation)
    return [(rng.randrange(imag_levels) << shift) | rng.randrange(real_levels) for _ in range(4)]


def received(h_re, h_im, indices, constellation):
    """y = (H * x) >>> S of a 12-bit channel, saturated to 12 bits."""
    shift = model.axis_shift(constellation)
    x = [model.index_levels(index, constellation) for index in indices]
    y_re = []
    y_im = []
    for r in range(4):
        sum_re = sum(h_re[r][s] * x[s][0] - h_im[r][s] * x[s][1] for s in range(4))
        sum_im = sum(h_re[r][s] * x[s][1] + h_im[r][s] * x[s][0] for s in range(4))
        y_re.append(model.saturate(sum_re >> shift, 12))
        y_im.append(model.saturate(sum_im >> shift, 12))
    return y_re, y_im


def tracked_update(rng):
    """A stored word from a random channel, refreshed by the tracker from a random y and decisions."""
    h_re, h_im = random_channel(rng)
    stored = model.pack_word(model.sorted_qr(h_re, h_im))
    constellation = rng.randrange(8)
    step = rng.randrange(16)
    indices = random_levels(rng, constellation)
    y_re = [rng.randint(-2048, 2047) for _ in range(4)]
    y_im = [rng.randint(-2048, 2047) for _ in range(4)]
    trace = {}
    model.track(stored, y_re, y_im, indices, constellation, step, trace)
    return corrected_update(stored, trace)


def corrected_update(stored, trace):
    """The QR unit's word for an update, whether or not the tracker keeps it."""
    word = model.pack_word(model.sorted_qr(trace["new_re"], trace["new_im"], model.CHANNEL_FRACTION,
                                           model.unpack_word(stored)))
    return stored, trace["new_re"], trace["new_im"], word


def stored_word(rng, h_re, h_im, order):
    """A stored word of the given order whose records come from the QR of a slightly moved copy of a
    14-bit channel, or now and then at random."""
    drift = rng.choice((0, 1, 3, 12))
    limit = 1 << (CHANNEL_BITS - 1)
    moved_re = [[model.clamp(v + rng.randint(-drift, drift), -limit, limit - 1) for v in row] for row in h_re]
    moved_im = [[model.clamp(v + rng.randint(-drift, drift), -limit, limit - 1) for v in row] for row in h_im]
    near = model.sorted_qr(moved_re, moved_im, model.CHANNEL_FRACTION)
    angles = near.angles
    if rng.random() < 0.15:
        angles = [rng.getrandbits(11) for _ in model.SCHEDULE]
    return model.pack_word(model.ChannelWord(near.r_re, near.r_im, angles, order))


def stored_update(stored, h_re, h_im):
    word = model.pack_word(model.sorted_qr(h_re, h_im, model.CHANNEL_FRACTION, model.unpack_word(stored)))
    return stored, h_re, h_im, word


def drift_update(rng):
    """A channel with two columns of equal norm, trained, then refreshed from a slightly moved copy."""
    amplitude = rng.choice((300, 700, 1200))
    h_re = [[rng.randint(-amplitude, amplitude) for _ in range(4)] for _ in range(4)]
    h_im = [[rng.randint(-amplitude, amplitude) for _ in range(4)] for _ in range(4)]

    # copy one column into another with its rows turned
    first, second = rng.sample(range(4), 2)
    turn = rng.randrange(1, 4)
    for r in range(4):
        h_re[r][second] = h_re[(r + turn) % 4][first]
        h_im[r][second] = h_im[(r + turn) % 4][first]
    stored = model.pack_word(model.sorted_qr(h_re, h_im))

    # send the symbol through a channel moved by a few LSBs
    drift = rng.choice((2, 6, 16))
    moved_re = [[model.saturate(v + rng.randint(-drift, drift), 12) for v in row] for row in h_re]
    moved_im = [[model.saturate(v + rng.randint(-drift, drift), 12) for v in row] for row in h_im]
    constellation = rng.choice((2, 3, 4, 6))
    step = rng.randrange(3)
    indices = random_levels(rng, constellation)
    y_re, y_im = received(moved_re, moved_im, indices, constellation)
    trace = {}
    model.track(stored, y_re, y_im, indices, constellation, step, trace)
    return corrected_update(stored, trace)


def random_update(rng):
    """A 14-bit channel with edge values and any stored order."""
    scale = rng.choice((8191, 4000, 1500, 600, 160))
    edges = (-8192, 8191, -1, 0)

    def part():
        return rng.choice(edges) if rng.random() < 0.05 else rng.randint(-scale - 1, scale)

    h_re = [[part() for _ in range(4)] for _ in range(4)]
    h_im = [[part() for _ in range(4)] for _ in range(4)]
    previous = model.order_from_code(rng.randrange(24))
    if rng.random() < 0.5:
        previous = fresh_order(h_re, h_im)
    return stored_update(stored_word(rng, h_re, h_im, previous), h_re, h_im)


def tied_update(rng):
    """A column copied into another with one part raised, so that their ranked norms tie exactly."""
    scale = rng.choice((600, 1500, 4000))
    h_re = [[rng.randint(-scale, scale) for _ in range(4)] for _ in range(4)]
    h_im = [[rng.randint(-scale, scale) for _ in range(4)] for _ in range(4)]
    first, second = rng.sample(range(4), 2)
    for r in range(4):
        h_re[r][second] = h_re[r][first]
        h_im[r][second] = h_im[r][first]

    # raise one coarse part from q to q + 2, which adds 4q + 4, one margin, to the column norm
    low = model.ORDER_MARGIN // 4 - 1
    row = rng.randrange(4)
    coarse = 1 << (model.CHANNEL_FRACTION + 4)
    h_re[row][first] = low * coarse + rng.randrange(coarse)
    h_re[row][second] = (low + 2) * coarse + rng.randrange(coarse)

    # store the raised column one rank below the other
    rest = [c for c in range(4) if c not in (first, second)]
    rng.shuffle(rest)
    place = rng.randrange(3)
    previous = rest[:place] + [second, first] + rest[place:]
    return stored_update(stored_word(rng, h_re, h_im, previous), h_re, h_im)


def window_update(rng):
    """A channel with parts of at most a few LSBs, refreshed with some of them across zero, so that
    vectorings decide in the window of the stored records from their first step."""
    scale = rng.choice((40, 400, 3000))
    small = rng.choice((2, 8, 10))
    h_re = [[rng.randint(-scale, scale) for _ in range(4)] for _ in range(4)]
    h_im = [[rng.randint(-scale, scale) for _ in range(4)] for _ in range(4)]
    for part in (h_re, h_im):
        for r in range(4):
            for c in range(4):
                if rng.random() < 0.4:
                    part[r][c] = rng.randint(-small, small)
    stored = model.pack_word(model.sorted_qr(h_re, h_im, model.CHANNEL_FRACTION))

    # move the small parts across zero or to the window's edge
    new_re = [row[:] for row in h_re]
    new_im = [row[:] for row in h_im]
    for part in (new_re, new_im):
        for r in range(4):
            for c in range(4):
                if abs(part[r][c]) <= small and rng.random() < 0.5:
                    part[r][c] = rng.choice((-part[r][c], -7, 7, -8, 8, part[r][c] + rng.randint(-2, 2)))
    return stored_update(stored, new_re, new_im)


def fresh_order(h_re, h_im):
    fraction = model.CHANNEL_FRACTION
    return model.column_order(model.column_norms([[v >> fraction for v in row] for row in h_re],
                                                 [[v >> fraction for v in row] for row in h_im]))


def random_word(rng):
    """A word with random R, angles and order, which can drive the rebuilt channel to its limits."""
    value = rng.getrandbits(368)
    for k in range(4):
        diagonal = rng.choice((2047, -2048, rng.randint(-2048, 2047)))
        value = (value & ~(0xFFF << (12 * k))) | ((diagonal & 0xFFF) << (12 * k))
    return value | (rng.randrange(24) << 368)


def changes_without(update, setting):
    """Whether the update's word changes when the model setting of that name is None."""
    stored, h_re, h_im, word = update
    saved = getattr(model, setting)
    setattr(model, setting, None)
    try:
        other = model.pack_word(model.sorted_qr(h_re, h_im, model.CHANNEL_FRACTION, model.unpack_word(stored)))
    finally:
        setattr(model, setting, saved)
    return other != word


def rule_changes(update):
    """Whether the stored records change the update's word."""
    return changes_without(update, "KEEP_WINDOW")


def least_changes(update):
    """Whether the bound on the other coordinate of a kept step changes the update's word."""
    return changes_without(update, "KEEP_LEAST")


def tiny_update(rng):
    """A channel with every part within 3 LSB, refreshed with some parts moved by an LSB or two, where a kept
    quadrant or direction without the bound could take x below zero."""
    h_re = [[rng.randint(-3, 3) for _ in range(4)] for _ in range(4)]
    h_im = [[rng.randint(-3, 3) for _ in range(4)] for _ in range(4)]
    stored = model.pack_word(model.sorted_qr(h_re, h_im, model.CHANNEL_FRACTION))
    new_re = [[v + rng.choice((0, 0, -1, 1, -2, 2)) for v in row] for row in h_re]
    new_im = [[v + rng.choice((0, 0, -1, 1, -2, 2)) for v in row] for row in h_im]
    return stored_update(stored, new_re, new_im)


def main():
    parser = argparse.ArgumentParser(description="write QR unit bench vectors")
    parser.add_argument("--out", default="build/qr/vectors", help="output folder")
    parser.add_argument("--train", type=int, default=300, help="training channels")
    parser.add_argument("--updates", type=int, default=240, help="tracker updates")
    parser.add_argument("--rebuilds", type=int, default=160, help="rebuild requests")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Write training channels with their words
    with open(out / "train.hex", "w") as file:
        for n in range(arguments.train):
            h_re, h_im = random_channel(rng)
            word = model.pack_word(model.sorted_qr(h_re, h_im))
            file.write(f"{((n % 1024) << 768) | (pack_channel(h_re, h_im, TRAINING_BITS) << 384) | word:0195x}\n")
    print(f"gen_qr_vectors: {arguments.train} training channels")

    # Draw updates: a third refreshed at random, a third drifted, a third random with any order
    kinds = (("refreshed", tracked_update), ("drifted", drift_update), ("random", random_update),
             ("tied", tied_update), ("window", window_update), ("tiny", tiny_update))
    updates = []
    for n in range(arguments.updates):
        name, draw = kinds[n % 3]
        updates.append((name, draw(rng)))

    # Add updates whose ranked norms tie, which the lower column index must win
    for _ in range(TIED_UPDATES):
        updates.append(("tied", tied_update(rng)))

    # Add drifted updates until enough keep an order that a fresh sort would change
    def kept(update):
        stored, h_re, h_im, word = update
        return model.unpack_word(word).order != fresh_order(h_re, h_im)

    while sum(kept(update) for _, update in updates) < KEPT_ORDERS:
        update = drift_update(rng)
        if kept(update):
            updates.append(("drifted", update))

    # Add updates across zero, and more until enough change with the stored records
    for _ in range(WINDOW_UPDATES):
        updates.append(("window", window_update(rng)))
    while sum(rule_changes(update) for _, update in updates) < RULE_UPDATES:
        updates.append(("window", window_update(rng)))

    # Add updates of tiny channels until enough change with the bound of a kept step
    while sum(least_changes(update) for _, update in updates) < LEAST_UPDATES:
        update = tiny_update(rng)
        if least_changes(update):
            updates.append(("tiny", update))

    # Count how the stored order and records decided each kind of update
    for name, _ in kinds:
        chosen = [update for kind, update in updates if kind == name]
        kept_count = sum(kept(update) for update in chosen)
        moved = sum(model.unpack_word(update[3]).order != model.unpack_word(update[0]).order for update in chosen)
        changed = sum(rule_changes(update) for update in chosen)
        bounded = sum(least_changes(update) for update in chosen)
        print(f"gen_qr_vectors: {len(chosen)} {name} updates, {kept_count} keep an order that a fresh sort "
              f"would change, {moved} leave the stored order, {changed} change with the stored records, "
              f"{bounded} with the bound of a kept step")
    print(f"gen_qr_vectors: {sum(rule_changes(update) for _, update in updates)} of {len(updates)} updates "
          f"change with the stored records")

    # Write the updates with the stored order code and records, one in six marked to keep the stored word
    # and one in five not to follow the stored records
    checked = 0
    bounded = 0
    unfollowed = 0
    with open(out / "update.hex", "w") as file:
        for _, update in updates:
            stored, h_re, h_im, word = update
            index = rng.randrange(1024)
            code = (stored >> 368) & 0x1F
            records = (stored >> 192) & ((1 << 176) - 1)
            keep = int(rng.randrange(6) == 0)
            follow = int(rng.randrange(5) != 0)
            if follow:
                checked += int(not keep and rule_changes(update))
                bounded += int(not keep and least_changes(update))
            else:
                changed = int(not keep and rule_changes(update))
                unfollowed += changed
                word = model.pack_word(model.sorted_qr(h_re, h_im, model.CHANNEL_FRACTION, model.unpack_word(stored),
                                                       follow=False))
            value = ((records << 851) | (keep << 850) | (index << 840) | (follow << 837) | (code << 832)
                     | (pack_channel(h_re, h_im, CHANNEL_BITS) << 384) | word)
            file.write(f"{value:0257x}\n")
    print(f"gen_qr_vectors: {checked} written updates change with the stored records, {bounded} with the bound of "
          f"a kept step; {unfollowed} written updates that the stored records would change do not follow them")

    # Write stored words with the channel the reverse replay gives
    with open(out / "rebuild.hex", "w") as file:
        for n in range(arguments.rebuilds):
            if n % 4 == 3:
                word = random_word(rng)
            elif n % 4 == 2:
                word = tracked_update(rng)[3]
            else:
                word = model.pack_word(model.sorted_qr(*random_channel(rng)))
            rebuilt_re, rebuilt_im = model.rebuild(model.unpack_word(word))
            file.write(f"{(word << 448) | pack_channel(rebuilt_re, rebuilt_im, CHANNEL_BITS):0208x}\n")
    print(f"gen_qr_vectors: {arguments.rebuilds} rebuild words")

    with open(out / "counts.hex", "w") as file:
        file.write(f"{arguments.train:04x}\n{len(updates):04x}\n{arguments.rebuilds:04x}\n")
    print(f"gen_qr_vectors: wrote {out}")


if __name__ == "__main__":
    main()
