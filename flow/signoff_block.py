#!/usr/bin/env python3
"""Builds both revisions to GDS, signs each off and runs the own checks on each final layout."""

import argparse
import hashlib
import os
import pathlib
import subprocess
import sys
import threading
import time

from stamp import digest

ROOT = pathlib.Path(__file__).resolve().parents[1]
REVB = "build/revb/src"
STATE = pathlib.Path("build/signoff_block")

# What a whole sign-off run reads, beside the layout files, counted from the revision's root
SIGNOFF_SOURCES = ["design.json", "rtl", "tb", "tests/cases", "constraints", "signoff", "runs/signoff.csv",
                   "views", "model/upmixer_model.py", "doc/specification.rst"]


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


class Step:
    def __init__(self, name, command, cwd=".", inputs=None, needs=(), verdicts=None):
        self.name = name
        self.command = command
        self.cwd = cwd
        self.inputs = inputs
        self.needs = needs
        self.verdicts = verdicts
        self.verdict = None
        self.detail = ""

    def passed(self, status, log):
        # Sign-off exits 0 on OPEN and PARTIAL too, so its own last verdict decides.
        if status != 0:
            return False
        if self.verdicts is None:
            return True
        lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("SIGNOFF ")]
        return bool(lines) and lines[-1].startswith(self.verdicts)

    def run(self, steps):
        log = STATE / f"{self.name}.log"
        blocked = [need for need in self.needs if steps[need].verdict != "pass"]
        if blocked:
            self.verdict, self.detail = "fail", f"not run, {', '.join(blocked)} did not pass"
            return

        # A step whose inputs and result are on record is kept
        stamp = STATE / f"{self.name}.stamp"
        key = None
        if self.inputs is not None:
            key = digest_paths(ROOT / self.cwd, self.inputs) + " " + " ".join(self.command)
            if stamp.is_file() and stamp.read_text() == key and log.is_file():
                self.verdict, self.detail = "pass", "kept, inputs unchanged: " + last_verdict(log)
                return
            stamp.unlink(missing_ok=True)

        started = time.time()
        with open(log, "w") as handle:
            status = subprocess.run(self.command, cwd=ROOT / self.cwd, stdout=handle, stderr=subprocess.STDOUT).returncode
        minutes = (time.time() - started) / 60
        self.verdict = "pass" if self.passed(status, log) else "fail"
        self.detail = f"{last_verdict(log)} ({minutes:.1f} min, exit {status}, log {log})"
        if self.verdict == "pass" and key is not None:
            stamp.write_text(key)


def last_verdict(log):
    words = ("SIGNOFF ", "SCAN ", "XPROP ", "SLVT ", "ASPECT ", "PINS ", "LIBERTY ", "make: ***")
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    found = [line[:160] for line in lines if line.startswith(words)]
    return "; ".join(found[-2:]) if found else (lines or ["(empty log)"])[-1][:160]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=8, help="threads of each layout run")
    parser.add_argument("--jobs", type=int, default=4, help="parallel jobs of each sign-off run")
    parser.add_argument("--only", help="sign-off groups or checks to run, while working; the verdict is then partial")
    args = parser.parse_args()
    only = ["--only", args.only] if args.only else []
    verdicts = ("SIGNOFF PASS", "SIGNOFF PARTIAL") if args.only else ("SIGNOFF PASS",)
    os.chdir(ROOT)
    STATE.mkdir(parents=True, exist_ok=True)

    make = ["make", "--no-print-directory"]
    half = max(1, args.threads // 2)
    revb_layout = f"{REVB}/build/flow/revb"
    layout_a = ["build/flow/main/1_synth.v", "build/flow/main/8_finish.def", "build/flow/main/8_finish.gds",
                "build/views/revision_a"]
    layout_b = ["build/flow/revb/1_synth.v", "build/flow/revb/8_finish.def", "build/flow/revb/8_finish.gds",
                "../../views/revision_b", "../../flow/main/8_finish.def"]

    steps = {}

    def add(*words, **options):
        step = Step(*words, **options)
        steps[step.name] = step

    # Layouts of both revisions, side by side
    add("flow-a", make + ["finish", "RUN=main", f"THREADS={half}"])
    add("tree-b", make + ["revb"])
    add("flow-b", make + ["-C", REVB, "finish", "RUN=revb", f"THREADS={half}"], needs=["tree-b"])
    add("views", make + ["views", f"THREADS={half}"], needs=["flow-a", "flow-b"])

    # Sign-off of each revision, one whole run at a time
    add("signoff-a", ["signoff", "run", "signoff/upmixer.toml", "-j", str(args.jobs), *only, "--out", "build/signoff/upmixer-a"],
        inputs=SIGNOFF_SOURCES + layout_a, needs=["flow-a", "views"], verdicts=verdicts)
    add("signoff-b", ["signoff", "run", "signoff/upmixer.toml", "-D", "revision=b", "-j", str(args.jobs), *only,
                      "--out", "../../signoff/upmixer-b"],
        cwd=REVB, inputs=SIGNOFF_SOURCES + layout_b, needs=["flow-b", "views"], verdicts=verdicts)

    # Own checks on each final layout
    for revision, run, cwd, flow in (("a", "main", ".", "flow-a"), ("b", "revb", REVB, "flow-b")):
        final = [f"build/flow/{run}/8_finish.v", f"build/flow/{run}/8_finish.def", f"build/flow/{run}/5_place_chains.txt",
                 "design.json", "rtl", "tests/scan", "tests/xprop", "tests/checks", "tests/checks.mk", "tools/sim.mk"]
        for check in ("scan-check-final", "xprop-check-final", "targets-check"):
            add(f"{check}-{revision}", make + ["-C", cwd, check, f"RUN={run}"], cwd=".", inputs=[
                f"{cwd}/{name}" for name in final], needs=[flow])
        layout = "build/flow/main" if revision == "a" else revb_layout
        add(f"liberty-check-{revision}", make + ["liberty-check", f"LIBERTY_REVISION={revision}", f"THREADS={half}"],
            inputs=[f"build/views/revision_{revision}", f"{layout}/8_finish.odb", f"{layout}/8_finish.spef",
                    "tests/checks/liberty_ports.py", "tests/checks/liberty_ports.tcl", "flow/views.mk",
                    "tools/views.mk", "constraints/func.sdc"],
            needs=[flow, "views"])
        placed = [f"build/flow/{run}/5_place.def", f"build/flow/{run}/4_scan.def", f"build/flow/{run}/2_floorplan_plan.json",
                  "flow/check_floorplan.py", "flow/settings.tcl"]
        add(f"floorplan-check-{revision}", make + ["-C", cwd, "check", f"RUN={run}"], cwd=".",
            inputs=[f"{cwd}/{name}" for name in placed], needs=[flow])
        add(f"abstract-check-{revision}", make + ["abstract-check", f"ABSTRACT_REVISION={revision}"],
            inputs=[f"build/views/revision_{revision}", "tests/checks/abstract_check.py", "flow/views.mk"],
            needs=["views"])
    add("pins-check-b", make + ["pins-check", "PINS_REFERENCE=build/flow/main/8_finish.def",
                                f"PINS_REVISION={revb_layout}/8_finish.def"],
        inputs=["build/flow/main/8_finish.def", f"{revb_layout}/8_finish.def", "tests/checks/compare_pins.py"],
        needs=["flow-a", "flow-b"])

    def run(names):
        workers = [threading.Thread(target=steps[name].run, args=(steps,)) for name in names]
        for worker in workers:
            worker.start()
        for worker in workers:
            worker.join()
        for name in names:
            print(f"{name:22} {steps[name].verdict.upper():5} {steps[name].detail}", flush=True)

    # The sign-off runs take most of the memory, so the checks run beside them but the two never overlap.
    run(["tree-b"])
    run(["flow-a", "flow-b"])
    run(["views"])
    checks = [name for name in steps if "check" in name]
    side = threading.Thread(target=lambda: [run([name]) for name in checks])
    side.start()
    run(["signoff-a"])
    run(["signoff-b"])
    side.join()

    print("\nSummary")
    for name, step in steps.items():
        print(f"  {name:22} {step.verdict.upper():5} {step.detail}")
    failed = [name for name, step in steps.items() if step.verdict != "pass"]
    overall = "FAIL" if failed else "PARTIAL" if args.only else "PASS"
    print(f"BLOCK {overall}: {len(steps) - len(failed)} of {len(steps)} steps passed"
          + (f"; failed: {', '.join(failed)}" if failed else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
