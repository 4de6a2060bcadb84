#!/usr/bin/env python3
# Rotation unit vectors

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import mdet_model as model  # noqa: E402


def random_sample(rng, amplitude):
    return rng.randint(-amplitude, amplitude - 1)


def qr_word(rng):
    """Word from the sorted QR of a random channel of random strength."""
    amplitude = rng.choice((64, 256, 1024, 2048))
    h_re = [[random_sample(rng, amplitude) for _ in range(4)] for _ in range(4)]
    h_im = [[random_sample(rng, amplitude) for _ in range(4)] for _ in range(4)]
    return model.pack_word(model.sorted_qr(h_re, h_im))


def random_word(rng):
    """Word with random fields, diagonals biased to the reciprocal's edge values."""
    value = 0
    for k in range(4):
        diagonal = rng.choice((0, 1, 15, 16, 17, 18, 255, 256, 257, 2047, -1, -2048, rng.randint(-2048, 2047), rng.randint(1, 300)))
        value |= (diagonal & 0xFFF) << (12 * k)
    value |= rng.getrandbits(144) << 48
    value |= rng.getrandbits(176) << 192
    value |= rng.randint(0, 23) << 368
    return value


def random_y(rng):
    amplitude = rng.choice((16, 512, 2048))
    if rng.random() < 0.1:
        return [rng.choice((-2048, 2047)) for _ in range(4)], [rng.choice((-2048, 2047)) for _ in range(4)]
    return [random_sample(rng, amplitude) for _ in range(4)], [random_sample(rng, amplitude) for _ in range(4)]


def tone_gap(rng):
    draw = rng.random()
    if draw < 0.7:
        return 12
    if draw < 0.95:
        return rng.randint(13, 20)
    return rng.randint(21, 200)


def main():
    parser = argparse.ArgumentParser(description="write rotation unit vectors")
    parser.add_argument("--tones", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="build/rotation")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    stimulus = []
    expect = []
    for tone in range(arguments.tones):
        word = qr_word(rng) if rng.random() < 0.6 else random_word(rng)
        y_re, y_im = random_y(rng)
        cfg = rng.getrandbits(8)
        index = rng.randint(0, 1024)
        flags = rng.getrandbits(3)

        # compute z and the reciprocals
        unpacked = model.unpack_word(word)
        z_re, z_im = model.replay(unpacked, y_re, y_im)
        inverse = model.reciprocals(unpacked)

        y = model.join_samples(y_re, y_im)
        z = model.join_samples(z_re, z_im)
        inverse_bits = sum(value << (20 * k) for k, value in enumerate(inverse))
        line = (tone_gap(rng) << 504) | (cfg << 496) | (index << 484) | (flags << 480) | (y << 384) | word
        stimulus.append(f"{line:0128x}")
        expect.append(f"{(z << 80) | inverse_bits:044x}")
        if (tone + 1) % 1000 == 0:
            print(f"gen_rotation_vectors: {tone + 1} tones", flush=True)

    (out / "rotation_stimulus.hex").write_text("\n".join(stimulus) + "\n")
    (out / "rotation_expect.hex").write_text("\n".join(expect) + "\n")
    print(f"gen_rotation_vectors: wrote {len(stimulus)} tones to {out}")


if __name__ == "__main__":
    main()
