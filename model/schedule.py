#!/usr/bin/env python3
"""Cycle-counting schedule model of the transform engine.

Every phase of a job is placed at the earliest cycle where the lanes are free,
no bank port or single-port memory is used twice in a cycle, and every read of
a position finds the value it depends on already written (and not yet
overwritten). The placed schedule is then checked again cycle by cycle.
"""

import argparse
import bisect
import sys
from dataclasses import dataclass, field

POINTS = 512
HALF = 256


def parity(value):
    return bin(value).count("1") & 1


def bitrev8(value):
    return int(f"{value:08b}"[::-1], 2)


def first(item):
    return item[0]


def spec_bank(position):
    return parity(position) + 2 * ((position >> 7) & 1)


def spec_address(position):
    return ((position >> 8) << 6) | ((position >> 1) & 63)


class ScheduleError(Exception):
    pass


@dataclass
class Latency:
    butterfly: int = 8
    read: int = 2
    passes: int = 32
    drain: int = 10


@dataclass
class Phase:
    """One phase of one job, with its accesses relative to its first issue cycle."""
    job: int
    name: str
    duration: int
    lanes: int
    after: str = None
    reads: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    ports: list = field(default_factory=list)
    done_offset: int = 0
    start: int = None
    gap: int = None
    reason: str = None

    @property
    def end(self):
        return self.start + self.duration - 1


def deposit(value, skipped):
    """Spread the bits of value over the nine position bits not in skipped."""
    position = 0
    for bit in range(9):
        if bit in skipped:
            continue
        position |= (value & 1) << bit
        value >>= 1
    return position


def butterfly_order(span_bit, lanes):
    """First positions of the butterflies issued in each cycle of a stage."""
    if lanes == 1:
        return [[deposit(c, {span_bit})] for c in range(HALF)]
    lane_bit = 0 if span_bit == 7 else 7
    order = []
    for c in range(HALF // 2):
        p = deposit(c, {span_bit, lane_bit})
        order.append([p, p ^ (1 << lane_bit)])
    return order


class Engine:
    def __init__(self, lanes, latency=None, bank=spec_bank, address=spec_address,
                 pass2_overlap=False, fixed_gaps=None):
        self.lanes = lanes
        self.latency = latency or Latency()
        self.bank = bank
        self.address = address
        self.pass2_overlap = pass2_overlap
        self.fixed_gaps = fixed_gaps
        self.phases = []
        self.jobs = []
        self.ingest = []
        self.previous = {}
        self.port_use = {}
        self.lane_use = {}
        self.writes = {}
        self.reads = {}

    # phase builders

    def set_access(self, memory_set, position):
        return (f"set{memory_set}", self.bank(position), self.address(position), position)

    def stage(self, job, kind, s, memory_set, expected, produced, after, width=None):
        span_bit = s if kind == "F" else 8 - s
        width = width or self.lanes
        order = butterfly_order(span_bit, width)
        name = f"F{s}" if kind == "F" else f"{kind}_{s}"
        phase = Phase(job, name, len(order), width, after)
        for c, firsts in enumerate(order):
            for p in firsts:
                for position in (p, p + (1 << span_bit)):
                    phase.reads.append((c, self.set_access(memory_set, position), expected))
                    phase.writes.append((c + self.latency.butterfly,
                                         self.set_access(memory_set, position), produced))
        phase.done_offset = len(order) - 1 + self.latency.butterfly
        return phase

    def first_stage(self, job, memory_set, after):
        phase = Phase(job, "F0", HALF, 1, after)
        for m in range(HALF):
            r = bitrev8(m)
            phase.ports.append((m, ("frame0", 0, r, None)))
            phase.ports.append((m, ("frame1", 0, r, None)))
            for position in (2 * m, 2 * m + 1):
                phase.writes.append((m + self.latency.butterfly,
                                     self.set_access(memory_set, position), (job, "F", 0)))
        phase.done_offset = HALF - 1 + self.latency.butterfly
        return phase

    def drain(self, job, kind, memory_set, after):
        phase = Phase(job, f"D{kind[1]}", HALF, 1, after)
        for n in range(HALF):
            m = bitrev8(n)
            for position in (2 * m, 2 * m + 1):
                phase.reads.append((n, self.set_access(memory_set, position), (job, kind, 7)))
        phase.done_offset = HALF - 1 + self.latency.read + self.latency.drain
        return phase

    def pass_phase(self, job, number, spectrum_set, other_set, after):
        phase = Phase(job, f"P{number}", HALF + 1, 0, after)
        write_offset = self.latency.read + self.latency.passes
        for k in range(HALF + 1):
            positions = sorted({k, (POINTS - k) % POINTS})
            for position in positions:
                phase.reads.append((k, self.set_access(spectrum_set, position), (job, "F", 8)))
            if number == 1:
                if k < HALF:
                    phase.ports.append((k, ("context", 0, k, None)))
                    phase.ports.append((k + write_offset, ("bins", 0, k, None)))
                for position in positions:
                    phase.writes.append((k + write_offset, self.set_access(other_set, position),
                                         (job, "Y1")))
            else:
                phase.ports.append((k, ("bins", 0, min(k, HALF - 1), None)))
                for position in positions:
                    phase.writes.append((k + write_offset, self.set_access(other_set, position),
                                         (job, "Y2")))
                    phase.writes.append((k + write_offset, self.set_access(spectrum_set, position),
                                         (job, "Y3")))
        phase.done_offset = HALF + write_offset
        return phase

    def job_phases(self, job):
        r = job % 2
        other = 1 - r
        phases = [self.first_stage(job, r, after="I3_7" if job else None)]
        for s in range(1, 9):
            phases.append(self.stage(job, "F", s, r, (job, "F", s - 1), (job, "F", s), f"F{s - 1}"))
        phases.append(self.pass_phase(job, 1, r, other, "F8"))

        after = "P1"
        for s in range(8):
            expected = (job, "Y1") if s == 0 else (job, "I1", s - 1)
            phases.append(self.stage(job, "I1", s, other, expected, (job, "I1", s), after))
            after = f"I1_{s}"
        phases.append(self.drain(job, "I1", other, after))
        phases.append(self.pass_phase(job, 2, r, other, "D1"))

        after = "P2"
        for s in range(8):
            expected = (job, "Y2") if s == 0 else (job, "I2", s - 1)
            phases.append(self.stage(job, "I2", s, other, expected, (job, "I2", s), after))
            after = f"I2_{s}"
        phases.append(self.drain(job, "I2", other, after))

        # I3 stage 0 runs beside D2, in the other set
        after = "I2_7"
        for s in range(8):
            expected = (job, "Y3") if s == 0 else (job, "I3", s - 1)
            width = 1 if s == 0 else None
            phases.append(self.stage(job, "I3", s, r, expected, (job, "I3", s), after, width))
            after = f"I3_{s}"
        phases.append(self.drain(job, "I3", r, after))
        return phases

    # placement

    def problem(self, phase, start):
        """First conflict of phase if it started at start, or None."""
        if phase.lanes:
            for c in range(phase.duration):
                if self.lane_use.get(start + c, 0) + phase.lanes > self.lanes:
                    return "lanes"

        for offset, access in phase.ports:
            if (start + offset, access[0]) in self.port_use:
                return "single-port memory"
        seen = set()
        for offset, access, _ in phase.reads:
            key = (start + offset, access[0], access[1], "read")
            if key in self.port_use or key in seen:
                return "bank read port"
            seen.add(key)
        for offset, access, _ in phase.writes:
            key = (start + offset, access[0], access[1], "write")
            if key in self.port_use or key in seen:
                return "bank write port"
            seen.add(key)

        new_writes = {}
        for offset, access, version in phase.writes:
            new_writes.setdefault((access[0], access[3]), []).append((start + offset, version))
        for offset, access, expected in phase.reads:
            location = (access[0], access[3])
            cycle = start + offset
            latest = self.latest_write(location, cycle)
            same_cycle = latest is not None and latest[0] == cycle
            for item in new_writes.get(location, []):
                if item[0] == cycle:
                    same_cycle = True
                elif item[0] < cycle and (latest is None or item[0] > latest[0]):
                    latest = item
            if same_cycle:
                return "read meets write"
            if latest is None or latest[1] != expected:
                return "data"
        for location, items in new_writes.items():
            pending = self.reads.get(location, [])
            for w, version in items:
                for cycle, expected in pending[bisect.bisect_left(pending, w, key=first):]:
                    if expected != version:
                        return "overwrites a pending read"
        return None

    def latest_write(self, location, cycle):
        """Last write to location at or before cycle, as (cycle, version)."""
        history = self.writes.get(location, [])
        index = bisect.bisect_right(history, cycle, key=first)
        return history[index - 1] if index else None

    def add(self, phase, start):
        phase.start = start
        if phase.lanes:
            for c in range(phase.duration):
                self.lane_use[start + c] = self.lane_use.get(start + c, 0) + phase.lanes
        for offset, access in phase.ports:
            self.port_use[(start + offset, access[0])] = phase.name
        for offset, access, expected in phase.reads:
            self.port_use[(start + offset, access[0], access[1], "read")] = phase.name
            bisect.insort(self.reads.setdefault((access[0], access[3]), []),
                          (start + offset, expected), key=first)
        for offset, access, version in phase.writes:
            self.port_use[(start + offset, access[0], access[1], "write")] = phase.name
            bisect.insort(self.writes.setdefault((access[0], access[3]), []),
                          (start + offset, version), key=first)
        self.phases.append(phase)

    def place(self, phase, lower):
        if self.fixed_gaps is not None:
            gap = self.fixed_gaps.get(phase.name, 0)
            phase.gap = gap
            phase.reason = "fixed"
            self.add(phase, lower + gap)
            return
        reason = None
        for start in range(lower, lower + 4000):
            found = self.problem(phase, start)
            if found is None:
                phase.gap = start - lower
                phase.reason = reason if phase.gap else "-"
                self.add(phase, start)
                return
            reason = found
        raise ScheduleError(f"job {phase.job} {phase.name}: no start found after {lower} ({reason})")

    def run(self, jobs):
        ingest_free = 0
        releases = {}
        for job in range(jobs):
            phases = self.job_phases(job)
            by_name = {}

            # ingest of this job's message
            frame_start = max(ingest_free + 1, releases.get("frame", 0))
            frame_done = frame_start + 2 * HALF
            context_done = max(frame_done, releases.get("context", 0)) + HALF
            tail_done = max(context_done, releases.get("tail", 0)) + HALF
            ingest_free = tail_done
            self.ingest.append((frame_done, context_done, tail_done))

            for phase in phases:
                if phase.after is None:
                    lower = 0
                elif phase.after in by_name:
                    lower = by_name[phase.after].end + 1
                else:
                    lower = self.previous[phase.after].end + 1
                if phase.name == "F0":
                    lower = max(lower, frame_done)
                elif phase.name == "P1":
                    lower = max(lower, context_done)
                elif phase.name == "D1":
                    lower = max(lower, tail_done)
                elif phase.name == "P2" and self.pass2_overlap:
                    lower = by_name["D1"].start
                self.place(phase, lower)
                by_name[phase.name] = phase

            releases["frame"] = by_name["F0"].end + 1
            releases["context"] = by_name["P1"].start + HALF
            readout_start = by_name["D3"].start + by_name["D3"].done_offset + 1
            releases["tail"] = readout_start + HALF + self.latency.read
            by_name["TO"] = Phase(job, "TO", HALF, 0, "D3", start=readout_start)
            self.previous = by_name
            self.jobs.append(by_name)
        return self.jobs

    # full check

    def verify(self):
        """Check the placed schedule cycle by cycle from scratch; raise ScheduleError on a fault."""
        lanes = {}
        ports = {}
        writes = {}
        reads = []
        for phase in self.phases:
            if phase.lanes:
                for c in range(phase.duration):
                    lanes[phase.start + c] = lanes.get(phase.start + c, 0) + phase.lanes
            for offset, access in phase.ports:
                key = (phase.start + offset, access[0])
                ports[key] = ports.get(key, 0) + 1
            for offset, access, expected in phase.reads:
                key = (phase.start + offset, access[0], access[1], "read")
                ports[key] = ports.get(key, 0) + 1
                reads.append((phase.start + offset, (access[0], access[3]), expected, phase))
            for offset, access, version in phase.writes:
                key = (phase.start + offset, access[0], access[1], "write")
                ports[key] = ports.get(key, 0) + 1
                writes.setdefault((access[0], access[3]), []).append((phase.start + offset, version))

        for cycle, used in lanes.items():
            if used > self.lanes:
                raise ScheduleError(f"cycle {cycle}: {used} lanes in use")
        for key, count in ports.items():
            if count > 1:
                raise ScheduleError(f"cycle {key[0]}: {count} accesses to {key[1:]}")
        cycles = {}
        for location, history in writes.items():
            history.sort(key=lambda item: item[0])
            cycles[location] = [w for w, _ in history]
        for cycle, location, expected, phase in reads:
            history = writes.get(location, [])
            index = bisect.bisect_left(cycles.get(location, []), cycle)
            if index < len(history) and history[index][0] == cycle:
                raise ScheduleError(f"cycle {cycle}: {phase.name} of job {phase.job} reads "
                                    f"{location} in the cycle it is written")
            if index == 0 or history[index - 1][1] != expected:
                found = history[index - 1][1] if index else None
                raise ScheduleError(f"cycle {cycle}: {phase.name} of job {phase.job} reads "
                                    f"{location} holding {found}, needs {expected}")
        return True


# Reporting

def steady_period(engine):
    starts = [job["F0"].start for job in engine.jobs]
    periods = [b - a for a, b in zip(starts, starts[1:])]
    if len(set(periods[-2:])) != 1:
        raise ScheduleError(f"no steady state: periods {periods}")
    return periods[-1]


def gap_table(engine):
    """Gap after the preceding phase for every phase, taken from the steady jobs."""
    rows = {}
    for job in engine.jobs[1:]:
        for name, phase in job.items():
            if name == "TO":
                continue
            rows.setdefault(name, set()).add((phase.after, phase.gap, phase.reason))
    return rows


def schedule(lanes, jobs=5, latency=None, **options):
    engine = Engine(lanes, latency, **options)
    engine.run(jobs)
    engine.verify()
    return engine


def print_report(engine, out=sys.stdout):
    period = steady_period(engine)
    job = engine.jobs[-2]
    origin = job["F0"].start
    print(f"LANES={engine.lanes}, steady job {job['F0'].job}, cycles from its F0 start", file=out)
    print(f"{'phase':<6} {'start':>6} {'end':>6} {'cycles':>6} {'gap':>4}  limited by", file=out)
    for name, phase in sorted(job.items(), key=lambda item: (item[1].start, item[0])):
        gap = "" if phase.gap is None else phase.gap
        reason = phase.reason or ""
        print(f"{name:<6} {phase.start - origin:>6} {phase.end - origin:>6} {phase.duration:>6} "
              f"{gap:>4}  {reason}", file=out)
    frame_done, context_done, tail_done = engine.ingest[job["F0"].job]
    print(f"frame in at {frame_done - origin} (F0 at 0), context in at {context_done - origin} "
          f"(P1 at {job['P1'].start - origin}), tail in at {tail_done - origin} "
          f"(D1 at {job['D1'].start - origin})", file=out)
    print(file=out)
    print(f"Stage gaps, LANES={engine.lanes}", file=out)
    print(f"{'after':<6} {'before':<6} {'gap':>4}  limited by", file=out)
    for name, entries in gap_table(engine).items():
        for after, gap, reason in sorted(entries, key=str):
            print(f"{after or '-':<6} {name:<6} {gap:>4}  {reason}", file=out)
    print(file=out)
    return period


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--butterfly", type=int, default=8, help="butterfly read-to-write latency")
    parser.add_argument("--read", type=int, default=2, help="memory read latency")
    parser.add_argument("--passes", type=int, default=32, help="statistics and steering latency")
    parser.add_argument("--drain", type=int, default=10, help="drain to overlap-add latency")
    parser.add_argument("--jobs", type=int, default=5)
    arguments = parser.parse_args()
    latency = Latency(arguments.butterfly, arguments.read, arguments.passes, arguments.drain)

    counts = {}
    for lanes in (2, 1):
        engine = schedule(lanes, arguments.jobs, latency)
        counts[lanes] = print_report(engine)
    overlapped = steady_period(schedule(2, arguments.jobs, latency, pass2_overlap=True))
    for lanes in (2, 1):
        print(f"cycles_per_job LANES={lanes} {counts[lanes]}")
    print(f"with P2 starting beside D1, LANES=2 would take {overlapped}")


if __name__ == "__main__":
    main()
