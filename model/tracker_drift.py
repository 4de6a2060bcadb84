#!/usr/bin/env python3
# Tracker drift on a static channel

import argparse
import cmath
import math
import random
import sys

import mdet_model as model

TONES = 32
RUNS = ((0x143, 180), (0x144, 60))


def floored_compensate(value):
    return model.saturate((value >> 1) + (value >> 3) - (value >> 6) - (value >> 9), 18)


def floored_shift(value, bits):
    return value >> bits


def exact_compensate(value):
    gain = 1.0
    for i in range(model.CORDIC_STEPS):
        gain *= math.sqrt(1 + 4.0 ** -i)
    return model.saturate(math.floor(value / gain + 0.5), 18)


# Each variant names the compensation and the shift that the model is run with
VARIANTS = {
    "floored": (floored_compensate, floored_shift),
    "rounded": (model.compensate, model.round_shift),
    "exact": (exact_compensate, model.round_shift),
}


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


def received(h_re, h_im, x, shift):
    y_re = [sum(h_re[r][s] * x[s][0] - h_im[r][s] * x[s][1] for s in range(4)) >> shift for r in range(4)]
    y_im = [sum(h_re[r][s] * x[s][1] + h_im[r][s] * x[s][0] for s in range(4)) >> shift for r in range(4)]
    return [model.saturate(v, 12) for v in y_re], [model.saturate(v, 12) for v in y_im]


def drift(words, channels):
    """Mean gain of the stored channels against the true ones, less one, and the RMS error in LSB."""
    projection = 0.0
    power = 0.0
    error = 0.0
    for word, (h_re, h_im) in zip(words, channels):
        s_re, s_im = model.rebuild(model.unpack_word(word))
        for r in range(4):
            for s in range(4):
                projection += s_re[r][s] * h_re[r][s] + s_im[r][s] * h_im[r][s]
                power += h_re[r][s] ** 2 + h_im[r][s] ** 2
                error += (s_re[r][s] - h_re[r][s]) ** 2 + (s_im[r][s] - h_im[r][s]) ** 2
    return projection / power - 1, math.sqrt(error / (16 * len(words)))


def run(config, symbols, seed, report_every):
    """One training field and the data symbols; returns wrong tones, first wrong symbol and drift."""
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
        if report_every and (symbol + 1) % report_every == 0:
            gain, rms = drift(words, channels)
            print(f"  symbol {symbol + 1:3d}: {wrong} wrong tones, gain {100 * gain:+.3f}%, rms error {rms:.2f} LSB",
                  flush=True)
    gain, rms = drift(words, channels)
    return wrong, first_wrong, gain, rms


def main():
    parser = argparse.ArgumentParser(description="tracker drift on static noise-free channels")
    parser.add_argument("--seeds", type=int, default=2, help="channel sets per run")
    parser.add_argument("--variants", default="floored,rounded", help="comma-separated: " + ", ".join(VARIANTS))
    parser.add_argument("--report", type=int, default=0, help="print the drift every this many symbols")
    arguments = parser.parse_args()

    failed = False
    print("variant  config  seed  symbols  wrong tones  first wrong symbol  gain      rms error")
    for name in arguments.variants.split(","):
        model.compensate, model.round_shift = VARIANTS[name]
        for config, symbols in RUNS:
            for seed in range(1, arguments.seeds + 1):
                wrong, first_wrong, gain, rms = run(config, symbols, seed, arguments.report)
                first = "-" if first_wrong is None else str(first_wrong)
                print(f"{name:8s} 0x{config:03x}   {seed:4d}  {symbols:7d}  {wrong:11d}  {first:>18s}  "
                      f"{100 * gain:+.3f}%  {rms:.2f} LSB", flush=True)
                if name == "rounded" and wrong:
                    failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
