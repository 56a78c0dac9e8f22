"""Steps of the long runs (make signoff, make trial-top): each step's command, the steps it needs, its
verdict and its memory. A step starts only when the memory rule of flow/memory.py admits it, and every step
that runs leaves a record of its peak memory beside its log."""

import hashlib
import json
import pathlib
import subprocess
import threading
import time

import memory
from stamp import digest

ROOT = pathlib.Path(__file__).resolve().parents[1]


def digest_paths(root, names):
    sha = hashlib.sha256()
    for name in names:
        path = root / name
        if not path.exists():
            sha.update(f"missing {name}\n".encode())
            continue
        files = sorted(p for p in path.rglob("*") if p.is_file()) if path.is_dir() else [path]
        for file in files:
            if "__pycache__" in file.parts:
                continue
            sha.update(f"{digest(file)}  {file.relative_to(root)}\n".encode())
    return sha.hexdigest()


def last_verdict(log):
    words = ("SIGNOFF ", "SCAN ", "XPROP ", "SLVT ", "ASPECT ", "PINS ", "LIBERTY ", "MASKS ", "SELFTEST ", "TOP ",
             "PORTS ", "BUFFERS ", "DROP ", "TRACKS ", "ACCESS ", "MEMORY ", "make: ***")
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    found = [line[:160] for line in lines if line.startswith(words)]
    return "; ".join(found[-2:]) if found else (lines or ["(empty log)"])[-1][:160]


class Step:
    """One command. verdicts: the sign-off verdicts that pass it (None: its exit status decides). report: a
    function of the step that judges the sign-off report and returns a fault or None."""

    def __init__(self, name, command, cwd=".", inputs=None, needs=(), verdicts=None, report=None):
        self.name = name
        self.command = command
        self.cwd = cwd
        self.inputs = inputs
        self.needs = needs
        self.verdicts = verdicts
        self.report = report
        self.verdict = None
        self.detail = ""
        self.record = None

    def passed(self, status, log):
        # Sign-off exits 0 on OPEN and PARTIAL too, so its own last verdict decides.
        if status != 0:
            return False, ""
        if self.verdicts is not None:
            lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("SIGNOFF ")]
            if not lines or not lines[-1].startswith(self.verdicts):
                return False, ""
        if self.report is not None:
            fault = self.report()
            if fault:
                return False, fault
        return True, ""

    def run(self, steps, state, admission):
        log = state / f"{self.name}.log"
        blocked = [need for need in self.needs if steps[need].verdict != "pass"]
        if blocked:
            self.verdict, self.detail = "fail", f"not run, {', '.join(blocked)} did not pass"
            return

        # A step whose inputs and result are on record is kept
        stamp = state / f"{self.name}.stamp"
        key = None
        if self.inputs is not None:
            key = digest_paths(ROOT / self.cwd, self.inputs) + " " + " ".join(self.command)
            if stamp.is_file() and stamp.read_text() == key and log.is_file():
                self.verdict, self.detail = "pass", "kept, inputs unchanged: " + last_verdict(log)
                return
            stamp.unlink(missing_ok=True)

        try:
            admission.acquire(self.name)
        except memory.MemoryFault as error:
            self.verdict, self.detail = "fail", f"not run: {error}"
            return
        try:
            with open(log, "w") as handle:
                status, self.record = memory.run_measured(self.command, cwd=ROOT / self.cwd, stdout=handle)
        finally:
            admission.release(self.name)
        (state / f"{self.name}.memory.json").write_text(json.dumps(self.record, indent=1) + "\n")
        ok, fault = self.passed(status, log)
        self.verdict = "pass" if ok else "fail"
        self.detail = (f"{last_verdict(log)}{'; ' + fault if fault else ''} ({self.record['minutes']:.1f} min, "
                       f"peak {self.record['peak_tree_gib']:.1f} GiB, exit {status}, log {log})")
        if ok and key is not None:
            stamp.write_text(key)


def run_group(steps, names, state, admission):
    """Runs the named steps side by side, as far as the memory rule admits, and prints each verdict."""
    workers = [threading.Thread(target=steps[name].run, args=(steps, state, admission)) for name in names]
    for worker in workers:
        worker.start()
        # Threads ask for admission in the order given
        time.sleep(0.2)
    for worker in workers:
        worker.join()
    for name in names:
        print(f"{name:24} {steps[name].verdict.upper():5} {steps[name].detail}", flush=True)


def summary(steps, admission, word, partial=False):
    print("\nSummary")
    for name, step in steps.items():
        print(f"  {name:24} {step.verdict.upper():5} {step.detail}")
    measured = [(name, step.record) for name, step in steps.items() if step.record]
    if measured:
        print("\nMemory (peak resident memory of each step's process tree, GiB; largest single process)")
        for name, record in sorted(measured, key=lambda item: -item[1]["peak_tree_gib"]):
            print(f"  {name:24} {record['peak_tree_gib']:6.2f} {record['peak_process_gib']:6.2f}  "
                  f"{record['minutes']:6.1f} min, lowest available {record['lowest_available_gib']:.1f} GiB")
        print(f"  most counted at once: {admission.most:.1f} of {admission.budget:.1f} GiB")
    failed = [name for name, step in steps.items() if step.verdict != "pass"]
    overall = "FAIL" if failed else "PARTIAL" if partial else "PASS"
    print(f"{word} {overall}: {len(steps) - len(failed)} of {len(steps)} steps passed"
          + (f"; failed: {', '.join(failed)}" if failed else ""))
    return not failed
