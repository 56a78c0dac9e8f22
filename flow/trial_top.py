#!/usr/bin/env python3
"""Both trial tops from the repository root (make trial-top): each revision's tree, the top's layout with its
own checks, self-tests and picture, the top's whole sign-off run, then flat timing against the views, the
buffer table and the self-tests of both. Needs the block's own passing run of each revision (make signoff).

A trial top passes its sign-off step when the verdict is SIGNOFF PASS, or SIGNOFF OPEN with every item that
is not passed on the pending list under a reason that starts with 'tool:'."""

import argparse
import json
import os
import pathlib
import sys

import memory
from steps import ROOT, Step, run_group, summary

STATE = pathlib.Path("build/trial_top")
TREES = {"a1": "build/reva1/src", "b1": "build/revb1/src"}
PENDING = ROOT / "signoff/pending"


def pending_tool_rows():
    rows = {}
    if not PENDING.is_file():
        return rows
    for line in PENDING.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return {key: reason for key, reason in rows.items() if reason.startswith("tool:")}


def only_tool_rows(report, prefix="trialtop"):
    """Fault, or None when nothing is open but rows of the pending list whose reason is 'tool:'."""
    def judge():
        if not report.is_file():
            return f"{report} is missing"
        data = json.loads(report.read_text())
        if data.get("verdict") == "PASS":
            return None
        if data.get("verdict") != "OPEN":
            return f"verdict {data.get('verdict')}"
        tool_rows = pending_tool_rows()
        others = []
        for check, result in data.get("checks", {}).items():
            if result.get("status") in ("pass", "n/a"):
                continue
            bad = [item["name"] for item in result.get("items", []) if item.get("status") not in ("pass", "n/a")]
            if not bad:
                others.append(f"{check} (no item named)")
            others += [f"{check}:{item}" for item in bad if f"{prefix}:{check}:{item}" not in tool_rows]
        if data.get("checks", {}).get("lock", {}).get("status") != "pass":
            others.append("lock not passed")
        return f"open beyond the tool: rows: {', '.join(others)}" if others else None
    return judge


def block_passed(name):
    report = ROOT / f"build/signoff/upmixer-{name}/report.json"
    return ["python3", "-c", "import json, sys; verdict = json.load(open(sys.argv[1]))['verdict']; "
            "print(f'SIGNOFF {verdict} (the block\\'s own run, ' + sys.argv[1] + ')'); sys.exit(verdict != 'PASS')",
            str(report)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4, help="parallel jobs of each sign-off run")
    parser.add_argument("--threads", type=int, default=4, help="threads of each layout and timing session")
    parser.add_argument("--revisions", default=",".join(TREES),
                        help="revisions whose trial top is built; fewer than both make the verdict partial")
    args = parser.parse_args()
    chosen = args.revisions.split(",")
    unknown = [name for name in chosen if name not in TREES]
    if unknown or not chosen:
        sys.exit(f"unknown revision {', '.join(unknown)}; revisions are {', '.join(TREES)}")
    trees = {name: tree for name, tree in TREES.items() if name in chosen}
    os.chdir(ROOT)
    STATE.mkdir(parents=True, exist_ok=True)
    try:
        admission = memory.Admission()
    except memory.MemoryFault as error:
        sys.exit(f"MEMORY FAIL {error}")

    make = ["make", "--no-print-directory", f"THREADS={args.threads}"]
    steps = {}

    def add(*words, **options):
        step = Step(*words, **options)
        steps[step.name] = step

    for name, tree in trees.items():
        add(f"block-{name}", block_passed(name))
        add(f"tree-{name}", make + [f"rev{name}"])
        add(f"layout-trialtop-{name}", make + ["-C", tree, "trial-top-layout", "trial-top-checks", "trial-top-selftest",
                                               "trial-top-picture", f"TRIAL_REVISION={name}"],
            needs=[f"tree-{name}", f"block-{name}"])
        out = f"../../signoff/trialtop-{name}"
        add(f"signoff-trialtop-{name}", ["signoff", "run", "signoff/trialtop.toml", "-D", f"revision={name}",
                                         "-j", str(args.jobs), "--out", out],
            cwd=tree, needs=[f"layout-trialtop-{name}"], verdicts=("SIGNOFF PASS", "SIGNOFF OPEN"),
            report=only_tool_rows(ROOT / tree / out / "report.json"))
        add(f"ports-trialtop-{name}", make + [f"trialtop-ports-{name}"], needs=[f"signoff-trialtop-{name}"])
        add(f"buffers-trialtop-{name}", make + [f"trialtop-buffers-{name}", f"trialtop-buffers-selftest-{name}"],
            needs=[f"signoff-trialtop-{name}"])
    # The port comparison's self-test spoils A1's slow view, so it runs only with A1's trial top.
    if "a1" in trees:
        add("ports-selftest", make + ["trialtop-ports-selftest"], needs=["ports-trialtop-a1"])

    def run(names):
        run_group(steps, names, STATE, admission)

    run([f"block-{name}" for name in trees])
    for name in trees:
        run([f"tree-{name}"])
    run([f"layout-trialtop-{name}" for name in trees])
    run([f"signoff-trialtop-{name}" for name in trees])
    run([f"ports-trialtop-{name}" for name in trees] + [f"buffers-trialtop-{name}" for name in trees])
    if "ports-selftest" in steps:
        run(["ports-selftest"])
    if len(trees) != len(TREES):
        print(f"\nTrial tops built in this run: {', '.join(trees)}")
    sys.exit(0 if summary(steps, admission, "TRIAL", partial=len(trees) != len(TREES)) else 1)


if __name__ == "__main__":
    main()
