#!/usr/bin/env python3
"""Floating-point reference for the statistics and steering indices."""

import os
import random
import sys

# one BLAS thread is plenty for 512-point transforms
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import upmixer_model as model  # noqa: E402

LEVELS_DB = [0, -10, -20, -30, -40, -50, -60, -70]
HOPS = 4


def float_hop(z, smoothed, config):
    """One hop in floating point from the packed frame z: new hop-smoothed and cross-bin statistics."""
    X = np.fft.fft(z)
    mirrored = np.conj(X[(-np.arange(model.POINTS)) % model.POINTS])
    left = (X + mirrored) / 2
    right = (X - mirrored) / 2j

    bins = np.arange(model.HALF)
    instant = np.stack([np.abs(left[bins]) ** 2, np.abs(right[bins]) ** 2,
                        left[bins] * np.conj(right[bins])])
    smoothed = smoothed + (instant - smoothed) / 2.0 ** config.hop_shift

    weight = 2.0 ** -config.bin_shift
    cross = np.empty_like(smoothed)
    cross[:, 0] = smoothed[:, 0]
    for k in range(1, model.HALF):
        cross[:, k] = cross[:, k - 1] * (1 - weight) + smoothed[:, k] * weight
    return smoothed, cross


def float_indices(cross):
    left = cross[0].real
    right = cross[1].real
    magnitude = np.abs(cross[2])
    with np.errstate(divide="ignore", invalid="ignore"):
        pan = np.clip(16 + np.floor(np.log2(left / right)), 0, 31)
        coherence = np.clip(np.floor(2 * np.log2(left * right / magnitude ** 2)), 0, 15)
    pan = np.where((left == 0) & (right == 0), 16,
                   np.where(left == 0, 0, np.where(right == 0, 31, pan)))
    coherence = np.where((left == 0) | (right == 0) | (magnitude == 0), 15, coherence)
    return pan.astype(int), coherence.astype(int)


def fixed_hop(frame, coefficients, context, config):
    X = model.forward_fft(model.window(frame, coefficients))
    bins = model.pass1(X, context, config)[:model.HALF]
    context = [entry.context_out for entry in bins]
    pan = np.array([entry.steering.pan for entry in bins])
    coherence = np.array([entry.steering.coherence for entry in bins])
    return context, pan, coherence, bins


def decoded_power(field16):
    return float(model.decode_power(field16))


def float_frame(frame, coefficients, start):
    """Packed frame for the float path, from the samples or from the model's windowed points."""
    if start == "points":
        points = model.window(frame, coefficients)
        return np.array([complex(real, imaginary) for real, imaginary in points])
    samples = np.array(frame, dtype=float)
    weights = np.array(coefficients, dtype=float) / 65536.0
    return (samples[:, 0] + 1j * samples[:, 1]) * weights / 8.0


def compare_level(samples, coefficients, config, start, hops=HOPS):
    """Index errors and power ratio error of the fixed-point model at the last hop."""
    context = [0] * model.HALF
    smoothed = np.zeros((3, model.HALF), dtype=complex)
    for hop in range(hops):
        frame = samples[model.HALF * hop:model.HALF * hop + model.POINTS]
        context, pan, coherence, bins = fixed_hop(frame, coefficients, context, config)
        smoothed, cross = float_hop(float_frame(frame, coefficients, start), smoothed, config)

    float_pan, float_coherence = float_indices(cross)
    ratio_error = 0.0
    for k, entry in enumerate(bins):
        left = decoded_power(entry.bin_word & 0xFFFF)
        right = decoded_power((entry.bin_word >> 16) & 0xFFFF)
        if left > 0 and right > 0 and cross[0, k].real > 0 and cross[1, k].real > 0:
            fixed_ratio = np.log2(left / right)
            float_ratio = np.log2(cross[0, k].real / cross[1, k].real)
            ratio_error = max(ratio_error, abs(fixed_ratio - float_ratio))
    return {
        "pan_error": int(np.max(np.abs(pan - float_pan))),
        "coherence_error": int(np.max(np.abs(coherence - float_coherence))),
        "pan_misses": int(np.count_nonzero(pan != float_pan)),
        "coherence_misses": int(np.count_nonzero(coherence != float_coherence)),
        "ratio_error_octaves": ratio_error,
    }


def level_sweep(start, levels=LEVELS_DB, seed=11):
    coefficients = model.window_coefficients(model.hann_window_words())
    config = model.Config()
    figures = {}
    for level in levels:
        samples = gen_cases.programme(random.Random(seed), (HOPS + 1) * model.HALF, level_db=level)
        figures[level] = compare_level(samples, coefficients, config, start)
    return figures


def print_sweep(start, figures):
    print(f"float path from the {start}")
    print(f"{'level dB':>8} {'pan err':>7} {'coh err':>7} {'pan miss':>8} {'coh miss':>8} {'L/R err oct':>11}")
    for level, row in figures.items():
        print(f"{level:>8} {row['pan_error']:>7} {row['coherence_error']:>7} {row['pan_misses']:>8} "
              f"{row['coherence_misses']:>8} {row['ratio_error_octaves']:>11.4f}")
    print(f"worst pan index error {max(r['pan_error'] for r in figures.values())}")
    print(f"worst coherence index error {max(r['coherence_error'] for r in figures.values())}")


def main():
    for start in ("points", "samples"):
        print_sweep(start, level_sweep(start))
        print()


if __name__ == "__main__":
    main()
