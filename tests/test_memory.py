"""Checks of the memory rule of make signoff and make trial-top (flow/memory.py)."""

import os
import sys
import threading
import time

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))

import memory  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases", "memory")
PEAKS = {"big": (20.0, "test"), "small": (2.0, "test"), "*": (4.0, "test")}


def test_meminfo_reads_available():
    total, available = memory.meminfo(os.path.join(CASES, "meminfo_16g.txt"))
    assert total == 24 * memory.GIB
    assert available == 16 * memory.GIB


def test_meminfo_without_available_fails():
    with pytest.raises(memory.MemoryFault, match="gives no MemAvailable"):
        memory.meminfo(os.path.join(CASES, "meminfo_cut.txt"))


def test_meminfo_missing_fails():
    with pytest.raises(memory.MemoryFault, match="is missing"):
        memory.meminfo(os.path.join(CASES, "no_such_file"))


def test_meminfo_unparsed_line_fails(tmp_path):
    bad = tmp_path / "meminfo"
    bad.write_text("MemTotal: 1 kB\nMemAvailable: lots\n")
    with pytest.raises(memory.MemoryFault, match="unparsed line"):
        memory.meminfo(bad)


def test_plan_holds_runs_back_on_less_memory():
    steps = ["big", "big", "big", "big"]
    # 1.25 x 20 = 25 GiB each: four fit in 110, one at a time in 40
    assert [len(wave) for wave in memory.plan(steps, PEAKS, 110.0)] == [4]
    assert [len(wave) for wave in memory.plan(steps, PEAKS, 60.0)] == [2, 2]
    assert [len(wave) for wave in memory.plan(steps, PEAKS, 40.0)] == [1, 1, 1, 1]


def test_plan_fails_when_one_run_does_not_fit():
    with pytest.raises(memory.MemoryFault, match="over the whole budget"):
        memory.plan(["big"], PEAKS, 20.0)


def test_unmeasured_step_takes_the_star_row():
    assert memory.plan(["never_measured"], PEAKS, 10.0) == [[("never_measured", 5.0)]]


def test_admission_waits_for_room(tmp_path):
    meminfo = tmp_path / "meminfo"
    meminfo.write_text(f"MemTotal: {64 * 1024 * 1024} kB\nMemAvailable: {(memory.RESERVE_GIB + 30) * 1024 * 1024:.0f} kB\n")
    admission = memory.Admission(PEAKS, meminfo_path=meminfo, log=lambda text: None)
    admission.acquire("big")
    started = {}

    def ask(name, key):
        admission.acquire(name)
        started[key] = time.time()

    second = threading.Thread(target=ask, args=("big", "second"))
    second.start()
    time.sleep(0.3)
    # The small step would fit beside the first, but waits behind the large one that asked before it
    small = threading.Thread(target=ask, args=("small", "small"))
    small.start()
    time.sleep(0.3)
    assert not started, "a step was admitted past a 25 GiB run in a budget of 30, or out of turn"
    released = time.time()
    admission.release("big")
    second.join(2)
    small.join(2)
    assert set(started) == {"second", "small"}
    assert min(started.values()) >= released


def test_admission_refuses_a_step_over_the_budget(tmp_path):
    meminfo = tmp_path / "meminfo"
    meminfo.write_text(f"MemTotal: {64 * 1024 * 1024} kB\nMemAvailable: {(memory.RESERVE_GIB + 10) * 1024 * 1024:.0f} kB\n")
    admission = memory.Admission(PEAKS, meminfo_path=meminfo, log=lambda text: None)
    with pytest.raises(memory.MemoryFault, match="over the whole budget"):
        admission.acquire("big")


def test_run_measured_sees_a_child_allocation():
    command = [sys.executable, "-c", "import time; block = bytearray(300 * 1024 * 1024); time.sleep(1.5)"]
    status, record = memory.run_measured(command)
    assert status == 0
    assert 0.25 < record["peak_tree_gib"] < 0.6
    assert 0.25 < record["peak_process_gib"] < 0.6


def test_committed_table_reads():
    peaks = memory.read_peaks()
    for step in ("signoff-a", "signoff-b", "signoff-a1", "signoff-b1", "signoff-trialtop-a1", "signoff-trialtop-b1", "*"):
        assert step in peaks
