#!/usr/bin/env python3
# Tracker refresh on static and turning channels

import argparse
import cmath
import collections
import math
import multiprocessing
import random
import sys

import mdet_model as model

# Fraction bits of the QR unit, fraction bits of the rebuilt channel, order margin per rank, keep rule,
# window of the stored records, least other coordinate of a kept step, and whether only an update without a
# whole-LSB correction follows the records; "window-only" is the window without the bound and the gate
VARIANTS = {
    "release-1.2": (4, 0, 0, False, None, None, False),
    "release-1.3": (6, 2, 256, False, None, None, False),
    "release-1.4": (6, 2, 256, True, None, None, False),
    "window-only": (6, 2, 256, True, 128, None, False),
    "present": (model.QR_FRACTION, model.CHANNEL_FRACTION, model.ORDER_MARGIN, model.KEEP_UNCORRECTED,
                model.KEEP_WINDOW, model.KEEP_LEAST, model.KEEP_GATED),
}

# Diagonal magnitudes of the channels drawn; a full-scale channel has each row scaled so that its largest
# received part at 4096-QAM lies between 1,900 and 2,046
SIZES = {
    "plan": (800, 1000),
    "large": (1300, 1900),
    "full": (800, 1000),
}
FULL_SCALE = (1900, 2046)


# 4096-QAM at every step from 2 up that the hold measures by default
HOLD_CONFIGS = "0x126,0x136,0x146,0x156,0x166,0x186,0x1f6"


def listed(config):
    """Steps that the interface lists as holding a static channel at the constellation of config."""
    constellation, step, _ = model.config_fields(config)
    if constellation >= 6:
        return step >= 4
    if constellation >= 2:
        return step >= 1
    return True


def use(name):
    (model.QR_FRACTION, model.CHANNEL_FRACTION, model.ORDER_MARGIN, model.KEEP_UNCORRECTED,
     model.KEEP_WINDOW, model.KEEP_LEAST, model.KEEP_GATED) = VARIANTS[name]


def row_peak(h_re, h_im, r):
    """Largest received part of row r at 4096-QAM."""
    return sum(abs(h_re[r][s]) + abs(h_im[r][s]) for s in range(4)) * 63 / 64


def random_channel(rng, size="plan"):
    """Diagonal magnitudes of the size given, others at most 120, random phases. A channel whose samples
    could saturate is drawn again."""
    low, high = SIZES[size]
    while True:
        h = [[None] * 4 for _ in range(4)]
        for r in range(4):
            for s in range(4):
                magnitude = rng.uniform(low, high) if r == s else rng.uniform(0, 120)
                h[r][s] = cmath.rect(magnitude, rng.uniform(0, 2 * math.pi))
            if size == "full":
                peak = sum(abs(v.real) + abs(v.imag) for v in h[r]) * 63 / 64
                scale = rng.uniform(*FULL_SCALE) / peak
                h[r] = [v * scale for v in h[r]]
        h_re = [[round(v.real) for v in row] for row in h]
        h_im = [[round(v.imag) for v in row] for row in h]
        if all(row_peak(h_re, h_im, r) < 2047 for r in range(4)):
            return h_re, h_im


def distance(word, h_re, h_im):
    """Worst part of the rebuilt channel against the true one, in LSB of the 12-bit channel."""
    s_re, s_im = model.rebuild(word)
    shift = model.CHANNEL_FRACTION
    return max(max(abs(s_re[r][s] - h_re[r][s] * (1 << shift)), abs(s_im[r][s] - h_im[r][s] * (1 << shift)))
               for r in range(4) for s in range(4)) / (1 << shift)


def deviation(word):
    """R of a round trip before its rounding, less the stored R, with the stored order and, where the update
    rule keeps them, the stored records."""
    h_re, h_im = model.rebuild(word)
    order = word.order
    scale = model.QR_FRACTION - model.CHANNEL_FRACTION
    a_re = [[h_re[r][order[k]] << scale for k in range(4)] for r in range(4)]
    a_im = [[h_im[r][order[k]] << scale for k in range(4)] for r in range(4)]
    angles = []
    for column, row, lower in model.SCHEDULE:
        stored = None if model.KEEP_WINDOW is None else word.angles[len(angles)]
        if lower is None:
            angles.append(model.rotate_phase(a_re, a_im, row, column, stored))
        else:
            angles.append(model.rotate_givens(a_re, a_im, row, lower, column, stored))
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


def opposed_records(samples=2000000):
    """Records that a vectoring produces on angles from -99 to 99 degrees, and those whose remaining
    micro-rotations from some step on point against that step's direction at the recorded angle, with
    the largest such tail in degrees."""
    steps = [math.degrees(math.atan(2.0 ** -i)) for i in range(model.CORDIC_STEPS)]
    records = set()
    for k in range(samples + 1):
        rest = -99.0 + 198.0 * k / samples
        directions = []
        for step in steps:
            direction = 1 if rest >= 0 else -1
            directions.append(direction)
            rest -= direction * step
        records.add(tuple(directions))
    opposed = {}
    for directions in records:
        for i in range(model.CORDIC_STEPS):
            tail = sum(d * step for d, step in zip(directions[i:], steps[i:]))
            if (1 if tail >= 0 else -1) != directions[i]:
                opposed[directions] = max(opposed.get(directions, 0.0), abs(tail))
    return len(records), opposed


def deviations(channels):
    """Settle each channel by three round trips, then measure the next one."""
    parts = []
    changed = 0
    for h_re, h_im in channels:
        word = model.sorted_qr(h_re, h_im)
        for _ in range(3):
            rebuilt_re, rebuilt_im = model.rebuild(word)
            word = model.sorted_qr(rebuilt_re, rebuilt_im, model.CHANNEL_FRACTION, word)
        result = deviation(word)
        if result is None:
            changed += 1
        else:
            parts += result
    rms = math.sqrt(sum(p * p for p in parts) / len(parts))
    largest = max(abs(p) for p in parts)
    moved = sum(1 for p in parts if p >= 0.5 or p < -0.5)
    return rms, largest, moved, len(parts), changed


def received(h_re, h_im, x, shift, noise=0.0, rng=None):
    """Received parts, with Gaussian noise of the given deviation in LSB per part when it is nonzero."""
    def sample(value):
        if noise:
            value += rng.gauss(0.0, noise) * (1 << shift)
        return model.saturate(math.floor(value / (1 << shift)), 12)

    y_re = [sample(sum(h_re[r][s] * x[s][0] - h_im[r][s] * x[s][1] for s in range(4))) for r in range(4)]
    y_im = [sample(sum(h_re[r][s] * x[s][1] + h_im[r][s] * x[s][0] for s in range(4))) for r in range(4)]
    return y_re, y_im


def turned(h_re, h_im, angle):
    """Every part of an integer channel turned by angle (rad) and rounded."""
    c, s = math.cos(angle), math.sin(angle)
    return ([[round(h_re[r][k] * c - h_im[r][k] * s) for k in range(4)] for r in range(4)],
            [[round(h_re[r][k] * s + h_im[r][k] * c) for k in range(4)] for r in range(4)])


def hold(job):
    """One channel as one tone, refreshed from its own decisions when CONFIG enables it: after every symbol,
    or with a turn in the symbols n with n mod 4 equal to the channel's number mod 4."""
    variant, number, (h_re, h_im), config, symbols, noise, drift, turn = job
    trained_re, trained_im = h_re, h_im
    use(variant)
    constellation, step, refresh = model.config_fields(config)
    noise_rng = random.Random(number * 7919 + config)
    real_levels, imag_levels = model.CONSTELLATION_LEVELS[constellation]
    shift = model.axis_shift(constellation)
    rng = random.Random(number * 4099 + config)
    word = model.pack_word(model.sorted_qr(h_re, h_im))
    worst = distance(model.unpack_word(word), h_re, h_im)
    wrong = 0
    first_wrong = None
    written = 0
    for symbol in range(symbols):
        if turn:
            h_re, h_im = turned(trained_re, trained_im, turn * (symbol + 1))
        indices = [rng.randrange(real_levels * imag_levels) for _ in range(4)]
        x = [model.index_levels(index, constellation) for index in indices]
        y_re, y_im = received(h_re, h_im, x, shift, noise, noise_rng)
        decided, _ = model.detect(word, y_re, y_im, constellation)
        if decided != indices:
            wrong += 1
            if first_wrong is None:
                first_wrong = symbol
        if drift:
            h_re = [[v + noise_rng.gauss(0.0, drift / math.sqrt(2.0)) for v in row] for row in h_re]
            h_im = [[v + noise_rng.gauss(0.0, drift / math.sqrt(2.0)) for v in row] for row in h_im]
        if not refresh or (turn and symbol % 4 != number % 4):
            continue
        new_word = model.track(word, y_re, y_im, decided, constellation, step)
        if new_word != word:
            written += 1
            word = new_word
            worst = max(worst, distance(model.unpack_word(word), h_re, h_im))
    return number, wrong, first_wrong, written, worst


def histogram(counts):
    return ", ".join(f"{value}: {count}" for value, count in sorted(counts.items()))


def main():
    parser = argparse.ArgumentParser(description="tracker refresh on static, noisy, drifting or turning channels")
    parser.add_argument("--variants", default="release-1.3,present", help="comma-separated: " + ", ".join(VARIANTS))
    parser.add_argument("--channels", type=int, default=2000, help="channels drawn")
    parser.add_argument("--size", default="plan", help="diagonal magnitudes: " + ", ".join(
        f"{name} ({low} to {high})" for name, (low, high) in SIZES.items()))
    parser.add_argument("--symbols", type=int, default=1000, help="refreshed symbols of each hold run")
    parser.add_argument("--configs", default=HOLD_CONFIGS, help="comma-separated CONFIG values of the hold runs")
    parser.add_argument("--parts", default="trained,deviation,hold",
                        help="comma-separated: records, trained, deviation, hold")
    parser.add_argument("--noise", type=float, default=0.0, help="Gaussian noise of the received parts (LSB)")
    parser.add_argument("--drift", type=float, default=0.0,
                        help="random walk of every channel part per symbol (LSB), which makes the channel move")
    parser.add_argument("--turn", type=float, default=0.0,
                        help="turn of every channel part per symbol (rad), which makes the channel turn by turn (n + 1) in "
                             "symbol n from its trained value, each channel refreshed one symbol in four")
    parser.add_argument("--jobs", type=int, default=8, help="processes of the hold runs")
    arguments = parser.parse_args()
    parts = arguments.parts.split(",")

    # records whose tail opposes a direction, independent of the variant
    if "records" in parts:
        count, opposed = opposed_records()
        largest = max(opposed.values(), default=0.0)
        print(f"records: {count} produced, {len(opposed)} with a tail against a direction, largest tail "
              f"{largest:.4f} degrees ({math.sin(math.radians(largest)) * 2047:.2f} LSB of an element of 2,047)",
              flush=True)

    rng = random.Random(1)
    channels = [random_channel(rng, arguments.size) for _ in range(arguments.channels)]
    failed = False
    for name in arguments.variants.split(","):
        use(name)
        checked = name == "present"
        print(f"{name}: QR fraction {model.QR_FRACTION}, channel fraction {model.CHANNEL_FRACTION}, "
              f"order margin {model.ORDER_MARGIN}, uncorrected words kept {model.KEEP_UNCORRECTED}", flush=True)

        # distance of the trained word from the true channel
        if "trained" in parts:
            counts = collections.Counter()
            largest = 0.0
            for h_re, h_im in channels:
                value = distance(model.sorted_qr(h_re, h_im), h_re, h_im)
                counts[math.ceil(value * 4) / 4] += 1
                largest = max(largest, value)
            print(f"  trained words, worst part off the true channel (LSB: channels): {histogram(counts)}", flush=True)

        # deviation of one round trip with records and order held
        if "deviation" in parts:
            rms, largest, moved, count, changed = deviations(channels)
            print(f"  deviation of R: rms {rms:.3f} LSB, largest {largest:.3f} LSB, {moved} of {count} parts at "
                  f"0.5 LSB or more; {changed} of {len(channels)} channels changed records", flush=True)
            failed |= checked and moved > 0

        # refresh from the decisions on every channel
        if "hold" in parts:
            for config in (int(value, 16) for value in arguments.configs.split(",")):
                jobs = [(name, number, channel, config, arguments.symbols, arguments.noise, arguments.drift,
                         arguments.turn)
                        for number, channel in enumerate(channels)]
                with multiprocessing.Pool(arguments.jobs) as pool:
                    results = pool.map(hold, jobs, chunksize=4)
                wrong_runs = [result for result in results if result[1]]
                wrong = sum(result[1] for result in results)
                unwritten = sum(1 for result in results if result[3] == 0)
                most = max(result[3] for result in results)
                worst = collections.Counter(math.ceil(result[4]) for result in results)
                print(f"  CONFIG 0x{config:03x}, {arguments.symbols} symbols: {wrong} tones wrong in "
                      f"{len(wrong_runs)} of {len(results)} channels; {unwritten} channels never written, "
                      f"at most {most} writes; worst part off, trained or after a write (LSB: channels): "
                      f"{histogram(worst)}",
                      flush=True)
                for number, count, first, _, far in wrong_runs[:10]:
                    print(f"    channel {number}: {count} wrong from symbol {first}, {far:.2f} LSB off", flush=True)
                if wrong and not listed(config):
                    print(f"    CONFIG 0x{config:03x} is not listed as holding a static channel", flush=True)
                failed |= checked and wrong > 0 and listed(config) and not arguments.noise and not arguments.drift and not arguments.turn
    print("tracker_drift: FAIL" if failed else "tracker_drift: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
