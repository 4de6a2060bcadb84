#!/usr/bin/env python3
# Channel word width analysis

import argparse
import multiprocessing
import sys
import time

import numpy

import mdet_model as model

CHANNEL_RMS = 300.0
CHANNEL_LIMIT = 1400
NORM_LIMIT = 1800
SURVIVOR_COUNTS = model.survivor_counts(model.SURVIVORS)

# Noise in LSB rms per part of y, near 1e-2 symbol errors for the floating-point detector
NOISE = {3: 14.0, 6: 1.2}


def draw_channel(generator):
    while True:
        h = generator.normal(0, CHANNEL_RMS / numpy.sqrt(2), (4, 4)) + 1j * generator.normal(0, CHANNEL_RMS / numpy.sqrt(2), (4, 4))
        h = numpy.round(h.real) + 1j * numpy.round(h.imag)
        largest = max(numpy.abs(h.real).max(), numpy.abs(h.imag).max())
        if largest < CHANNEL_LIMIT and numpy.linalg.norm(h, axis=0).max() < NORM_LIMIT:
            return h


def float_qr(h, order):
    """QR of the sorted columns with a real positive diagonal."""
    q, r = numpy.linalg.qr(h[:, order])
    phase = numpy.diag(r) / numpy.abs(numpy.diag(r))
    return q * phase, r / phase[:, None]


def fixed_r(word):
    return numpy.array(word.r_re, dtype=float) + 1j * numpy.array(word.r_im, dtype=float)


def constellation_points(constellation):
    real_levels, imag_levels = model.CONSTELLATION_LEVELS[constellation]
    scale = 1 << model.axis_shift(constellation)
    pairs = [(n_re, n_im) for n_im in range(imag_levels) for n_re in range(real_levels)]
    points = numpy.array([complex(model.level(n_re, real_levels), model.level(n_im, imag_levels)) for n_re, n_im in pairs])
    return pairs, points / scale


def float_kbest(z, r, constellation):
    """K-best with full expansion and exact metrics; returns (n_re, n_im) per row."""
    pairs, points = constellation_points(constellation)
    paths = numpy.zeros((1, 0), dtype=int)
    metrics = numpy.zeros(1)
    for layer, count in enumerate(SURVIVOR_COUNTS):
        row = 3 - layer
        chosen = points[paths]
        target = z[row] - chosen @ r[row, row + 1:]
        children = metrics[:, None] + numpy.abs(target[:, None] - r[row, row] * points[None, :]) ** 2
        best = numpy.argsort(children, axis=None, kind="stable")[:count]
        parent, point = numpy.unravel_index(best, children.shape)
        paths = numpy.concatenate([point[:, None], paths[parent]], axis=1)
        metrics = children[parent, point]
    return [pairs[p] for p in paths[0]]


def send(h, constellation, noise, generator):
    """Integer y for random streams, as the bench vectors build it."""
    real_levels, imag_levels = model.CONSTELLATION_LEVELS[constellation]
    shift = model.axis_shift(constellation)
    indices = [int(generator.integers(real_levels * imag_levels)) for _ in range(4)]
    x = [model.index_levels(index, constellation) for index in indices]
    h_re = h.real.astype(int).tolist()
    h_im = h.imag.astype(int).tolist()
    y_re = []
    y_im = []
    for r in range(4):
        sum_re = sum(h_re[r][s] * x[s][0] - h_im[r][s] * x[s][1] for s in range(4)) >> shift
        sum_im = sum(h_re[r][s] * x[s][1] + h_im[r][s] * x[s][0] for s in range(4)) >> shift
        y_re.append(model.saturate(round(sum_re + generator.normal(0, noise)), 12))
        y_im.append(model.saturate(round(sum_im + generator.normal(0, noise)), 12))
    return indices, y_re, y_im


def stream_indices(levels, order, constellation):
    shift = model.axis_shift(constellation)
    indices = [0] * 4
    for k in range(4):
        n_re, n_im = levels[k]
        indices[order[k]] = (n_im << shift) | n_re
    return indices


def analyse(arguments):
    """Errors of one batch of channels; returns sums to be merged."""
    seed, count = arguments
    generator = numpy.random.default_rng(seed)
    result = {
        "r_error": [],
        "z_error": [],
        "rebuild_error": [],
        "small_diagonal": 0,
        "diagonals": 0,
        "errors": {},
        "streams": {},
    }
    for _ in range(count):
        h = draw_channel(generator)
        h_re = h.real.astype(int).tolist()
        h_im = h.imag.astype(int).tolist()

        # compare R and the rebuilt channel
        word = model.sorted_qr(h_re, h_im)
        q, r = float_qr(h, word.order)
        upper = numpy.triu(numpy.ones((4, 4), dtype=bool))
        difference = fixed_r(word)[upper] - r[upper]
        result["r_error"].extend(numpy.concatenate([difference.real, difference.imag]).tolist())
        rebuilt_re, rebuilt_im = model.rebuild(model.unpack_word(model.pack_word(word)))
        rebuilt = numpy.array(rebuilt_re) + 1j * numpy.array(rebuilt_im)
        result["rebuild_error"].extend(numpy.concatenate([(rebuilt - h).real.ravel(), (rebuilt - h).imag.ravel()]).tolist())
        diagonal = [word.diagonal(k) for k in range(4)]
        result["small_diagonal"] += sum(1 for value in diagonal if value < 256)
        result["diagonals"] += 4

        # compare z and the decisions per constellation
        word_value = model.pack_word(word)
        for constellation, noise in NOISE.items():
            indices, y_re, y_im = send(h, constellation, noise, generator)
            z_re, z_im = model.replay(word, y_re, y_im)
            z_float = q.conj().T @ (numpy.array(y_re) + 1j * numpy.array(y_im))
            z_difference = numpy.array(z_re) + 1j * numpy.array(z_im) - z_float
            result["z_error"].extend(numpy.concatenate([z_difference.real, z_difference.imag]).tolist())
            decisions = {"float": stream_indices(float_kbest(z_float, r, constellation), word.order, constellation)}
            decisions["fixed"], _ = model.detect(word_value, y_re, y_im, constellation)
            for name, decided in decisions.items():
                key = (constellation, name)
                result["errors"][key] = result["errors"].get(key, 0) + sum(a != b for a, b in zip(decided, indices))
                result["streams"][key] = result["streams"].get(key, 0) + 4
    return result


def merge(results):
    total = {"r_error": [], "z_error": [], "rebuild_error": [], "small_diagonal": 0, "diagonals": 0, "errors": {}, "streams": {}}
    for result in results:
        for name in ("r_error", "z_error", "rebuild_error"):
            total[name].extend(result[name])
        total["small_diagonal"] += result["small_diagonal"]
        total["diagonals"] += result["diagonals"]
        for key, value in result["errors"].items():
            total["errors"][key] = total["errors"].get(key, 0) + value
            total["streams"][key] = total["streams"].get(key, 0) + result["streams"][key]
    return total


def describe(values):
    values = numpy.array(values)
    return f"{numpy.sqrt(numpy.mean(values ** 2)):6.2f} {numpy.abs(values).max():7.2f}"


def main():
    parser = argparse.ArgumentParser(description="fixed-point QR, replay and search against floating point")
    parser.add_argument("--channels", type=int, default=3000)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    # run the batches
    start = time.time()
    batches = [(seed, arguments.channels // arguments.jobs) for seed in range(arguments.jobs)]
    print(f"analysing {arguments.channels} channels at {CHANNEL_RMS:.0f} LSB rms in {arguments.jobs} jobs", flush=True)
    with multiprocessing.Pool(arguments.jobs) as pool:
        total = merge(pool.map(analyse, batches))
    print(f"done in {time.time() - start:.1f} s", flush=True)

    # print the word errors
    print()
    print("quantity (LSB of 12 bits)               rms     max")
    print(f"R, 12 bits, against floating point  {describe(total['r_error'])}")
    print(f"z, replayed record, against Q^H y   {describe(total['z_error'])}")
    print(f"H rebuilt from the word             {describe(total['rebuild_error'])}")
    print(f"diagonal entries below 256: {100.0 * total['small_diagonal'] / total['diagonals']:.1f} %")

    # print the symbol error rates
    print()
    print("constellation  noise  detector                      symbol error rate")
    for (constellation, name), errors in sorted(total["errors"].items()):
        streams = total["streams"][(constellation, name)]
        label = {3: "64-QAM", 6: "4096-QAM"}[constellation]
        print(f"{label:13s} {NOISE[constellation]:5.1f}  {name:28s}  {errors / streams:.2e} ({errors} of {streams})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
