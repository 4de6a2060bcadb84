#!/usr/bin/env python3
# QR unit bench vectors

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import mdet_model as model  # noqa: E402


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


def pack_channel(h_re, h_im):
    value = 0
    for c in range(4):
        column = [h_re[r][c] for r in range(4)], [h_im[r][c] for r in range(4)]
        value |= model.join_samples(*column) << (96 * c)
    return value


def main():
    parser = argparse.ArgumentParser(description="write QR unit bench vectors")
    parser.add_argument("--out", default="build/qr/vectors", help="output folder")
    parser.add_argument("--train", type=int, default=300, help="training channels")
    parser.add_argument("--updates", type=int, default=120, help="tracker updates")
    parser.add_argument("--rebuilds", type=int, default=120, help="rebuild requests")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Write training and update channels with their words
    for name, count in (("train", arguments.train), ("update", arguments.updates)):
        with open(out / f"{name}.hex", "w") as file:
            for n in range(count):
                h_re, h_im = random_channel(rng)
                word = model.pack_word(model.sorted_qr(h_re, h_im))
                index = rng.randrange(1024) if name == "update" else n % 1024
                file.write(f"{(index << 768) | (pack_channel(h_re, h_im) << 384) | word:0195x}\n")
        print(f"gen_qr_vectors: {count} {name} channels")

    # Write stored words with the channel the reverse replay gives
    with open(out / "rebuild.hex", "w") as file:
        for n in range(arguments.rebuilds):
            h_re, h_im = random_channel(rng)
            word = model.pack_word(model.sorted_qr(h_re, h_im))
            rebuilt_re, rebuilt_im = model.rebuild(model.unpack_word(word))
            file.write(f"{(word << 384) | pack_channel(rebuilt_re, rebuilt_im):0192x}\n")
    print(f"gen_qr_vectors: {arguments.rebuilds} rebuild words")

    with open(out / "counts.hex", "w") as file:
        file.write(f"{arguments.train:04x}\n{arguments.updates:04x}\n{arguments.rebuilds:04x}\n")
    print(f"gen_qr_vectors: wrote {out}")


if __name__ == "__main__":
    main()
