#!/usr/bin/env python3
"""Writes the ingest unit vectors from the reference model into a folder."""
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import upmixer_model as model  # noqa: E402

COMMANDED = [5, 6, 7, 8, 10, 11, 12, 13, 14]


def random_frame(rng):
    # Full 24-bit range, with the extremes at both ends of the frame
    frame = [(rng.randrange(-(1 << 23), 1 << 23), rng.randrange(-(1 << 23), 1 << 23))
             for _ in range(model.POINTS)]
    frame[0] = (-(1 << 23), (1 << 23) - 1)
    frame[511] = ((1 << 23) - 1, -(1 << 23))
    return frame


def random_job(rng, pair):
    frame = random_frame(rng)
    context = [rng.getrandbits(64) for _ in range(model.HALF)]
    tail = [rng.getrandbits(120) for _ in range(model.WORDS)]
    return pair, frame, context, tail


class Scenario:
    def __init__(self, rng, window_words):
        self.rng = rng
        self.window_words = window_words
        self.coefficients = model.window_coefficients(window_words)
        self.beats = []
        self.frame = [0] * model.POINTS
        self.context = [0] * model.HALF
        self.tail = [0] * model.WORDS
        self.jobs = []
        self.writes = []
        self.reads = []
        self.message_errors = 0
        self.job_errors = 0
        self.accepted = 0

    def send(self, beats):
        for i, beat in enumerate(beats):
            self.beats.append((i == len(beats) - 1, beat))

    def job(self, pair, cut=None, extra=0):
        pair, frame, context, tail = random_job(self.rng, pair)
        beats = model.job_message(pair, frame, context, tail)
        # Bits above each sample and tail value carry noise, which the unit ignores
        for i in range(1, 257):
            beats[i] |= (self.rng.getrandbits(16) << 48) | (self.rng.getrandbits(16) << 112)
        for i in range(385, 641):
            beats[i] |= self.rng.getrandbits(8) << 120
        beats = beats + [self.rng.getrandbits(128) for _ in range(extra)]
        if cut is not None:
            beats = beats[:cut]
        self.send(beats)
        if pair not in COMMANDED:
            self.message_errors += 1
            return
        self.accepted += 1
        if cut is not None or extra:
            self.job_errors += 1
        points = model.window(frame, self.coefficients)
        for index in range(1, len(beats)):
            if index <= 256:
                for n in (2 * (index - 1), 2 * (index - 1) + 1):
                    self.frame[n] = model.pack_point(points[n])
            elif index <= 384:
                i = index - 257
                self.context[2 * i] = context[2 * i]
                self.context[2 * i + 1] = context[2 * i + 1]
            elif index <= 640:
                self.tail[index - 385] = tail[index - 385]
        self.jobs.append((pair, list(self.frame), list(self.context), list(self.tail)))

    def write(self, address, words, cut=None, extra=0):
        beats = model.write_message(address, words)
        beats = beats + [self.rng.getrandbits(128) for _ in range(extra)]
        if cut is not None:
            beats = beats[:cut]
        self.send(beats)
        written = min(len(words), len(beats) - 1)
        for i in range(written):
            self.writes.append((address + i, words[i] & 0xFFFFFFFF))
        if written < len(words) or extra:
            self.message_errors += 1

    def read(self, address, count, extra=0):
        self.send(model.read_message(address, count) + [self.rng.getrandbits(128) for _ in range(extra)])
        self.reads.append((address, count))
        if extra:
            self.message_errors += 1

    def other(self, kind, length):
        beats = [(kind << 124) | self.rng.getrandbits(124)] + [self.rng.getrandbits(128) for _ in range(length - 1)]
        self.send(beats)
        self.message_errors += 1


def build(rng):
    scenario = Scenario(rng, model.hann_window_words())
    scenario.write(0x000, scenario.window_words)
    scenario.job(5)
    scenario.job(6)
    scenario.other(0, 1)
    scenario.other(9, 3)
    scenario.job(9)
    scenario.job(7, cut=300)
    scenario.job(8, extra=2)
    scenario.write(0x120, [rng.getrandbits(32) for _ in range(10)], cut=5)
    scenario.write(0x102, [3, 1], extra=2)
    scenario.write(0x104, [], extra=1)
    scenario.write(0x140, [rng.getrandbits(32)], cut=1)
    scenario.read(0x000, 4)
    scenario.read(0x102, 3, extra=1)
    scenario.job(10, cut=1)
    scenario.job(11, cut=100)
    scenario.job(12, cut=385)
    scenario.job(13, cut=500)
    scenario.job(14)
    return scenario


def ola_jobs(rng):
    """Three jobs: one through the whole model, one of random full-range transform
    results that saturate, and one of small values."""
    window = model.window_coefficients(model.hann_window_words())
    frame = [(rng.randrange(-(1 << 22), 1 << 22), rng.randrange(-(1 << 22), 1 << 22))
             for _ in range(model.POINTS)]
    context = [0] * model.HALF
    tail = [rng.getrandbits(120) for _ in range(model.WORDS)]
    result = model.run_job(model.window(frame, window), context, tail, model.Config(), trace=True)
    jobs = [(result.trace["y"], tail)]

    for bits in (32, 12):
        def point():
            limit = 1 << (bits - 1)
            return (rng.randrange(-limit, limit), rng.randrange(-limit, limit))
        positions = tuple([point() for _ in range(model.POINTS)] for _ in range(3))
        tail = [rng.getrandbits(120) for _ in range(model.WORDS)]
        jobs.append((positions, tail))

    vectors = []
    for positions, tail in jobs:
        audio, new_tail = model.overlap_add(*positions, tail)
        drains = []
        for transform, y in enumerate(positions, start=1):
            for n, early, late in model.drain(y):
                drains.append((transform, n, model.pack_point(early), model.pack_point(late)))
        beats = [model.pack_values(audio[5 * i:5 * i + 5]) for i in range(model.WORDS)] + new_tail
        vectors.append((tail, drains, beats))
    return vectors


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    scenario = build(random.Random(11))

    write_lines(folder / "link.hex", [f"{int(last):01x}{beat:032x}" for last, beat in scenario.beats])
    write_lines(folder / "commanded.hex", [f"{int(p in COMMANDED):01x}" for p in range(256)])
    write_lines(folder / "window.hex", [f"{w:08x}" for w in scenario.window_words])
    write_lines(folder / "pairs.hex", [f"{pair:02x}" for pair, _, _, _ in scenario.jobs])
    write_lines(folder / "frame.hex", [f"{w:016x}" for _, frame, _, _ in scenario.jobs for w in frame])
    write_lines(folder / "context.hex", [f"{w:016x}" for _, _, context, _ in scenario.jobs for w in context])
    write_lines(folder / "tail.hex", [f"{w:032x}" for _, _, _, tail in scenario.jobs for w in tail])
    write_lines(folder / "writes.hex", [f"{a:04x}{d:08x}" for a, d in scenario.writes])
    write_lines(folder / "reads.hex", [f"{a:04x}{c:04x}" for a, c in scenario.reads])
    write_lines(folder / "counts.hex", [f"{value:08x}" for value in (
        len(scenario.beats), len(scenario.jobs), len(scenario.writes), len(scenario.reads),
        scenario.message_errors, scenario.job_errors, scenario.accepted)])

    jobs = ola_jobs(random.Random(12))
    write_lines(folder / "ola_tail.hex", [f"{w:032x}" for tail, _, _ in jobs for w in tail])
    write_lines(folder / "ola_drain.hex", [f"{t:01x}{n:02x}{a:016x}{b:016x}"
                                           for _, drains, _ in jobs for t, n, a, b in drains])
    write_lines(folder / "ola_beats.hex", [f"{w:032x}" for _, _, beats in jobs for w in beats])
    write_lines(folder / "ola_counts.hex", [f"{len(jobs):08x}"])


if __name__ == "__main__":
    main()
