"""Bit-exact reference model of the upmixer block.

The unit-level functions follow the arithmetic of the upmixer block
specification step by step, on plain Python integers. The Block class adds the
message layer of the interface specification: it takes fs_in messages and job
commands in order and gives the fs_out messages and the job_done reports.
"""

import math
from dataclasses import dataclass, field

POINTS = 512
HALF = 256
BINS = 257
VALUES = 1280
WORDS = 256
JOB_BEATS = 641

TYPE_JOB = 1
TYPE_WRITE = 2
TYPE_READ = 3

ADDRESS_CAPABILITY = 0x100
ADDRESS_ERRORS = 0x101
ADDRESS_HOP_SHIFT = 0x102
ADDRESS_BIN_SHIFT = 0x103
ADDRESS_SEEDS = 0x104
ADDRESS_PAN = 0x120
ADDRESS_COHERENCE = 0x140

RESET_HOP_SHIFT = 2
RESET_BIN_SHIFT = 2
RESET_SEEDS = 0xA75B1135
REVISION_A = 0xA
VERSION = 1


# Integer helpers

def bitlen(value):
    return value.bit_length()


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def bitrev(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_width(value, bits, what):
    """Raise OverflowError when value does not fit a signed field of bits."""
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{what} {value} does not fit {bits} signed bits")
    return value


# Constant tables

TWIDDLE_COS = [round(65536 * math.cos(2 * math.pi * e / POINTS)) for e in range(HALF)]
TWIDDLE_SIN = [round(65536 * math.sin(2 * math.pi * e / POINTS)) for e in range(HALF)]
ROTATION_COS = [round(2047 * math.cos(2 * math.pi * p / 16)) for p in range(16)]
ROTATION_SIN = [round(2047 * math.sin(2 * math.pi * p / 16)) for p in range(16)]
BITREV8 = [bitrev(m, 8) for m in range(HALF)]
BITREV9 = [bitrev(n, 9) for n in range(POINTS)]


# Packed words

def pack_point(point):
    real, imaginary = point
    return (real & 0xFFFFFFFF) | ((imaginary & 0xFFFFFFFF) << 32)


def unpack_point(word):
    return (signed(word, 32), signed(word >> 32, 32))


def pack_values(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFFFFFF) << (24 * i)
    return word


def unpack_values(word):
    return [signed(word >> (24 * i), 24) for i in range(5)]


# Statistic formats

def encode_power(value):
    if value < 0:
        raise ValueError(f"power {value} is negative")
    exponent = max(0, bitlen(value) - 10)
    return (exponent << 10) | (value >> exponent)


def decode_power(field16):
    exponent = (field16 >> 10) & 63
    return (field16 & 1023) << min(exponent, 53)


def encode_signed(value, mantissa_bits):
    magnitude = abs(value)
    exponent = max(0, bitlen(magnitude) - mantissa_bits)
    sign = 1 if value < 0 else 0
    return (sign << (mantissa_bits + 6)) | (exponent << mantissa_bits) | (magnitude >> exponent)


def decode_cross(field16):
    exponent = (field16 >> 9) & 63
    magnitude = (field16 & 511) << min(exponent, 54)
    return -magnitude if field16 >> 15 else magnitude


def encode_context(statistics):
    left, right, cross_real, cross_imaginary = statistics
    return (encode_power(left)
            | (encode_power(right) << 16)
            | (encode_signed(cross_real, 9) << 32)
            | (encode_signed(cross_imaginary, 9) << 48))


def decode_context(word):
    return (decode_power(word & 0xFFFF),
            decode_power((word >> 16) & 0xFFFF),
            decode_cross((word >> 32) & 0xFFFF),
            decode_cross((word >> 48) & 0xFFFF))


def encode_bin_word(statistics):
    left, right, cross_real, cross_imaginary = statistics
    return (encode_power(left)
            | (encode_power(right) << 16)
            | (encode_signed(cross_real, 9) << 32)
            | (encode_signed(cross_imaginary, 8) << 48))


# Configuration

def reset_pan_curve():
    curve = []
    for i in range(32):
        centre = max(0, 1023 - 128 * abs(i - 16))
        left = min(1023, 64 * i)
        right = min(1023, 64 * (31 - i))
        curve.append((centre, left, right))
    return curve


def reset_coherence_curve():
    return [(1023 - 48 * c, 48 * c) for c in range(16)]


def pan_word(entry):
    centre, left, right = entry
    return centre | (left << 10) | (right << 20)


def coherence_word(entry):
    front, surround = entry
    return front | (surround << 10)


@dataclass
class Config:
    hop_shift: int = RESET_HOP_SHIFT
    bin_shift: int = RESET_BIN_SHIFT
    seeds: int = RESET_SEEDS
    pan_curve: list = field(default_factory=reset_pan_curve)
    coherence_curve: list = field(default_factory=reset_coherence_curve)

    def seed(self, channel):
        """Return (mul, add) of channel 0 (left surround) or 1 (right surround)."""
        value = self.seeds >> (16 * channel)
        return ((value >> 8) & 0xFF, value & 0xFF)


# Windowing

def window_coefficients(words):
    coefficients = []
    for word in words:
        coefficients.append(word & 0xFFFF)
        coefficients.append((word >> 16) & 0xFFFF)
    return coefficients


def window_point(left, right, coefficient):
    return (round_shift(left * coefficient, 19), round_shift(right * coefficient, 19))


def window(frame, coefficients):
    """Window 512 (left, right) samples into packed points z[n]."""
    return [window_point(left, right, w) for (left, right), w in zip(frame, coefficients)]


# Transforms

def forward_multiply(point, e):
    real, imaginary = point
    c, s = TWIDDLE_COS[e], TWIDDLE_SIN[e]
    return (real * c + imaginary * s, imaginary * c - real * s)


def inverse_multiply(point, e):
    real, imaginary = point
    c, s = TWIDDLE_COS[e], TWIDDLE_SIN[e]
    return (real * c - imaginary * s, imaginary * c + real * s)


def check_stage(data, what):
    for position, (real, imaginary) in enumerate(data):
        check_width(real, 32, f"{what} position {position} real")
        check_width(imaginary, 32, f"{what} position {position} imaginary")


def forward_fft(points, stages=None):
    """Forward transform of the frame store contents, X[k] at position k.

    points holds z[0..511] as the two frame banks do (bank 0 address r is
    z[r], bank 1 address r is z[r+256]). When stages is a list, the data after
    each of the nine stages are appended to it.
    """
    data = [None] * POINTS

    # stage-0 read from the frame banks
    for m in range(HALF):
        r = BITREV8[m]
        data[2 * m] = points[r]
        data[2 * m + 1] = points[r + HALF]

    for s in range(9):
        span = 1 << s
        for p in range(POINTS):
            if p & span:
                continue
            e = (p & (span - 1)) << (8 - s)
            a_real, a_imaginary = data[p]
            product_real, product_imaginary = forward_multiply(data[p + span], e)
            t_real = round_shift(product_real, 16)
            t_imaginary = round_shift(product_imaginary, 16)
            data[p] = (a_real + t_real, a_imaginary + t_imaginary)
            data[p + span] = (a_real - t_real, a_imaginary - t_imaginary)
        check_stage(data, f"forward stage {s}")
        if stages is not None:
            stages.append(list(data))
    return data


def inverse_fft(spectrum, stages=None):
    """Inverse transform, Y[t] at position t in, y[n] at position bitrev9(n) out."""
    data = list(spectrum)
    for s in range(9):
        span = HALF >> s
        for p in range(POINTS):
            if p & span:
                continue
            e = (p & (span - 1)) << s
            a_real, a_imaginary = data[p]
            b_real, b_imaginary = data[p + span]
            difference = (a_real - b_real, a_imaginary - b_imaginary)
            product_real, product_imaginary = inverse_multiply(difference, e)
            data[p] = ((a_real + b_real) >> 1, (a_imaginary + b_imaginary) >> 1)
            data[p + span] = (round_shift(product_real, 17), round_shift(product_imaginary, 17))
        check_stage(data, f"inverse stage {s}")
        if stages is not None:
            stages.append(list(data))
    return data


def drain(positions):
    """Last-stage results in drain order: (n, y[n], y[n+256]) for n = 0..255."""
    return [(n, positions[BITREV9[n]], positions[BITREV9[n + HALF]]) for n in range(HALF)]


# Statistics

def separate(front, back):
    x_real, x_imaginary = front
    y_real, y_imaginary = back
    left = ((x_real + y_real) >> 1, (x_imaginary - y_imaginary) >> 1)
    right = ((x_imaginary + y_imaginary) >> 1, (y_real - x_real) >> 1)
    return left, right


def instantaneous(left, right):
    largest = max(abs(left[0]), abs(left[1]), abs(right[0]), abs(right[1]))
    shift = max(0, bitlen(largest) - 15)
    left_real, left_imaginary = left[0] >> shift, left[1] >> shift
    right_real, right_imaginary = right[0] >> shift, right[1] >> shift
    scale = 2 * shift
    return ((left_real * left_real + left_imaginary * left_imaginary) << scale,
            (right_real * right_real + right_imaginary * right_imaginary) << scale,
            (left_real * right_real + left_imaginary * right_imaginary) << scale,
            (left_imaginary * right_real - left_real * right_imaginary) << scale)


def hop_smooth(instant, old, shift):
    # The difference takes 65 bits when the context word was not written by
    # the block; the result lies between old and instant, so it fits 64 bits.
    difference = check_width(instant - old, 65, "hop smoothing difference")
    return check_width(old + (difference >> shift), 64, "hop-smoothed statistic")


def cross_bin_smooth(previous, current, shift):
    value = previous - (previous >> shift) + (current >> shift)
    return check_width(value, 64, "cross-bin statistic")


# Steering

def logarithm(mantissa, exponent):
    """Base-2 logarithm in sixteenths of an octave, None for a zero mantissa."""
    if mantissa == 0:
        return None
    q = bitlen(mantissa)
    if q >= 5:
        fraction = (mantissa >> (q - 5)) & 15
    else:
        fraction = (mantissa << (5 - q)) & 15
    return 16 * (exponent + q - 1) + fraction


def bin_word_logarithms(word):
    left = word & 0xFFFF
    right = (word >> 16) & 0xFFFF
    cross_real = (word >> 32) & 0xFFFF
    cross_imaginary = (word >> 48) & 0x7FFF
    return (logarithm(left & 1023, left >> 10),
            logarithm(right & 1023, right >> 10),
            logarithm(cross_real & 511, (cross_real >> 9) & 63),
            logarithm(cross_imaginary & 255, (cross_imaginary >> 8) & 63))


def steering_indices(word):
    """Pan index (0..31) and coherence index (0..15) of a bin statistics word."""
    lll, lrr, lcr, lci = bin_word_logarithms(word)

    # cross magnitude
    if lcr is not None and lci is not None:
        lm = max(lcr, lci) + max(0, 8 - (abs(lcr - lci) >> 1))
    elif lcr is not None:
        lm = lcr
    else:
        lm = lci

    # pan
    if lll is None and lrr is None:
        pan = 16
    elif lll is None:
        pan = 0
    elif lrr is None:
        pan = 31
    else:
        pan = clamp(16 + ((lll - lrr) >> 4), 0, 31)

    # coherence
    if lll is None or lrr is None or lm is None:
        coherence = 15
    else:
        coherence = clamp((lll + lrr - 2 * lm) >> 3, 0, 15)
    return pan, coherence


def gains(pan, coherence, config):
    centre, left, right = config.pan_curve[pan]
    front, surround = config.coherence_curve[coherence]
    return ((centre * front) >> 10, (left * front) >> 10, (right * front) >> 10, surround)


def gain_multiply(point, gain):
    return ((point[0] * gain) >> 10, (point[1] * gain) >> 10)


def phase(k, mul, add):
    if k == 0 or k == HALF:
        return 0
    return (((k * mul) + add) >> 4) & 15


def rotate(point, p):
    real, imaginary = point
    return ((real * ROTATION_COS[p] - imaginary * ROTATION_SIN[p]) >> 11,
            (real * ROTATION_SIN[p] + imaginary * ROTATION_COS[p]) >> 11)


def pack_pair(first, second, k):
    """Packed points (Y[k], Y[512-k]) of two real channels; Y[512-k] is None at bins 0 and 256."""
    a_real, a_imaginary = first
    b_real, b_imaginary = second
    if k == 0 or k == HALF:
        return (a_real, b_real), None
    return ((a_real - b_imaginary, a_imaginary + b_real),
            (a_real + b_imaginary, b_real - a_imaginary))


@dataclass
class Steering:
    pan: int
    coherence: int
    centre_gain: int
    left_gain: int
    right_gain: int
    surround_gain: int
    front_left: tuple
    front_right: tuple
    centre: tuple
    surround_left: tuple
    surround_right: tuple


def steer(word, left, right, k, config):
    pan, coherence = steering_indices(word)
    gc, gl, gr, gs = gains(pan, coherence, config)
    mid = ((left[0] + right[0]) >> 1, (left[1] + right[1]) >> 1)
    left_mul, left_add = config.seed(0)
    right_mul, right_add = config.seed(1)
    return Steering(
        pan=pan,
        coherence=coherence,
        centre_gain=gc,
        left_gain=gl,
        right_gain=gr,
        surround_gain=gs,
        front_left=gain_multiply(left, gl),
        front_right=gain_multiply(right, gr),
        centre=gain_multiply(mid, gc),
        surround_left=rotate(gain_multiply(left, gs), phase(k, left_mul, left_add)),
        surround_right=rotate(gain_multiply(right, gs), phase(k, right_mul, right_add)),
    )


# Passes

@dataclass
class PassOneBin:
    k: int
    front: tuple
    back: tuple
    context_in: int
    left: tuple
    right: tuple
    instant: tuple
    smoothed: tuple
    cross_smoothed: tuple
    context_out: int
    bin_word: int
    steering: Steering
    spectrum_front: tuple
    spectrum_back: tuple


@dataclass
class PassTwoBin:
    k: int
    front: tuple
    back: tuple
    bin_word: int
    left: tuple
    right: tuple
    steering: Steering
    spectrum_front: tuple
    spectrum_back: tuple
    centre_front: tuple
    centre_back: tuple


def pass_points(X, k):
    return X[k], X[(POINTS - k) % POINTS]


def pass1(X, context_words, config):
    """Pass 1 over bins 0..256: statistics, new context words and the I1 spectrum."""
    result = []
    smoothed = None
    cross_smoothed = None
    for k in range(BINS):
        front, back = pass_points(X, k)
        left, right = separate(front, back)
        instant = instantaneous(left, right)
        for value in instant:
            check_width(value, 64, f"instantaneous statistic of bin {k}")

        # hop and cross-bin smoothing
        if k < HALF:
            old = decode_context(context_words[k])
            smoothed = tuple(hop_smooth(i, o, config.hop_shift) for i, o in zip(instant, old))
            context_out = encode_context(smoothed)
            context_in = context_words[k]
            if k == 0:
                cross_smoothed = smoothed
            else:
                cross_smoothed = tuple(cross_bin_smooth(q, s, config.bin_shift)
                                       for q, s in zip(cross_smoothed, smoothed))
        else:
            context_in = None
            context_out = None
        bin_word = encode_bin_word(cross_smoothed)

        steering = steer(bin_word, left, right, k, config)
        spectrum_front, spectrum_back = pack_pair(steering.front_left, steering.front_right, k)
        result.append(PassOneBin(k, front, back, context_in, left, right, instant, smoothed,
                                 cross_smoothed, context_out, bin_word, steering,
                                 spectrum_front, spectrum_back))
    return result


def pass2(X, bin_words, config):
    """Pass 2 over bins 0..256: the I2 and I3 spectra from the stored bin words."""
    result = []
    for k in range(BINS):
        front, back = pass_points(X, k)
        left, right = separate(front, back)
        bin_word = bin_words[min(k, HALF - 1)]
        steering = steer(bin_word, left, right, k, config)
        spectrum_front, spectrum_back = pack_pair(steering.surround_left, steering.surround_right, k)
        centre_front, centre_back = pack_pair(steering.centre, (0, 0), k)
        result.append(PassTwoBin(k, front, back, bin_word, left, right, steering,
                                 spectrum_front, spectrum_back, centre_front, centre_back))
    return result


def spectrum_from_pass(bins, front_name, back_name):
    spectrum = [None] * POINTS
    for entry in bins:
        spectrum[entry.k] = getattr(entry, front_name)
        back = getattr(entry, back_name)
        if back is not None:
            spectrum[POINTS - entry.k] = back
    for position, point in enumerate(spectrum):
        check_width(point[0], 32, f"spectrum position {position} real")
        check_width(point[1], 32, f"spectrum position {position} imaginary")
    return spectrum


# Overlap-add

def overlap_add(first, second, third, tail_words):
    """Audio values and new tail words from the three inverse results (by position)."""
    tail = []
    for word in tail_words:
        tail.extend(unpack_values(word))
    audio = [0] * VALUES
    new_tail = [0] * VALUES

    # front pair, surround pair, centre
    for base, positions, channels in ((0, first, 2), (512, second, 2), (1024, third, 1)):
        for n, early, late in drain(positions):
            for channel in range(channels):
                index = base + channels * n + channel
                audio[index] = sat24((early[channel] << 3) + tail[index])
                new_tail[index] = sat24(late[channel] << 3)

    words = [pack_values(new_tail[5 * i:5 * i + 5]) for i in range(WORDS)]
    return audio, words


# Whole job

@dataclass
class JobResult:
    context_words: list
    audio: list
    tail_words: list
    trace: dict = None


def run_job(points, context_words, tail_words, config, trace=False):
    """One job on the frame, context and tail memory contents."""
    stages = {name: [] for name in ("forward", "inverse1", "inverse2", "inverse3")} if trace else {}

    X = forward_fft(points, stages.get("forward"))
    first_pass = pass1(X, context_words, config)
    y1 = inverse_fft(spectrum_from_pass(first_pass, "spectrum_front", "spectrum_back"),
                     stages.get("inverse1"))

    bin_words = [entry.bin_word for entry in first_pass[:HALF]]
    second_pass = pass2(X, bin_words, config)
    y2 = inverse_fft(spectrum_from_pass(second_pass, "spectrum_front", "spectrum_back"),
                     stages.get("inverse2"))
    y3 = inverse_fft(spectrum_from_pass(second_pass, "centre_front", "centre_back"),
                     stages.get("inverse3"))

    audio, new_tail = overlap_add(y1, y2, y3, tail_words)
    context_out = [entry.context_out for entry in first_pass[:HALF]]
    details = None
    if trace:
        details = dict(stages, points=list(points), X=X, pass1=first_pass, pass2=second_pass,
                       y=(y1, y2, y3))
    return JobResult(context_out, audio, new_tail, details)


# Messages

def header(kind, low=0):
    return (kind << 124) | low


def job_message(pair, frame, context_words, tail_words):
    """Beats of a job message: frame of 512 (left, right), 256 context and 256 tail words."""
    beats = [header(TYPE_JOB, pair & 0xFF)]
    for i in range(HALF):
        (left0, right0), (left1, right1) = frame[2 * i], frame[2 * i + 1]
        beats.append((left0 & 0xFFFFFF)
                     | ((right0 & 0xFFFFFF) << 24)
                     | ((left1 & 0xFFFFFF) << 64)
                     | ((right1 & 0xFFFFFF) << 88))
    for i in range(128):
        beats.append(context_words[2 * i] | (context_words[2 * i + 1] << 64))
    beats.extend(tail_words)
    return beats


def write_message(address, words):
    return [header(TYPE_WRITE, (address & 0xFFFF) | ((len(words) & 0xFFFF) << 16))] + list(words)


def read_message(address, count):
    return [header(TYPE_READ, (address & 0xFFFF) | ((count & 0xFFFF) << 16))]


def result_message(pair, result):
    beats = [header(TYPE_JOB, pair & 0xFF)]
    for i in range(128):
        beats.append(result.context_words[2 * i] | (result.context_words[2 * i + 1] << 64))
    for i in range(WORDS):
        beats.append(pack_values(result.audio[5 * i:5 * i + 5]))
    beats.extend(result.tail_words)
    return beats


def hann_window_words():
    """A Hann window offset by half a sample, with w[n] + w[n+256] = 65536 in 16 bits."""
    low = [clamp(round(65536 * math.sin(math.pi * (n + 0.5) / POINTS) ** 2), 1, 65535)
           for n in range(HALF)]
    coefficients = low + [65536 - w for w in low]
    return [coefficients[2 * i] | (coefficients[2 * i + 1] << 16) for i in range(WORDS)]


class UnwrittenMemory(Exception):
    """A job or read used a memory word with no defined contents."""


class Block:
    """The block at its ports: fs_in messages and job commands in, fs_out messages and reports out.

    Everything happens in the order given. A command takes effect after every
    earlier message has been handled, and a job's report follows its result.
    The memories start with no contents, and a job that reads a word never
    written raises UnwrittenMemory.
    """

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.window_memory = [None] * WORDS
        self.frame_memory = [None] * POINTS
        self.context_memory = [None] * HALF
        self.tail_memory = [None] * WORDS
        self.outputs = []
        self.reports = []
        self.last_result = None
        self.reset()

    def reset(self):
        self.config = Config()
        self.errors = 0
        self.commanded = {}

    # configuration registers

    def count_error(self):
        self.errors = min(0xFFFF, self.errors + 1)

    def read_register(self, address):
        if address < 0x100:
            word = self.window_memory[address]
            if word is None:
                raise UnwrittenMemory(f"window word {address}")
            return word
        if address == ADDRESS_CAPABILITY:
            return (VERSION << 8) | (self.lanes << 4) | REVISION_A
        if address == ADDRESS_ERRORS:
            return self.errors
        if address == ADDRESS_HOP_SHIFT:
            return self.config.hop_shift
        if address == ADDRESS_BIN_SHIFT:
            return self.config.bin_shift
        if address == ADDRESS_SEEDS:
            return self.config.seeds
        if ADDRESS_PAN <= address < ADDRESS_PAN + 32:
            return pan_word(self.config.pan_curve[address - ADDRESS_PAN])
        if ADDRESS_COHERENCE <= address < ADDRESS_COHERENCE + 16:
            return coherence_word(self.config.coherence_curve[address - ADDRESS_COHERENCE])
        return 0

    def write_register(self, address, word):
        word &= 0xFFFFFFFF
        if address < 0x100:
            self.window_memory[address] = word
        elif address == ADDRESS_HOP_SHIFT:
            self.config.hop_shift = word & 0xF
        elif address == ADDRESS_BIN_SHIFT:
            self.config.bin_shift = word & 0x7
        elif address == ADDRESS_SEEDS:
            self.config.seeds = word
        elif ADDRESS_PAN <= address < ADDRESS_PAN + 32:
            self.config.pan_curve[address - ADDRESS_PAN] = (
                word & 1023, (word >> 10) & 1023, (word >> 20) & 1023)
        elif ADDRESS_COHERENCE <= address < ADDRESS_COHERENCE + 16:
            self.config.coherence_curve[address - ADDRESS_COHERENCE] = (
                word & 1023, (word >> 10) & 1023)

    # job control

    def command(self, pair):
        if pair in self.commanded:
            self.commanded[pair] = True
        else:
            self.commanded[pair] = False

    def ingest_job(self, beats):
        coefficients = [None] * POINTS
        for i, word in enumerate(self.window_memory):
            if word is not None:
                coefficients[2 * i] = word & 0xFFFF
                coefficients[2 * i + 1] = word >> 16

        for index, beat in enumerate(beats[1:JOB_BEATS], start=1):
            if index <= HALF:
                i = index - 1
                samples = ((signed(beat, 24), signed(beat >> 24, 24)),
                           (signed(beat >> 64, 24), signed(beat >> 88, 24)))
                for offset, (left, right) in enumerate(samples):
                    n = 2 * i + offset
                    if coefficients[n] is None:
                        raise UnwrittenMemory(f"window coefficient {n}")
                    self.frame_memory[n] = window_point(left, right, coefficients[n])
            elif index <= HALF + 128:
                i = index - HALF - 1
                self.context_memory[2 * i] = beat & 0xFFFFFFFFFFFFFFFF
                self.context_memory[2 * i + 1] = (beat >> 64) & 0xFFFFFFFFFFFFFFFF
            else:
                self.tail_memory[index - HALF - 129] = beat

    def run_commanded_job(self, pair, beats, trace):
        repeated = self.commanded.pop(pair)
        self.ingest_job(beats)
        for name, memory in (("frame", self.frame_memory), ("context", self.context_memory),
                             ("tail", self.tail_memory)):
            if None in memory:
                raise UnwrittenMemory(f"{name} memory word {memory.index(None)}")

        result = run_job(self.frame_memory, self.context_memory, self.tail_memory,
                         self.config, trace)
        self.tail_memory = list(result.tail_words)
        self.last_result = result
        status = (1 if len(beats) != JOB_BEATS else 0) | (2 if repeated else 0)
        self.outputs.append(result_message(pair, result))
        self.reports.append((pair, status))

    def receive(self, beats, trace=False):
        """Handle one fs_in message, its last beat being the last of the list."""
        first = beats[0]
        kind = first >> 124
        if kind == TYPE_JOB:
            pair = first & 0xFF
            if pair not in self.commanded:
                self.count_error()
                return
            self.run_commanded_job(pair, beats, trace)
        elif kind == TYPE_WRITE:
            address = first & 0xFFFF
            count = (first >> 16) & 0xFFFF
            words = beats[1:]
            for i, word in enumerate(words[:count]):
                self.write_register((address + i) & 0xFFFF, word)
            if len(words) != count:
                self.count_error()
        elif kind == TYPE_READ:
            address = first & 0xFFFF
            count = (first >> 16) & 0xFFFF
            answer = [header(TYPE_READ, first & 0xFFFFFFFF)]
            answer.extend(self.read_register((address + i) & 0xFFFF) for i in range(count))
            self.outputs.append(answer)
            if len(beats) != 1:
                self.count_error()
        else:
            self.count_error()

    def run(self, items, trace=False):
        """Handle ('command', pair), ('message', beats) and ('reset',) items in order."""
        for item in items:
            if item[0] == "command":
                self.command(item[1])
            elif item[0] == "message":
                self.receive(item[1], trace)
            elif item[0] == "reset":
                self.reset()
            else:
                raise ValueError(f"unknown item {item[0]}")
        return self.outputs, self.reports
