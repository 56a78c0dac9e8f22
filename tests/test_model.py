"""Checks of the reference model, the schedule model and the generated cases."""

import filecmp
import os
import random
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import float_reference  # noqa: E402
import gen_cases  # noqa: E402
import schedule  # noqa: E402
import upmixer_model as model  # noqa: E402

HANN = model.window_coefficients(model.hann_window_words())


def run_frame(frame, coefficients=HANN, config=None, context=None):
    points = model.window(frame, coefficients)
    return model.run_job(points, context or [0] * 256, [0] * 256, config or model.Config(), trace=True)


# Float reference over the level sweep
# The log approximations allow one pan step and two coherence steps.
PAN_STEPS = 1
COHERENCE_STEPS = 2


def within_tolerance(row):
    return row["pan_error"] <= PAN_STEPS and row["coherence_error"] <= COHERENCE_STEPS


def test_level_sweep_statistics():
    figures = float_reference.level_sweep("points")
    for level, row in figures.items():
        assert within_tolerance(row), f"{level} dB: {row}"


def test_level_sweep_from_samples():
    figures = float_reference.level_sweep("samples")
    for level, row in figures.items():
        assert within_tolerance(row), f"{level} dB: {row}"


def test_window_rounds():
    # round_shift(v, 19) takes half an LSB up, where a flooring shift would drop it
    half = 1 << 18
    assert model.window_point(1, -1, half) == (1, 0)
    assert model.window_point(1, -1, half - 1) == (0, 0)
    assert model.window_point(3, -3, half) == (2, -1)
    assert model.window_point(1 << 23, -(1 << 23), 65535) == (1048560, -1048560)


def test_level_sweep_fails_with_a_flooring_window(monkeypatch):
    # The window's half-LSB offset of a flooring shift shows in the lowest bins at -60 and -70 dB.
    monkeypatch.setattr(model, "window_point", lambda left, right, w: ((left * w) >> 19, (right * w) >> 19))
    figures = float_reference.level_sweep("samples")
    assert not all(within_tolerance(row) for row in figures.values())
    assert all(within_tolerance(row) for level, row in figures.items() if level > -60)


def test_silence_steers_to_defined_indices():
    result = run_frame([(0, 0)] * model.POINTS)
    config = model.Config()
    expected_gains = model.gains(16, 15, config)
    for entry in result.trace["pass1"]:
        assert entry.bin_word == 0
        assert (entry.steering.pan, entry.steering.coherence) == (16, 15)
        steering = entry.steering
        gains = (steering.centre_gain, steering.left_gain, steering.right_gain, steering.surround_gain)
        assert gains == expected_gains
    assert result.context_words == [0] * 256
    assert set(result.audio) == {0}


def test_right_channel_fifty_db_down_keeps_its_power():
    stream = gen_cases.Stream(gen_cases.steady_tone(5 * 256, 40, -6.0, -56.0))
    for _ in range(3):
        points = model.window(stream.frame(), HANN)
        result = model.run_job(points, stream.context, stream.tail, model.Config(), trace=True)
        stream.advance(result)
    word = result.trace["pass1"][40].bin_word
    left, right = word & 0xFFFF, (word >> 16) & 0xFFFF
    assert right & 1023 != 0
    assert right >> 10 != left >> 10
    ratio = model.decode_power(left) / model.decode_power(right)
    assert 10 ** 4.9 < ratio < 10 ** 5.1


# Bounds

def test_clipped_square_stays_in_range():
    result = run_frame(gen_cases.square_frame())
    X = result.trace["X"]
    assert 2 ** 28.1 < abs(X[64][0]) < 2 ** 28.5
    assert max(max(abs(part) for part in point) for point in X) < 2 ** 29.5
    for entry in result.trace["pass1"]:
        assert max(abs(value) for value in entry.instant) < 2 ** 61
        assert max(abs(value) for value in entry.smoothed) < 2 ** 61


@pytest.mark.parametrize("window_name", ["hann", "flat"])
def test_full_scale_inputs_fit(window_name):
    coefficients = HANN if window_name == "hann" else [65535] * model.POINTS
    top, bottom = (1 << 23) - 1, -(1 << 23)
    rng = random.Random(9)
    frames = [
        [(top, top)] * model.POINTS,
        [(top, bottom)] * model.POINTS,
        [(top if n % 2 else bottom, bottom if n % 2 else top) for n in range(model.POINTS)],
        [(rng.choice((top, bottom)), rng.choice((top, bottom))) for n in range(model.POINTS)],
    ]
    for frame in frames:
        context = [0] * 256
        for _ in range(3):
            result = run_frame(frame, coefficients, context=context)
            context = result.context_words
            for entry in result.trace["pass1"][:256]:
                assert max(abs(value) for value in entry.smoothed) < 2 ** 61
                assert max(abs(value) for value in entry.cross_smoothed) < 2 ** 61


def test_bound_check_raises_on_overflow():
    with pytest.raises(OverflowError):
        model.check_stage([(1 << 31, 0)], "test")
    with pytest.raises(OverflowError):
        model.cross_bin_smooth(1 << 63, 1 << 63, 0)


def test_foreign_context_word_needs_65_bit_difference():
    # largest positive cross-power a context word can hold, against a negative instantaneous value
    old = model.decode_cross((63 << 9) | 511)
    smoothed = model.hop_smooth(-(1 << 60), old, 2)
    assert -(1 << 63) <= smoothed < (1 << 63)


# Reconstruction

def test_unity_like_gains_reconstruct_input():
    """Left and right come back as the input times 1022/1024 within 48 LSB plus 2**-15 of the peak."""
    block = model.Block()
    block.run([
        ("message", model.write_message(0, model.hann_window_words())),
        ("message", model.write_message(model.ADDRESS_PAN, [model.pan_word((0, 1023, 1023))] * 32)),
        ("message", model.write_message(model.ADDRESS_COHERENCE, [model.coherence_word((1023, 0))] * 16)),
    ])
    samples = gen_cases.programme(random.Random(3), 5 * 256, level_db=0)
    stream = gen_cases.Stream(samples)
    peak = max(max(abs(left), abs(right)) for left, right in samples)
    bound = 48 + peak / 2 ** 15
    for hop in range(4):
        block.command(5)
        block.receive(stream.message(5))
        result = block.last_result
        stream.advance(result)
        assert block.reports[-1] == (5, 0)
        assert set(result.audio[512:]) == {0}
        if hop == 0:
            continue
        for n in range(256):
            for channel in range(2):
                expected = samples[256 * hop + n][channel] * 1022 / 1024
                assert abs(result.audio[2 * n + channel] - expected) <= bound, (hop, n, channel)


# Message layer

def test_registers_and_errors():
    block = model.Block(lanes=2)
    assert block.read_register(model.ADDRESS_CAPABILITY) == 0x12A
    assert model.Block(lanes=1).read_register(model.ADDRESS_CAPABILITY) == 0x11A
    assert block.read_register(model.ADDRESS_SEEDS) == 0xA75B1135
    assert block.read_register(model.ADDRESS_PAN + 16) == 1023 | (1023 << 10) | (960 << 20)
    assert block.read_register(model.ADDRESS_COHERENCE + 15) == 303 | (720 << 10)

    block.receive(model.write_message(0x102, [0xFFFFFFFF, 0xFFFFFFFF, 0x1, 0x7, 0x7, 0x7]))
    assert [block.read_register(0x102 + i) for i in range(6)] == [0xF, 0x7, 0x1, 0, 0, 0]
    block.receive(model.write_message(model.ADDRESS_CAPABILITY, [0, 5]))
    assert block.read_register(model.ADDRESS_ERRORS) == 0

    block.receive([7 << 124])
    block.receive(model.write_message(0x120, [1, 2, 3])[:2])
    block.receive(model.write_message(0x104, [9]) + [1])
    block.receive(model.read_message(0x100, 1) + [0])
    assert block.errors == 4
    assert block.read_register(0x120) == 1
    assert block.read_register(0x121) == model.pan_word(model.reset_pan_curve()[1])
    assert block.read_register(0x104) == 9

    block.reset()
    assert block.errors == 0
    assert block.read_register(0x120) == model.pan_word(model.reset_pan_curve()[0])


def test_job_commands_and_reports():
    block = model.Block()
    block.receive(model.write_message(0, model.hann_window_words()))
    message = gen_cases.Stream(gen_cases.programme(random.Random(1), 512)).message(4)

    block.receive(message)
    assert block.reports == [] and block.errors == 1

    block.command(4)
    block.command(4)
    block.receive(message)
    block.command(4)
    block.receive(message[:300])
    assert block.reports == [(4, 2), (4, 1)]
    assert [len(beats) for beats in block.outputs] == [641, 641]


# Generated cases

def test_cases_are_up_to_date(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"),
                    "--output", str(tmp_path)], check=True)
    committed = os.path.join(ROOT, "tests", "cases")
    names = sorted(name for name in os.listdir(tmp_path))
    # memory/ holds the memory rule's hand-written inputs (tests/test_memory.py), which gen_cases.py does not write
    assert names == sorted(name for name in os.listdir(committed) if name not in ("README.rst", "memory"))
    for name in names:
        files = sorted(os.listdir(tmp_path / name))
        assert files == sorted(os.listdir(os.path.join(committed, name)))
        match, mismatch, errors = filecmp.cmpfiles(tmp_path / name, os.path.join(committed, name),
                                                   files, shallow=False)
        assert mismatch == [] and errors == [], f"{name}: {mismatch + errors}"


# Schedule

@pytest.fixture(scope="module")
def engines():
    return {lanes: schedule.schedule(lanes, jobs=4) for lanes in (2, 1)}


def test_schedule_meets_throughput(engines):
    assert schedule.steady_period(engines[2]) <= 5500
    assert schedule.steady_period(engines[1]) <= 10500


def test_schedule_gaps_are_the_same_every_job(engines):
    for engine in engines.values():
        for name, entries in schedule.gap_table(engine).items():
            assert len(entries) == 1, f"{name}: {entries}"


def test_schedule_check_finds_missing_gap(engines):
    gaps = {name: entries.pop()[1] for name, entries in schedule.gap_table(engines[2]).items()}
    gaps["I1_0"] -= 1
    with pytest.raises(schedule.ScheduleError):
        schedule.schedule(2, jobs=2, fixed_gaps=gaps)


def test_schedule_check_finds_bank_conflict():
    def shared_bank(position):
        return schedule.parity(position) + 2 * ((position >> 6) & 1)
    with pytest.raises(schedule.ScheduleError):
        schedule.schedule(2, jobs=1, bank=shared_bank)
