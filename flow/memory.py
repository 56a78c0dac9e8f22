#!/usr/bin/env python3
"""Memory of the long runs: the peak resident memory of a command's process tree, and an admission rule that
starts a run only while the measured peaks of the runs going, and its own, fit in the memory that
/proc/meminfo reported when the whole run started.

    memory.py run --record FILE -- COMMAND...      run COMMAND and write its peaks to FILE
    memory.py plan [--meminfo FILE] [--expect N] STEP...   which STEPs the rule lets go side by side
    memory.py table --out CSV --measured TEXT DIR...   the peaks table from the records in DIRs

The tree's peak is the largest sum of VmRSS over the command and every process below it, read from /proc
every half second, so a peak shorter than that can be missed; the margin below allows for it. The largest
single process comes from the kernel's own accounting (ru_maxrss of wait4), as /usr/bin/time -v gives it.
"""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import threading
import time
from collections import defaultdict
from pathlib import Path

GIB = 1024 ** 3
PAGE = os.sysconf("SC_PAGE_SIZE")
INTERVAL = 0.5
PEAKS = Path(__file__).resolve().parent / "memory_peaks.csv"

# Each step is counted at MARGIN times its measured peak, and RESERVE_GIB of the memory available at the
# start is kept free for the system and the driver itself.
MARGIN = 1.25
RESERVE_GIB = 3.0


class MemoryFault(Exception):
    pass


def meminfo(path="/proc/meminfo"):
    """MemTotal and MemAvailable in bytes; anything else is a fault, never a guess."""
    path = Path(path)
    if not path.is_file():
        raise MemoryFault(f"{path} is missing")
    fields = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\w+(?:\(\w+\))?):\s+(\d+)(?: kB)?", line.strip())
        if not match:
            raise MemoryFault(f"{path}: unparsed line '{line}'")
        fields[match.group(1)] = int(match.group(2)) * 1024
    for name in ("MemTotal", "MemAvailable"):
        if name not in fields:
            raise MemoryFault(f"{path} gives no {name}")
    return fields["MemTotal"], fields["MemAvailable"]


def tree_rss(root):
    """Sum of the resident memory of root and every process below it, in bytes."""
    children, rss = defaultdict(list), {}
    for entry in os.scandir("/proc"):
        if not entry.name.isdigit():
            continue
        try:
            with open(f"/proc/{entry.name}/stat") as handle:
                data = handle.read()
        except OSError:
            continue
        rest = data[data.rindex(")") + 2:].split()
        pid = int(entry.name)
        children[int(rest[1])].append(pid)
        rss[pid] = int(rest[21]) * PAGE
    total, todo = 0, [root]
    while todo:
        pid = todo.pop()
        total += rss.get(pid, 0)
        todo.extend(children.get(pid, ()))
    return total


def run_measured(command, cwd=None, stdout=None, meminfo_path="/proc/meminfo"):
    """Runs command to its end; returns its exit status and its memory record."""
    started = time.time()
    _, at_start = meminfo(meminfo_path)
    process = subprocess.Popen(command, cwd=cwd, stdout=stdout, stderr=subprocess.STDOUT if stdout else None)
    peak, lowest = 0, at_start
    while True:
        pid, status, usage = os.wait4(process.pid, os.WNOHANG)
        if pid == process.pid:
            break
        peak = max(peak, tree_rss(process.pid))
        try:
            lowest = min(lowest, meminfo(meminfo_path)[1])
        except MemoryFault:
            pass
        time.sleep(INTERVAL)
    process.returncode = os.waitstatus_to_exitcode(status)
    record = {
        "command": command,
        "exit": process.returncode,
        "minutes": round((time.time() - started) / 60, 2),
        "peak_tree_gib": round(peak / GIB, 2),
        "peak_process_gib": round(usage.ru_maxrss * 1024 / GIB, 2),
        "available_at_start_gib": round(at_start / GIB, 2),
        "lowest_available_gib": round(lowest / GIB, 2),
    }
    return process.returncode, record


def read_peaks(path=PEAKS):
    """Measured peak of each step, in GiB, with the run that measured it. Row '*' is the figure for a step
    that no run has measured yet."""
    path = Path(path)
    if not path.is_file():
        raise MemoryFault(f"{path} is missing")
    peaks = {}
    with open(path) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            try:
                peaks[row["step"]] = (float(row["peak_gib"]), row["measured"])
            except (KeyError, TypeError, ValueError):
                raise MemoryFault(f"{path}: unreadable row {row}")
    if not peaks:
        raise MemoryFault(f"{path} lists no step")
    return peaks


class Admission:
    """Starts steps while the sum of their counted peaks fits the budget: the memory available when the
    run started, less the reserve. Steps are admitted in the order they ask, so a large one is not starved."""

    def __init__(self, peaks=None, meminfo_path="/proc/meminfo", log=print):
        self.peaks = read_peaks() if peaks is None else peaks
        total, available = meminfo(meminfo_path)
        self.available = available / GIB
        self.budget = self.available - RESERVE_GIB
        self.going = {}
        self.queue = []
        self.lock = threading.Condition()
        self.log = log
        self.most = 0.0
        self.log(f"memory: {self.available:.1f} GiB available of {total / GIB:.1f} GiB at the start; budget "
                 f"{self.budget:.1f} GiB ({RESERVE_GIB:.0f} GiB kept free), each step counted at {MARGIN} times "
                 f"its measured peak")

    def counted(self, name):
        if name in self.peaks:
            return MARGIN * self.peaks[name][0]
        if "*" not in self.peaks:
            raise MemoryFault(f"no measured peak for {name}, and no '*' row")
        return MARGIN * self.peaks["*"][0]

    def acquire(self, name):
        need = self.counted(name)
        if need > self.budget:
            raise MemoryFault(f"{name} is counted at {need:.1f} GiB, over the whole budget of {self.budget:.1f} GiB")
        with self.lock:
            self.queue.append(name)
            held = False
            while self.queue[0] != name or sum(self.going.values()) + need > self.budget:
                if self.queue[0] == name and not held:
                    self.log(f"memory: {name} ({need:.1f} GiB) waits; going: "
                             + ", ".join(f"{step} {size:.1f}" for step, size in self.going.items()))
                    held = True
                self.lock.wait()
            self.queue.pop(0)
            self.going[name] = need
            self.most = max(self.most, sum(self.going.values()))
            self.lock.notify_all()

    def release(self, name):
        with self.lock:
            self.going.pop(name, None)
            self.lock.notify_all()


def plan(steps, peaks, budget):
    """The side-by-side groups that the rule gives when every step starts as soon as it fits and each takes
    the same time: a dry run of Admission for the record."""
    waves, going = [], []
    for step in steps:
        need = MARGIN * peaks.get(step, peaks.get("*", (float("inf"), "")))[0]
        if need > budget:
            raise MemoryFault(f"{step} is counted at {need:.1f} GiB, over the whole budget of {budget:.1f} GiB")
        if sum(size for _, size in going) + need > budget:
            waves.append(going)
            going = []
        going.append((step, need))
    return waves + [going] if going else waves


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="what", required=True)
    run = commands.add_parser("run")
    run.add_argument("--record", required=True)
    run.add_argument("command", nargs=argparse.REMAINDER)
    dry = commands.add_parser("plan")
    dry.add_argument("--meminfo", default="/proc/meminfo")
    dry.add_argument("--peaks", default=str(PEAKS))
    dry.add_argument("--expect", type=int, help="fail unless at most this many go side by side")
    dry.add_argument("steps", nargs="+")
    table = commands.add_parser("table")
    table.add_argument("--out", required=True)
    table.add_argument("--measured", required=True, help="the run that measured the records")
    table.add_argument("--keep", default=str(PEAKS), help="the table whose rows a record does not replace")
    table.add_argument("--as", dest="alias", action="append", default=[], metavar="STEP=MEASURED",
                       help="a step not measured itself, counted at a measured step's figure")
    table.add_argument("--star", type=float, help="the figure of row '*'")
    table.add_argument("folders", nargs="+")
    args = parser.parse_args()

    if args.what == "run":
        command = args.command[1:] if args.command[:1] == ["--"] else args.command
        if not command:
            parser.error("no command")
        status, record = run_measured(command)
        Path(args.record).write_text(json.dumps(record, indent=1) + "\n")
        print(f"MEMORY {Path(args.record).stem}: tree {record['peak_tree_gib']} GiB, largest process "
              f"{record['peak_process_gib']} GiB, {record['minutes']} min, exit {status}", file=sys.stderr)
        sys.exit(status)

    if args.what == "plan":
        peaks = read_peaks(args.peaks)
        _, available = meminfo(args.meminfo)
        budget = available / GIB - RESERVE_GIB
        waves = plan(args.steps, peaks, budget)
        print(f"PLAN {available / GIB:.1f} GiB available, budget {budget:.1f} GiB: "
              f"at most {max(len(wave) for wave in waves)} side by side")
        for number, wave in enumerate(waves, 1):
            print(f"  group {number}: " + ", ".join(f"{step} ({size:.1f} GiB)" for step, size in wave)
                  + f"; {sum(size for _, size in wave):.1f} GiB")
        most = max(len(wave) for wave in waves)
        if args.expect is not None and most != args.expect:
            raise MemoryFault(f"{args.meminfo}: {most} side by side, where {args.expect} were expected")
        return

    rows = {}
    if Path(args.keep).is_file():
        rows = {step: (peak, measured) for step, (peak, measured) in read_peaks(args.keep).items()
                if measured != "provisional"}
    # make signoff and make trial-top share step names (tree-a1, tree-b1), so a step recorded in several
    # folders keeps its largest peak
    measured = {}
    for folder in args.folders:
        for record in sorted(Path(folder).glob("*.memory.json")):
            data = json.loads(record.read_text())
            if data["exit"] != 0:
                continue
            step = record.name.removesuffix(".memory.json")
            measured[step] = max(measured.get(step, 0.0), data["peak_tree_gib"])
    rows.update({step: (peak, args.measured) for step, peak in measured.items()})
    found = len(measured)
    if not found:
        raise MemoryFault(f"no record of a step that passed in {' '.join(args.folders)}")
    for alias in args.alias:
        step, _, measured = alias.partition("=")
        if measured not in rows:
            raise MemoryFault(f"--as {alias}: {measured} has no figure")
        rows[step] = (rows[measured][0], f"as {measured}, not measured itself")
    if args.star is not None:
        rows["*"] = (args.star, "a step that no run has measured yet")
    if "*" not in rows:
        raise MemoryFault("no row '*': give --star")
    with open(args.out, "w", newline="") as handle:
        handle.write("# Generated by flow/memory.py table from the memory records of whole runs: the peak resident\n"
                     "# memory of each step's process tree, in GiB. Row '*' counts a step that no run has measured.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["step", "peak_gib", "measured"])
        for step, (peak, measured) in sorted(rows.items()):
            writer.writerow([step, f"{peak:.2f}", measured])
    print(f"TABLE {args.out}: {len(rows)} steps, {found} from {args.measured}")


if __name__ == "__main__":
    try:
        main()
    except MemoryFault as error:
        print(f"MEMORY FAIL {error}", file=sys.stderr)
        sys.exit(1)
