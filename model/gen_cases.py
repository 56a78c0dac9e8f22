#!/usr/bin/env python3
"""Writes the top-level test cases into tests/cases from the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import upmixer_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FULL_SCALE = (1 << 23) - 1
MASK64 = (1 << 64) - 1


# Signals

def to_sample(value):
    return model.sat24(int(round(value)))


def programme(rng, samples, level_db=-12.0, tones=4):
    """A few panned sines and a little incoherent noise."""
    amplitude = FULL_SCALE * 10 ** (level_db / 20)
    parts = []
    for _ in range(tones):
        frequency = rng.uniform(0.002, 0.45)
        angle = rng.uniform(0, math.pi / 2)
        weight = amplitude * rng.uniform(0.1, 0.3)
        parts.append((frequency, rng.uniform(0, 2 * math.pi),
                      weight * math.cos(angle), weight * math.sin(angle)))
    noise = amplitude * 0.03
    signal = []
    for n in range(samples):
        left = rng.gauss(0, noise)
        right = rng.gauss(0, noise)
        for frequency, offset, left_weight, right_weight in parts:
            value = math.sin(2 * math.pi * frequency * n + offset)
            left += left_weight * value
            right += right_weight * value
        signal.append((to_sample(left), to_sample(right)))
    return signal


def square_frame():
    """Clipped full-scale square: left ++----++, right ++++----, period 8."""
    left_pattern = [1, 1, -1, -1, -1, -1, 1, 1]
    right_pattern = [1, 1, 1, 1, -1, -1, -1, -1]
    level = {1: FULL_SCALE, -1: -(1 << 23)}
    return [(level[left_pattern[n % 8]], level[right_pattern[n % 8]]) for n in range(model.POINTS)]


def steady_tone(samples, bin_index, left_db, right_db):
    left_amplitude = FULL_SCALE * 10 ** (left_db / 20)
    right_amplitude = FULL_SCALE * 10 ** (right_db / 20)
    signal = []
    for n in range(samples):
        value = math.cos(2 * math.pi * bin_index * n / model.POINTS + 0.3)
        signal.append((to_sample(left_amplitude * value), to_sample(right_amplitude * value)))
    return signal


def quadrature_tone(samples, bin_index, level_db):
    """Left a cosine and right a sine of one bin, so the cross-power is mostly imaginary."""
    amplitude = FULL_SCALE * 10 ** (level_db / 20)
    signal = []
    for n in range(samples):
        angle = 2 * math.pi * bin_index * n / model.POINTS + 0.3
        signal.append((to_sample(amplitude * math.cos(angle)), to_sample(amplitude * math.sin(angle))))
    return signal


def edge_tones(rng, samples):
    """DC and Nyquist tones in both channels over incoherent noise."""
    signal = []
    for n in range(samples):
        common = 0x100000 + (0x0C0000 if n % 2 == 0 else -0x0C0000)
        signal.append((to_sample(common + rng.gauss(0, 0x30000)),
                       to_sample(common + rng.gauss(0, 0x30000))))
    return signal


class Stream:
    """Successive hops of one pair, each carrying the previous hop's context and tail."""

    def __init__(self, samples):
        self.samples = samples
        self.hop = 0
        self.context = [0] * model.HALF
        self.tail = [0] * model.WORDS

    def frame(self):
        start = model.HALF * self.hop
        return self.samples[start:start + model.POINTS]

    def message(self, pair):
        return model.job_message(pair, self.frame(), self.context, self.tail)

    def advance(self, result):
        self.context = list(result.context_words)
        self.tail = list(result.tail_words)
        self.hop += 1


# Cases

class Case:
    """Input messages of one case, run through the model as they are added."""

    def __init__(self, name, block, trace):
        self.name = name
        self.block = block
        self.trace = trace
        self.beats = []
        self.lines = []
        self.jobs = []
        self.outputs_start = len(block.outputs)
        self.reports_start = len(block.reports)

    def command(self, pair):
        self.lines.append(f"command {len(self.beats)} 0 {pair}")
        self.block.command(pair)

    def message(self, kind, beats, pair=None):
        line = f"{kind} {len(self.beats)} {len(beats)}"
        if pair is not None:
            line += f" {pair}"
        self.lines.append(line)
        self.beats.extend(beats)
        results = len(self.block.reports)
        self.block.receive(beats, self.trace)
        if len(self.block.reports) > results:
            self.jobs.append((pair, self.block.last_result))
            return self.block.last_result
        return None

    def job(self, pair, beats):
        return self.message("job", beats, pair)

    def stream_job(self, pair, stream):
        self.command(pair)
        result = self.job(pair, stream.message(pair))
        stream.advance(result)
        return result

    def write(self, address, words):
        self.message("write", model.write_message(address, words))

    def read(self, address, count):
        self.message("read", model.read_message(address, count))

    def outputs(self):
        return self.block.outputs[self.outputs_start:], self.block.reports[self.reports_start:]


def beat_lines(messages):
    lines = []
    for beats in messages:
        for index, beat in enumerate(beats):
            last = 1 if index == len(beats) - 1 else 0
            lines.append(f"{last:x}{beat:032x}")
    return lines


def input_lines(case):
    lines = []
    for line in case.lines:
        fields = line.split()
        if fields[0] == "command":
            continue
        first, count = int(fields[1]), int(fields[2])
        lines.append(beat_lines([case.beats[first:first + count]]))
    return [line for group in lines for line in group]


def write_case(case, folder, prefix=""):
    os.makedirs(folder, exist_ok=True)
    messages, reports = case.outputs()
    files = {
        "fs_in.hex": input_lines(case),
        "fs_out.hex": beat_lines(messages),
        "done.hex": [f"{status:x}{pair:02x}" for pair, status in reports],
        "case.txt": case.lines,
    }
    for name, lines in files.items():
        with open(os.path.join(folder, prefix + name), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))


def workload_case(case):
    case.write(0, model.hann_window_words())
    rng = random.Random(101)
    streams = [Stream(programme(rng, 4 * model.HALF)) for _ in range(10)]
    for pair, stream in enumerate(streams):
        case.stream_job(pair, stream)
    for pair in (0, 1):
        case.stream_job(pair, streams[pair])


def config_case(case):
    case.write(0, model.hann_window_words())
    rng = random.Random(202)
    stream = Stream(programme(rng, 4 * model.HALF))
    case.stream_job(20, stream)

    # new curves, seeds and shifts
    pan = [model.pan_word((max(0, 1000 - 90 * abs(i - 16)), min(1023, 40 * i + 200),
                           min(1023, 40 * (31 - i) + 200))) for i in range(32)]
    coherence = [model.coherence_word((1023 - 30 * c, 60 * c)) for c in range(16)]
    case.write(model.ADDRESS_PAN, pan)
    case.write(model.ADDRESS_COHERENCE, coherence)
    case.write(model.ADDRESS_SEEDS, [0x3B2C7F19])
    case.write(model.ADDRESS_HOP_SHIFT, [3])
    case.write(model.ADDRESS_BIN_SHIFT, [1])

    # second hop under the new settings, then a read behind its result
    case.stream_job(20, stream)
    case.read(model.ADDRESS_CAPABILITY, 8)
    case.stream_job(21, Stream(programme(rng, 4 * model.HALF)))

    # single reads
    case.read(model.ADDRESS_CAPABILITY, 1)
    case.read(model.ADDRESS_ERRORS, 1)
    case.read(model.ADDRESS_HOP_SHIFT, 1)
    case.read(model.ADDRESS_SEEDS, 1)
    case.read(model.ADDRESS_PAN + 10, 1)
    case.read(model.ADDRESS_COHERENCE + 5, 1)
    case.read(0x000, 4)
    case.read(0x108, 2)


def errors_case(case):
    case.write(0, model.hann_window_words())
    rng = random.Random(303)

    def good(pair):
        case.stream_job(pair, Stream(programme(rng, 2 * model.HALF)))

    good(30)

    # unknown types, one beat each
    for kind in (0, 4, 5, 6, 7, 8, 9, 10, 14, 15):
        case.message("unknown", [(kind << 124) | rng.getrandbits(124)])
    good(31)

    # job message for a pair with no command
    case.job(32, Stream(programme(rng, 2 * model.HALF)).message(32))
    good(33)

    # job cut short, last beat at index 300
    case.command(34)
    case.job(34, Stream(programme(rng, 2 * model.HALF)).message(34)[:301])
    good(35)

    # job cut to its header, which runs on the memories that job 35 left
    case.command(40)
    case.job(40, [model.header(model.TYPE_JOB, 40)])

    # window write cut, last beat at index 20
    other_window = [min(0xFFFF, w + 0x2000) | (min(0xFFFF, w + 0x2000) << 16)
                    for w in range(0, 0x10000, 0x100)]
    case.message("write", model.write_message(0, other_window)[:21])
    good(36)

    # write with two extra beats
    case.message("write", model.write_message(model.ADDRESS_SEEDS, [0x5D3A8E27]) + [0x1234, 0x5678])
    good(37)

    # job two beats too long
    case.command(38)
    case.job(38, Stream(programme(rng, 2 * model.HALF)).message(38) + [0xABCDEF, 0x123456])
    good(39)

    case.read(model.ADDRESS_ERRORS, 1)


def levels_case(case):
    case.write(0, model.hann_window_words())
    silent = [(0, 0)] * model.POINTS
    case.stream_job(50, Stream(silent))
    case.stream_job(51, Stream(square_frame()))
    case.stream_job(52, Stream(programme(random.Random(404), 2 * model.HALF, level_db=-70.0)))
    steady = Stream(steady_tone(4 * model.HALF, 40, -6.0, -56.0))
    for _ in range(3):
        case.stream_job(53, steady)

    # Near full scale the second hop's context brings imaginary cross-power
    # exponents of 32 and more, which no other case sends in.
    quadrature = Stream(quadrature_tone(4 * model.HALF, 40, -1.0))
    for _ in range(2):
        case.stream_job(54, quadrature)


def tones_case(case):
    case.write(0, model.hann_window_words())
    samples = edge_tones(random.Random(505), 2 * model.HALF)
    case.stream_job(60, Stream(samples))

    # seeds whose bin-0 phase would be a quarter turn
    case.write(model.ADDRESS_SEEDS, [0x63C02540])
    case.stream_job(61, Stream(samples))


# The cut jobs of the pairs case bring their own first frame beats, so that no
# two results match and a result sent for the wrong job fails. Sixteen beats
# keep fs_in.hex short, and the window is already some 4% of full scale at
# their last samples.
CUT_FRAME_BEATS = 16


def cut_job(rng, pair):
    samples = [(rng.randrange(-(1 << 23), 1 << 23), rng.randrange(-(1 << 23), 1 << 23))
               for _ in range(2 * CUT_FRAME_BEATS)]
    frame = samples + [(0, 0)] * (model.POINTS - len(samples))
    return model.job_message(pair, frame, [0] * model.HALF, [0] * model.WORDS)[:1 + CUT_FRAME_BEATS]


def check_results_differ(case):
    """Every job result must differ from every other in its context, audio and tail sections."""
    messages, _ = case.outputs()
    results = [beats for beats in messages if beats[0] >> 124 == model.TYPE_JOB]
    for name, first, end in (("context", 1, 129), ("audio", 129, 385), ("tail", 385, 641)):
        if len({tuple(beats[first:end]) for beats in results}) != len(results):
            raise AssertionError(f"{case.name}: two job results share their {name} beats")


def pairs_case(case):
    case.write(0, model.hann_window_words())
    rng = random.Random(808)

    # A full job fills the frame, context and tail memories for the cut jobs behind it.
    stream = Stream(programme(rng, 2 * model.HALF))
    case.stream_job(0, stream)

    # pairs 1 to 255, each commanded just before its job
    for pair in range(1, 256):
        case.command(pair)
        case.job(pair, cut_job(rng, pair))

    # every pair commanded ahead of its job, and the jobs in another order
    order = list(range(256))
    rng.shuffle(order)
    for pair in range(256):
        case.command(pair)
    for pair in order:
        case.job(pair, cut_job(rng, pair))

    check_results_differ(case)


def reset_segments(block, trace):
    first = Case("reset", block, trace)
    first.write(0, model.hann_window_words())
    first.write(model.ADDRESS_HOP_SHIFT, [5, 0, 0x12345678])
    first.write(model.ADDRESS_PAN + 16, [model.pan_word((100, 200, 300))])
    first.message("unknown", [(9 << 124) | 0x55])
    samples = programme(random.Random(606), 2 * model.HALF)
    first.stream_job(70, Stream(samples))

    block.reset()
    second = Case("reset", block, trace)
    second.write(0, model.hann_window_words())
    second.read(model.ADDRESS_ERRORS, 4)
    second.read(model.ADDRESS_PAN + 16, 1)
    second.stream_job(70, Stream(samples))
    return first, second


CASES = {
    "workload": workload_case,
    "config": config_case,
    "errors": errors_case,
    "levels": levels_case,
    "tones": tones_case,
    "pairs": pairs_case,
}


# Traces

def hex64(value):
    return f"{(value or 0) & MASK64:016x}"


def point_hex(point):
    return hex64(model.pack_point(point)) if point is not None else hex64(0)


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_traces(folder, jobs):
    """Per-unit traces of every job of a case, for the unit testbenches.

    Every file is plain hex for $readmemh. Each field is 16 hex digits, a
    64-bit two's complement value; a complex point is packed as on the memory
    bus (real part in bits 31:0, imaginary part in bits 63:32), and a field
    with no value (the back point of bins 0 and 256, the context words of bin
    256) is zero. Fields of one line are separated by spaces, so entry
    ``line * fields + field`` of a 64-bit array holds them. Job JJ is the
    JJ-th job that ran in the case, and jobs.txt gives its pair.

    ==================  ======  =======================================================
    File                Lines   Fields of a line
    ==================  ======  =======================================================
    jobJJ_points.hex    512     frame store point z[n]
    jobJJ_forward.hex   4608    position p after forward stage s, line 512 s + p
    jobJJ_pass1.hex     257     bin, X[k], X[512-k], context in, L, R, instantaneous
                                left, right, cross real, cross imaginary, hop-smoothed
                                (same four), cross-bin smoothed (same four), context
                                out, bin statistics word, pan, coherence, gc, gl, gr,
                                gs, Y1[k], Y1[512-k] (28 fields)
    jobJJ_pass2.hex     257     bin, X[k], X[512-k], bin statistics word, L, R, pan,
                                coherence, gc, gl, gr, gs, Y2[k], Y2[512-k], Y3[k],
                                Y3[512-k] (16 fields)
    jobJJ_inverseT.hex  5120    inverse transform T (1 to 3): input spectrum at line
                                p, position p after stage s at line 512 (s + 1) + p
    jobJJ_drain.hex     768     y[n] and y[n+256] of transform T at line 256 (T - 1) + n
    ==================  ======  =======================================================
    """
    os.makedirs(folder, exist_ok=True)
    index_lines = []
    for index, (pair, result) in enumerate(jobs):
        details = result.trace
        stem = os.path.join(folder, f"job{index:02d}_")
        index_lines.append(f"{index:02d} {pair}")

        write_lines(stem + "points.hex", [point_hex(p) for p in details["points"]])
        write_lines(stem + "forward.hex",
                    [point_hex(p) for stage in details["forward"] for p in stage])

        lines = []
        for entry in details["pass1"]:
            steering = entry.steering
            fields = [entry.k, model.pack_point(entry.front), model.pack_point(entry.back),
                      entry.context_in, model.pack_point(entry.left), model.pack_point(entry.right)]
            fields += list(entry.instant) + list(entry.smoothed) + list(entry.cross_smoothed)
            fields += [entry.context_out, entry.bin_word, steering.pan, steering.coherence,
                       steering.centre_gain, steering.left_gain, steering.right_gain,
                       steering.surround_gain]
            line = " ".join(hex64(value) for value in fields)
            line += " " + point_hex(entry.spectrum_front) + " " + point_hex(entry.spectrum_back)
            lines.append(line)
        write_lines(stem + "pass1.hex", lines)

        lines = []
        for entry in details["pass2"]:
            steering = entry.steering
            fields = [entry.k, model.pack_point(entry.front), model.pack_point(entry.back),
                      entry.bin_word, model.pack_point(entry.left), model.pack_point(entry.right),
                      steering.pan, steering.coherence, steering.centre_gain,
                      steering.left_gain, steering.right_gain, steering.surround_gain]
            line = " ".join(hex64(value) for value in fields)
            points = (entry.spectrum_front, entry.spectrum_back, entry.centre_front, entry.centre_back)
            line += " " + " ".join(point_hex(p) for p in points)
            lines.append(line)
        write_lines(stem + "pass2.hex", lines)

        first_pass, second_pass = details["pass1"], details["pass2"]
        inputs = (model.spectrum_from_pass(first_pass, "spectrum_front", "spectrum_back"),
                  model.spectrum_from_pass(second_pass, "spectrum_front", "spectrum_back"),
                  model.spectrum_from_pass(second_pass, "centre_front", "centre_back"))
        drain_lines = []
        for number, spectrum in enumerate(inputs, start=1):
            stages = [spectrum] + details[f"inverse{number}"]
            write_lines(stem + f"inverse{number}.hex",
                        [point_hex(p) for stage in stages for p in stage])
            for _, early, late in model.drain(stages[-1]):
                drain_lines.append(point_hex(early) + " " + point_hex(late))
        write_lines(stem + "drain.hex", drain_lines)
    write_lines(os.path.join(folder, "jobs.txt"), index_lines)


# Main

def generate(output, names, trace_folder=None):
    trace = trace_folder is not None
    for name in names:
        block = model.Block()
        if name == "reset":
            first, second = reset_segments(block, trace)
            folder = os.path.join(output, name)
            write_case(first, folder, "seg0_")
            write_case(second, folder, "seg1_")
            jobs = first.jobs + second.jobs
        else:
            case = Case(name, block, trace)
            CASES[name](case)
            write_case(case, os.path.join(output, name))
            jobs = case.jobs
        if trace:
            write_traces(os.path.join(trace_folder, name), jobs)


def main():
    names = list(CASES) + ["reset"]
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"),
                        help="folder that receives one subfolder a case")
    parser.add_argument("--trace", action="store_true",
                        help="also write per-unit traces (format in write_traces)")
    parser.add_argument("--trace-folder", default=os.path.join(ROOT, "build", "trace"))
    parser.add_argument("cases", nargs="*", default=names, help="cases to write")
    arguments = parser.parse_args()
    for name in arguments.cases:
        if name not in names:
            parser.error(f"unknown case {name}")
    generate(arguments.output, arguments.cases,
             arguments.trace_folder if arguments.trace else None)


if __name__ == "__main__":
    main()
