#!/usr/bin/env python3
"""Builds revisions A and B to GDS and their metal fixes A1 and B1, signs each off and runs the own checks on each final layout."""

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
FIX_TREES = {"a1": "build/reva1/src", "b1": "build/revb1/src"}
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
    words = ("SIGNOFF ", "SCAN ", "XPROP ", "SLVT ", "ASPECT ", "PINS ", "LIBERTY ", "MASKS ", "make: ***")
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    found = [line[:160] for line in lines if line.startswith(words)]
    return "; ".join(found[-2:]) if found else (lines or ["(empty log)"])[-1][:160]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=8, help="threads of each layout run")
    parser.add_argument("--jobs", type=int, default=4, help="parallel jobs of each sign-off run")
    parser.add_argument("--parallel", type=int, default=1, help="sign-off runs side by side")
    parser.add_argument("--only", help="sign-off groups or checks to run, while working; the verdict is then partial")
    args = parser.parse_args()
    only = ["--only", args.only] if args.only else []
    verdicts = ("SIGNOFF PASS", "SIGNOFF PARTIAL") if args.only else ("SIGNOFF PASS",)
    os.chdir(ROOT)
    STATE.mkdir(parents=True, exist_ok=True)

    make = ["make", "--no-print-directory"]
    half = max(1, args.threads // 2)

    # Each revision's tree, layout folder, final stage and the step that builds its layout. A1 and B1 are
    # release 1.2's metal fixes of A's and B's routed layouts.
    revisions = {
        "a": {"tree": ".", "run": "main", "final": "8_finish", "flow": "flow-a"},
        "b": {"tree": REVB, "run": "revb", "final": "8_finish", "flow": "flow-b"},
        "a1": {"tree": FIX_TREES["a1"], "run": "reva1", "final": "9_fix", "flow": "fix-a1", "base": "a"},
        "b1": {"tree": FIX_TREES["b1"], "run": "revb1", "final": "9_fix", "flow": "fix-b1", "base": "b"},
    }
    for name, revision in revisions.items():
        revision["layout"] = f"{revision['tree']}/build/flow/{revision['run']}".removeprefix("./")

    def from_tree(revision, path):
        """A path under the repository's build folder, as seen from a revision's tree (build/NAME/src)."""
        return path if revision["tree"] == "." else "../../" + path.removeprefix("build/")

    steps = {}

    def add(*words, **options):
        step = Step(*words, **options)
        steps[step.name] = step

    # Layouts of both base revisions, side by side
    add("flow-a", make + ["finish", "RUN=main", f"THREADS={half}"])
    add("tree-b", make + ["revb"])
    add("flow-b", make + ["-C", REVB, "finish", "RUN=revb", f"THREADS={half}"], needs=["tree-b"])

    # Metal fixes: the patched trees, the patched RTL's own synthesis for equivalence, and the metal-only
    # stage on the base revision's routed database
    for name in ("a1", "b1"):
        revision = revisions[name]
        base = revisions[revision["base"]]
        tree_needs = ["tree-b"] if name == "b1" else []
        add(f"tree-{name}", make + [f"rev{name}"], needs=tree_needs)
        add(f"synth-{name}", make + ["-C", revision["tree"], "synth", f"RUN={revision['run']}"], needs=[f"tree-{name}"])
        add(f"fix-{name}", make + ["-C", revision["tree"], "metal-fix", f"RUN={revision['run']}",
                                   f"FIX_BASE={from_tree(revision, base['layout'])}", f"THREADS={half}"],
            needs=[f"tree-{name}", base["flow"]])
    add("views", make + ["views", f"THREADS={half}"], needs=[revision["flow"] for revision in revisions.values()])

    # Sign-off of each revision
    for name, revision in revisions.items():
        tree, run, final = revision["tree"], revision["run"], revision["final"]
        layout = [f"build/flow/{run}/1_synth.v", f"build/flow/{run}/{final}.def", f"build/flow/{run}/{final}.gds",
                  from_tree(revision, f"build/views/revision_{name}")]
        if name == "b":
            layout.append(from_tree(revision, "build/flow/main/8_finish.def"))
        if "base" in revision:
            layout.append(from_tree(revision, f"{revisions[revision['base']]['layout']}/8_finish.def"))
        variant = [] if name == "a" else ["-D", f"revision={name}"]
        out = from_tree(revision, f"build/signoff/upmixer-{name}")
        needs = [revision["flow"], "views"] + ([f"synth-{name}"] if "base" in revision else [])
        add(f"signoff-{name}", ["signoff", "run", "signoff/upmixer.toml", *variant, "-j", str(args.jobs), *only,
                                "--out", out],
            cwd=tree, inputs=SIGNOFF_SOURCES + layout, needs=needs, verdicts=verdicts)

    # Own checks on each final layout
    for name, revision in revisions.items():
        tree, run, final, flow = revision["tree"], revision["run"], revision["final"], revision["flow"]
        fixed = "base" in revision
        # The metal fixes' checks take the fix stage's files, its chain file and the change list
        settings = [f"RUN={run}"]
        if fixed:
            settings += [f"FINAL={final}", f"CHAINS_FILE=build/flow/{run}/{final}_chains.txt",
                         f"CHANGE_LIST=build/flow/{run}/{final}_changes.tsv",
                         f"FIX_BASE={from_tree(revision, revisions[revision['base']]['layout'])}"]
        final_files = [f"build/flow/{run}/{final}.v", f"build/flow/{run}/{final}.def",
                       f"build/flow/{run}/{final}_chains.txt" if fixed else f"build/flow/{run}/5_place_chains.txt",
                       "design.json", "rtl", "tests/scan", "tests/xprop", "tests/checks", "tests/checks.mk", "tools/sim.mk"]
        if fixed:
            final_files.append(f"build/flow/{run}/{final}_changes.tsv")
        for check in ("scan-check-final", "xprop-check-final", "targets-check"):
            add(f"{check}-{name}", make + ["-C", tree, check, *settings], cwd=".",
                inputs=[f"{tree}/{file}" for file in final_files], needs=[flow])
        add(f"liberty-check-{name}", make + ["liberty-check", f"LIBERTY_REVISION={name}", f"THREADS={half}"],
            inputs=[f"build/views/revision_{name}", f"{revision['layout']}/{final}.odb",
                    f"{revision['layout']}/{final}.spef", "tests/checks/liberty_ports.py", "tests/checks/liberty_ports.tcl",
                    "flow/views.mk", "tools/views.mk", "constraints/func.sdc"],
            needs=[flow, "views"])
        placed = [f"build/flow/{run}/{final}.def" if fixed else f"build/flow/{run}/5_place.def",
                  "flow/check_floorplan.py", "flow/settings.tcl"]
        if fixed:
            placed.append(f"build/flow/{run}/{final}_changes.tsv")
            floorplan = make + ["-C", tree, "check-final", *settings]
        else:
            placed += [f"build/flow/{run}/4_scan.def", f"build/flow/{run}/2_floorplan_plan.json"]
            floorplan = make + ["-C", tree, "check", f"RUN={run}"]
        add(f"floorplan-check-{name}", floorplan, cwd=".", inputs=[f"{tree}/{file}" for file in placed], needs=[flow])
        add(f"abstract-check-{name}", make + ["abstract-check", f"ABSTRACT_REVISION={name}"],
            inputs=[f"build/views/revision_{name}", "tests/checks/abstract_check.py", "flow/views.mk"],
            needs=["views"])
        if name != "a":
            add(f"pins-check-{name}", make + ["pins-check", "PINS_REFERENCE=build/flow/main/8_finish.def",
                                              f"PINS_REVISION={revision['layout']}/{final}.def"],
                inputs=["build/flow/main/8_finish.def", f"{revision['layout']}/{final}.def",
                        "tests/checks/compare_pins.py"],
                needs=["flow-a", flow])
        if fixed:
            base = revisions[revision["base"]]
            add(f"masks-check-{name}", make + ["masks-check", f"MASKS_BASE={base['layout']}/8_finish.gds",
                                               f"MASKS_FIX={revision['layout']}/{final}.gds",
                                               f"MASKS_REPORT=build/signoff_block/masks-{name}.txt"],
                inputs=[f"{base['layout']}/8_finish.gds", f"{revision['layout']}/{final}.gds", "eco/compare_masks.py"],
                needs=[base["flow"], flow])

    def run(names):
        workers = [threading.Thread(target=steps[name].run, args=(steps,)) for name in names]
        for worker in workers:
            worker.start()
        for worker in workers:
            worker.join()
        for name in names:
            print(f"{name:22} {steps[name].verdict.upper():5} {steps[name].detail}", flush=True)

    # The sign-off runs take most of the memory, so the checks run beside them one at a time, and at most
    # --parallel sign-off runs go side by side.
    run(["tree-b", "tree-a1"])
    run(["flow-a", "flow-b", "tree-b1", "synth-a1"])
    run(["synth-b1", "fix-a1", "fix-b1"])
    run(["views"])
    checks = [name for name in steps if "check" in name]
    side = threading.Thread(target=lambda: [run([name]) for name in checks])
    side.start()
    signoffs = [name for name in steps if name.startswith("signoff-")]
    for first in range(0, len(signoffs), args.parallel):
        run(signoffs[first:first + args.parallel])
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
