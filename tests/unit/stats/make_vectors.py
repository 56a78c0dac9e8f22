#!/usr/bin/env python3
"""Writes the statistics and steering unit vectors from the reference model into a folder."""
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import upmixer_model as model  # noqa: E402

GAP = 24
PASS_GAP = 40


def square_frame():
    # Clipped full-scale square waves, left ++----++ and right ++++----
    high = (1 << 23) - 1
    low = -(1 << 23)
    left = [high, high, low, low, low, low, high, high]
    right = [high, high, high, high, low, low, low, low]
    return [(left[n % 8], right[n % 8]) for n in range(model.POINTS)]


def tone_frame(rng, amplitude):
    left_bin = rng.uniform(2, 200)
    right_bin = rng.uniform(2, 200)
    return [(round(amplitude * math.sin(2 * math.pi * left_bin * n / model.POINTS)),
             round(amplitude * 0.5 * math.sin(2 * math.pi * right_bin * n / model.POINTS + 1.0)))
            for n in range(model.POINTS)]


def noise_frame(rng, bits):
    limit = 1 << (bits - 1)
    return [(rng.randrange(-limit, limit), rng.randrange(-limit, limit)) for _ in range(model.POINTS)]


def random_config(rng):
    config = model.Config()
    config.hop_shift = rng.randrange(16)
    config.bin_shift = rng.randrange(8)
    config.seeds = rng.getrandbits(32)
    config.pan_curve = [tuple(rng.randrange(1024) for _ in range(3)) for _ in range(32)]
    config.coherence_curve = [tuple(rng.randrange(1024) for _ in range(2)) for _ in range(16)]
    return config


def jobs(rng):
    window = model.window_coefficients(model.hann_window_words())
    silent = [(0, 0)] * model.POINTS
    square = square_frame()
    zero_context = [0] * model.HALF

    # silent job on zero context
    yield "silent", window, silent, zero_context, model.Config(), False

    # full scale, first on zero context, then on its own result
    first = model.run_job(model.window(square, window), zero_context, [0] * model.WORDS, model.Config())
    yield "full scale", window, square, zero_context, model.Config(), False
    yield "full scale again", window, square, first.context_words, model.Config(), False

    # noise with random settings and stored words of every exponent
    random_context = [rng.getrandbits(64) for _ in range(model.HALF)]
    yield "noise", window, noise_frame(rng, 24), random_context, random_config(rng), False

    # quiet tones with gaps inside the passes
    quiet = random_config(rng)
    quiet.hop_shift = 0
    quiet.bin_shift = 7
    yield "quiet tones", window, tone_frame(rng, 8), zero_context, quiet, True

    # extreme shifts
    loud = random_config(rng)
    loud.hop_shift = 15
    loud.bin_shift = 0
    yield "loud noise", window, noise_frame(rng, 24), first.context_words, loud, True


def config_line(config):
    pan = 0
    for i, entry in enumerate(config.pan_curve):
        pan |= model.pan_word(entry) << (30 * i)
    coherence = 0
    for i, entry in enumerate(config.coherence_curve):
        coherence |= model.coherence_word(entry) << (20 * i)
    value = config.hop_shift | (config.bin_shift << 4) | (config.seeds << 8) | (pan << 40) | (coherence << 1000)
    return f"{value:0330x}"


def corrupt(path):
    # Flip the lowest bit of the middle line, a compared field in every file
    lines = path.read_text().splitlines()
    middle = len(lines) // 2
    lines[middle] = lines[middle][:-1] + f"{int(lines[middle][-1], 16) ^ 1:x}"
    path.write_text("".join(line + "\n" for line in lines))


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    pass_gap = int(sys.argv[3]) if sys.argv[2:3] == ["--pass-gap"] else PASS_GAP
    rng = random.Random(7)

    stimulus = []
    configs = []
    beats = []
    steer = []
    spectrum = []
    names = []

    def idle(job, count):
        for _ in range(count):
            stimulus.append((job, 0, 0, 0, 0, 0, 0))

    for job, (name, window, frame, context, config, gaps) in enumerate(jobs(rng)):
        names.append(name)
        configs.append(config_line(config))
        result = model.run_job(model.window(frame, window), context, [0] * model.WORDS, config, trace=True)
        X = result.trace["X"]
        idle(job, GAP)

        for second, entries in ((0, result.trace["pass1"]), (1, result.trace["pass2"])):
            for entry in entries:
                k = entry.k
                if gaps and rng.random() < 0.2:
                    idle(job, rng.randrange(1, 4))
                front, back = model.pass_points(X, k)
                word = context[k] if (second == 0 and k < model.HALF) else rng.getrandbits(64)
                stimulus.append((job, 1, second, k, model.pack_point(front), model.pack_point(back), word))

                steer.append((entry.bin_word, model.pack_point(entry.left), model.pack_point(entry.right)))
                edge = k in (0, model.HALF)
                back_word = 0 if edge else model.pack_point(entry.spectrum_back)
                if second:
                    centre_back = 0 if edge else model.pack_point(entry.centre_back)
                    centre_front = model.pack_point(entry.centre_front)
                else:
                    centre_back = 0
                    centre_front = 0
                mask = 1 | ((0 if edge else 1) << 1) | (second << 2) | ((second and not edge) << 3)
                spectrum.append((mask, model.pack_point(entry.spectrum_front), back_word, centre_front, centre_back))
            idle(job, pass_gap)

        for i in range(model.HALF // 2):
            beats.append(result.context_words[2 * i] | (result.context_words[2 * i + 1] << 64))
    idle(len(names) - 1, GAP)

    with open(folder / "stimulus.hex", "w") as out:
        for job, valid, second, k, front, back, word in stimulus:
            value = word | (back << 64) | (front << 128) | (k << 192) | (second << 201) | (valid << 202) | (job << 203)
            out.write(f"{value:052x}\n")
    (folder / "config.hex").write_text("".join(line + "\n" for line in configs))
    (folder / "beats.hex").write_text("".join(f"{value:032x}\n" for value in beats))
    with open(folder / "steer.hex", "w") as out:
        for stats, left, right in steer:
            out.write(f"{(right << 128) | (left << 64) | stats:048x}\n")
    with open(folder / "spectrum.hex", "w") as out:
        for mask, front, back, centre_front, centre_back in spectrum:
            value = front | (back << 64) | (centre_front << 128) | (centre_back << 192) | (mask << 256)
            out.write(f"{value:065x}\n")
    (folder / "counts.txt").write_text(f"{len(stimulus)} {len(configs)} {len(beats)} {len(steer)}\n")
    if len(sys.argv) > 3 and sys.argv[2] == "--corrupt":
        corrupt(folder / f"{sys.argv[3]}.hex")
        return
    print(f"{len(names)} jobs ({', '.join(names)}), {len(stimulus)} cycles, {len(steer)} bins, {len(beats)} context beats")


if __name__ == "__main__":
    main()
