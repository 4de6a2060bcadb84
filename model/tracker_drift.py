#!/usr/bin/env python3
# Tracker round trip on static channels

import argparse
import cmath
import collections
import math
import random
import sys

import mdet_model as model

# Fraction bits of the QR unit, fraction bits of the rebuilt channel, order margin per rank
VARIANTS = {
    "release-1.2": (4, 0, 0),
    "qr-fraction": (6, 0, 0),
    "channel-fraction": (6, 2, 0),
    "present": (model.QR_FRACTION, model.CHANNEL_FRACTION, model.ORDER_MARGIN),
    "internal-4": (4, 4, 0),
    "internal-6": (6, 6, 0),
}

TRACKING = ((0x146, 200), (0x143, 200), (0x144, 200))
TONES = 64


def use(name):
    model.QR_FRACTION, model.CHANNEL_FRACTION, model.ORDER_MARGIN = VARIANTS[name]


def random_channel(rng):
    """Diagonal magnitudes 800 to 1,000, others at most 120, random phases."""
    h_re = [[0] * 4 for _ in range(4)]
    h_im = [[0] * 4 for _ in range(4)]
    for r in range(4):
        for s in range(4):
            magnitude = rng.uniform(800, 1000) if r == s else rng.uniform(0, 120)
            value = cmath.rect(magnitude, rng.uniform(0, 2 * math.pi))
            h_re[r][s] = round(value.real)
            h_im[r][s] = round(value.imag)
    return h_re, h_im


def round_trip(word):
    """Reverse replay and a new sorted QR with no correction, as a refresh whose error is zero."""
    h_re, h_im = model.rebuild(word)
    return model.sorted_qr(h_re, h_im, model.CHANNEL_FRACTION, word.order)


def distance(word, h_re, h_im):
    """Worst part of the rebuilt channel against the true one, in LSB of the 12-bit channel."""
    s_re, s_im = model.rebuild(word)
    shift = model.CHANNEL_FRACTION
    return max(max(abs(s_re[r][s] - (h_re[r][s] << shift)), abs(s_im[r][s] - (h_im[r][s] << shift)))
               for r in range(4) for s in range(4)) / (1 << shift)


def deviation(word):
    """R of a round trip before its rounding, less the stored R, with the stored records and order."""
    h_re, h_im = model.rebuild(word)
    order = word.order
    scale = model.QR_FRACTION - model.CHANNEL_FRACTION
    a_re = [[h_re[r][order[k]] << scale for k in range(4)] for r in range(4)]
    a_im = [[h_im[r][order[k]] << scale for k in range(4)] for r in range(4)]
    angles = []
    for column, row, lower in model.SCHEDULE:
        if lower is None:
            angles.append(model.rotate_phase(a_re, a_im, row, column))
        else:
            angles.append(model.rotate_givens(a_re, a_im, row, lower, column))
    if angles != word.angles:
        return None
    unit = 1 << model.QR_FRACTION
    parts = []
    for k in range(4):
        parts.append(a_re[k][k] / unit - word.r_re[k][k])
        for j in range(k + 1, 4):
            parts.append(a_re[k][j] / unit - word.r_re[k][j])
            parts.append(a_im[k][j] / unit - word.r_im[k][j])
    return parts


def deviations(channels):
    """Settle each channel by three round trips, then measure the next one."""
    parts = []
    changed = 0
    for h_re, h_im in channels:
        word = model.sorted_qr(h_re, h_im)
        for _ in range(3):
            word = round_trip(word)
        result = deviation(word)
        if result is None:
            changed += 1
        else:
            parts += result
    rms = math.sqrt(sum(p * p for p in parts) / len(parts))
    largest = max(abs(p) for p in parts)
    moved = sum(1 for p in parts if p >= 0.5 or p < -0.5)
    return rms, largest, moved, len(parts), changed


def walks(channels, trips):
    """Worst distance of each channel after 10 round trips and after all of them."""
    early = collections.Counter()
    late = collections.Counter()
    moving = 0
    for h_re, h_im in channels:
        word = model.sorted_qr(h_re, h_im)
        for trip in range(trips):
            word = round_trip(word)
            if trip == 9:
                after_ten = word
                early[math.ceil(distance(word, h_re, h_im))] += 1
        late[math.ceil(distance(word, h_re, h_im))] += 1
        moving += word.r_re != after_ten.r_re or word.r_im != after_ten.r_im
    return early, late, moving


def received(h_re, h_im, x, shift):
    y_re = [sum(h_re[r][s] * x[s][0] - h_im[r][s] * x[s][1] for s in range(4)) >> shift for r in range(4)]
    y_im = [sum(h_re[r][s] * x[s][1] + h_im[r][s] * x[s][0] for s in range(4)) >> shift for r in range(4)]
    return [model.saturate(v, 12) for v in y_re], [model.saturate(v, 12) for v in y_im]


def tracking(config, symbols, seed):
    """One field of 64 tones and noise-free symbols, every tone refreshed once in four symbols."""
    constellation, step, _ = model.config_fields(config)
    real_levels, imag_levels = model.CONSTELLATION_LEVELS[constellation]
    shift = model.axis_shift(constellation)
    rng = random.Random(seed)
    channels = [random_channel(rng) for _ in range(TONES)]
    words = [model.pack_word(model.sorted_qr(h_re, h_im)) for h_re, h_im in channels]
    wrong = 0
    first_wrong = None
    for symbol in range(symbols):
        for tone in range(TONES):
            indices = [rng.randrange(real_levels * imag_levels) for _ in range(4)]
            x = [model.index_levels(index, constellation) for index in indices]
            y_re, y_im = received(*channels[tone], x, shift)
            decided, _ = model.detect(words[tone], y_re, y_im, constellation)
            if decided != indices:
                wrong += 1
                if first_wrong is None:
                    first_wrong = symbol
            if (tone & 3) == (symbol & 3):
                words[tone] = model.track(words[tone], y_re, y_im, decided, constellation, step)
    worst = max(distance(model.unpack_word(word), *channel) for word, channel in zip(words, channels))
    return wrong, first_wrong, worst


def histogram(counts):
    return ", ".join(f"{value}: {count}" for value, count in sorted(counts.items()))


def main():
    parser = argparse.ArgumentParser(description="tracker round trip on static noise-free channels")
    parser.add_argument("--variants", default="release-1.2,present", help="comma-separated: " + ", ".join(VARIANTS))
    parser.add_argument("--channels", type=int, default=2000, help="channels of the round-trip measurements")
    parser.add_argument("--trips", type=int, default=30, help="round trips of the walk")
    parser.add_argument("--seeds", type=int, default=4, help="channel sets of each tracking run")
    parser.add_argument("--parts", default="deviation,walk,tracking", help="comma-separated: deviation, walk, tracking")
    arguments = parser.parse_args()
    parts = arguments.parts.split(",")

    rng = random.Random(1)
    channels = [random_channel(rng) for _ in range(arguments.channels)]
    failed = False
    for name in arguments.variants.split(","):
        use(name)
        checked = name == "present"
        print(f"{name}: QR fraction {model.QR_FRACTION}, channel fraction {model.CHANNEL_FRACTION}, "
              f"order margin {model.ORDER_MARGIN}", flush=True)

        # deviation of one round trip with records and order held
        if "deviation" in parts:
            rms, largest, moved, count, changed = deviations(channels)
            print(f"  deviation of R: rms {rms:.3f} LSB, largest {largest:.3f} LSB, {moved} of {count} parts at "
                  f"0.5 LSB or more; {changed} of {len(channels)} channels changed records", flush=True)
            failed |= checked and moved > 0

        # walk without correction
        if "walk" in parts:
            early, late, moving = walks(channels, arguments.trips)
            print(f"  worst distance after 10 round trips (LSB: channels): {histogram(early)}", flush=True)
            print(f"  after {arguments.trips}: {histogram(late)}; {moving} channels still moving after 10",
                  flush=True)
            failed |= checked and moving > 0

        # tracking with refresh from the decisions
        if "tracking" in parts:
            for config, symbols in TRACKING:
                for seed in range(1, arguments.seeds + 1):
                    wrong, first_wrong, worst = tracking(config, symbols, seed)
                    first = "-" if first_wrong is None else str(first_wrong)
                    print(f"  CONFIG 0x{config:03x}, seed {seed}: {wrong} of {symbols * TONES} tones wrong, "
                          f"first in symbol {first}, worst part {worst:.2f} LSB off", flush=True)
                    failed |= checked and wrong > 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
