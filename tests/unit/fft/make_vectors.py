#!/usr/bin/env python3
"""Writes the transform engine's unit-test vectors from the reference model."""
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import upmixer_model as model  # noqa: E402

MASK64 = (1 << 64) - 1
FULL_SCALE = (1 << 23) - 1


def point_hex(point):
    return f"{model.pack_point(point) & MASK64:016x}"


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def tones(rng, level_db):
    amplitude = FULL_SCALE * 10 ** (level_db / 20)
    parts = [(rng.uniform(0.001, 0.49), rng.uniform(0, 2 * math.pi), rng.uniform(-1, 1), rng.uniform(-1, 1))
             for _ in range(5)]
    frame = []
    for n in range(model.POINTS):
        left = rng.gauss(0, amplitude * 0.05)
        right = rng.gauss(0, amplitude * 0.05)
        for frequency, offset, left_weight, right_weight in parts:
            value = amplitude * 0.25 * math.sin(2 * math.pi * frequency * n + offset)
            left += left_weight * value
            right += right_weight * value
        frame.append((model.sat24(round(left)), model.sat24(round(right))))
    return frame


def square():
    # Clipped full-scale square wave, the largest spectrum the bounds allow for
    left_pattern = [1, 1, -1, -1, -1, -1, 1, 1]
    right_pattern = [1, 1, 1, 1, -1, -1, -1, -1]
    level = {1: FULL_SCALE, -1: -(1 << 23)}
    return [(level[left_pattern[n % 8]], level[right_pattern[n % 8]]) for n in range(model.POINTS)]


def frames(count):
    rng = random.Random(5150)
    result = [square()]
    while len(result) < count:
        result.append(tones(rng, rng.uniform(-40, -1)))
    return result


def main():
    folder = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 4
    os.makedirs(folder, exist_ok=True)
    config = model.Config()
    coefficients = model.window_coefficients(model.hann_window_words())
    context = [0] * model.HALF
    tail = [0] * model.WORDS
    files = {name: [] for name in ("low", "high", "spectrum", "steer", "drain")}
    for frame in frames(count):
        points = model.window(frame, coefficients)
        result = model.run_job(points, context, tail, config, trace=True)
        context = result.context_words
        tail = result.tail_words
        details = result.trace

        files["low"] += [point_hex(p) for p in points[:model.HALF]]
        files["high"] += [point_hex(p) for p in points[model.HALF:]]
        files["spectrum"] += [point_hex(p) for p in details["X"]]

        # Y1 front and back, Y2 front and back, Y3 front and back of each bin
        for first, second in zip(details["pass1"], details["pass2"]):
            for point in (first.spectrum_front, first.spectrum_back, second.spectrum_front,
                          second.spectrum_back, second.centre_front, second.centre_back):
                files["steer"].append(point_hex(point) if point is not None else f"{0:016x}")

        for positions in details["y"]:
            for _, early, late in model.drain(positions):
                files["drain"] += [point_hex(early), point_hex(late)]

    for name, lines in files.items():
        write(os.path.join(folder, name + ".hex"), lines)


if __name__ == "__main__":
    main()
