#!/usr/bin/env python3
# Tracker vectors

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import mdet_model as model  # noqa: E402

RATE_TONES = 64
FILL_TONES = 256
CHANNEL_BITS = 12 + model.CHANNEL_FRACTION


def random_sample(rng, amplitude):
    return rng.randint(-amplitude, amplitude - 1)


def channel(rng):
    """H[row][stream] as 14-bit parts, from a rebuilt QR word, or random parts with edge values."""
    if rng.random() < 0.5:
        amplitude = rng.choice((64, 512, 2048))
        h_re = [[random_sample(rng, amplitude) for _ in range(4)] for _ in range(4)]
        h_im = [[random_sample(rng, amplitude) for _ in range(4)] for _ in range(4)]
        word = model.pack_word(model.sorted_qr(h_re, h_im))
        h_re, h_im = model.rebuild(model.unpack_word(word))
        return word, h_re, h_im
    limit = 1 << (CHANNEL_BITS - 1)
    edges = (-limit, limit - 1, -1, 0)
    h_re = [[rng.choice(edges) if rng.random() < 0.1 else random_sample(rng, limit) for _ in range(4)] for _ in range(4)]
    h_im = [[rng.choice(edges) if rng.random() < 0.1 else random_sample(rng, limit) for _ in range(4)] for _ in range(4)]
    return rng.getrandbits(384), h_re, h_im


def received(rng):
    if rng.random() < 0.1:
        return [rng.choice((-2048, 2047)) for _ in range(4)], [rng.choice((-2048, 2047)) for _ in range(4)]
    amplitude = rng.choice((16, 512, 2048))
    return [random_sample(rng, amplitude) for _ in range(4)], [random_sample(rng, amplitude) for _ in range(4)]


def decisions(rng, constellation):
    real_levels, imag_levels = model.CONSTELLATION_LEVELS[constellation]
    shift = model.axis_shift(constellation)
    indices = []
    for _ in range(4):
        n_re = rng.choice((0, real_levels - 1, rng.randrange(real_levels)))
        n_im = rng.choice((0, imag_levels - 1, rng.randrange(imag_levels)))
        indices.append((n_im << shift) | n_re)
    return indices


def pack_matrix(h_re, h_im):
    """Stream s at [112*s +: 112], row r at [28*r +: 28], imaginary part above the real."""
    mask = (1 << CHANNEL_BITS) - 1
    value = 0
    for r in range(4):
        for s in range(4):
            value |= (h_re[r][s] & mask) << (8 * CHANNEL_BITS * s + 2 * CHANNEL_BITS * r)
            value |= (h_im[r][s] & mask) << (8 * CHANNEL_BITS * s + 2 * CHANNEL_BITS * r + CHANNEL_BITS)
    return value


def matched(h_re, h_im, indices, constellation, rng):
    """y of the channel itself, off by at most one LSB per part, which leaves most corrections at zero."""
    shift = model.axis_shift(constellation) + model.CHANNEL_FRACTION
    x = [model.index_levels(index, constellation) for index in indices]
    y_re = []
    y_im = []
    for r in range(4):
        sum_re = sum(h_re[r][s] * x[s][0] - h_im[r][s] * x[s][1] for s in range(4))
        sum_im = sum(h_re[r][s] * x[s][1] + h_im[r][s] * x[s][0] for s in range(4))
        y_re.append(model.saturate((sum_re >> shift) + rng.choice((0, 0, 1, -1)), 12))
        y_im.append(model.saturate((sum_im >> shift) + rng.choice((0, 0, 1, -1)), 12))
    return y_re, y_im


def tone_line(rng, index, cfg, symbol):
    constellation = cfg & 7
    step = (cfg >> 3) & 15
    word, h_re, h_im = channel(rng)
    indices = decisions(rng, constellation)
    if rng.random() < 0.3:
        y_re, y_im = matched(h_re, h_im, indices, constellation, rng)
    else:
        y_re, y_im = received(rng)
    new_re, new_im, corrected, whole = model.lms_update(h_re, h_im, y_re, y_im, indices, constellation, step)
    data = sum((value & 0xFFF) << (12 * s) for s, value in enumerate(indices))
    keep = 0 if corrected else 1
    follow = 0 if whole else 1
    return (f"{follow << 11 | keep << 10 | index:03x}{cfg:02x}{symbol:02x}{model.join_samples(y_re, y_im):024x}{data:012x}"
            f"{word:096x}{pack_matrix(h_re, h_im):0112x}{pack_matrix(new_re, new_im):0112x}")


def symbol_tones(symbol, count, rng, dense):
    """Tracked tone indices of one data symbol, in admission order."""
    tracked = list(range(symbol & 3, 1024, 4))
    if dense:
        return tracked[:count]
    return sorted(rng.sample(tracked, count))


def main():
    parser = argparse.ArgumentParser(description="write tracker unit vectors")
    parser.add_argument("--tones", type=int, default=800, help="tones of the random part")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="build/tracker/vectors")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []

    # rate part: one 64-QAM symbol, step 4
    print(f"gen_tracker_vectors: {RATE_TONES} rate tones")
    cfg = 0x80 | (4 << 3) | 3
    for index in symbol_tones(0, RATE_TONES, rng, True):
        lines.append(tone_line(rng, index, cfg, 0))

    # fill part: every tracked tone of one symbol
    print(f"gen_tracker_vectors: {FILL_TONES} fill tones")
    cfg = 0x80 | (2 << 3) | 5
    for index in symbol_tones(1, FILL_TONES, rng, True):
        lines.append(tone_line(rng, index, cfg, 1))

    # random part: short symbols, each with its own configuration
    print(f"gen_tracker_vectors: {arguments.tones} random tones")
    symbol = 2
    left = arguments.tones
    while left > 0:
        count = min(left, rng.choice((1, 2, 3, 5, 8, 20)))
        cfg = 0x80 | (rng.randrange(16) << 3) | rng.randrange(8)
        for index in symbol_tones(symbol, count, rng, False):
            lines.append(tone_line(rng, index, cfg, symbol & 0xFF))
        left -= count
        symbol += rng.choice((1, 1, 1, 2, 5))

    header = f"// made by tb/gen_tracker_vectors.py --seed {arguments.seed} --tones {arguments.tones}\n"
    (out / "tones.hex").write_text(header + "\n".join(lines) + "\n")
    (out / "count.hex").write_text(header + f"{len(lines):08x}\n{RATE_TONES:08x}\n{FILL_TONES:08x}\n")
    kept = sum(int(line[0], 16) >> 2 for line in lines)
    print(f"gen_tracker_vectors: wrote {len(lines)} tones to {out}, {kept} of them without a correction")


if __name__ == "__main__":
    main()
