#!/usr/bin/env python3
"""Builds revisions A and B to GDS and their metal fixes A1 and B1, signs each off and runs the own checks on each final layout."""

import argparse
import json
import os
import pathlib
import sys
import threading

import memory
from steps import ROOT, Step, run_group, summary

REVB = "build/revb/src"
FIX_TREES = {"a1": "build/reva1/src", "b1": "build/revb1/src"}
STATE = pathlib.Path("build/signoff_block")

# What a whole sign-off run reads, beside the layout files, counted from the revision's root
SIGNOFF_SOURCES = ["design.json", "rtl", "tb", "tests/cases", "constraints", "signoff", "runs/signoff.csv",
                   "views", "model/upmixer_model.py", "doc/specification.rst"]


def lock_judged(report):
    """A whole run must have judged the locked limits and passed them."""
    def judge():
        if not report.is_file():
            return f"{report} is missing"
        checks = json.loads(report.read_text()).get("checks", {})
        status = checks.get("lock", {}).get("status")
        return None if status == "pass" else f"lock {status or 'not judged'}"
    return judge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=8, help="threads of each layout run")
    parser.add_argument("--jobs", type=int, default=4, help="parallel jobs of each sign-off run")
    parser.add_argument("--only", help="sign-off groups or checks to run, while working; the verdict is then partial")
    parser.add_argument("--revisions", default="a,b,a1,b1",
                        help="revisions whose sign-off runs and own checks run; every layout and the views are "
                             "built all the same. Fewer than all four make the verdict partial")
    args = parser.parse_args()
    only = ["--only", args.only] if args.only else []
    verdicts = ("SIGNOFF PASS", "SIGNOFF PARTIAL") if args.only else ("SIGNOFF PASS",)
    os.chdir(ROOT)
    STATE.mkdir(parents=True, exist_ok=True)
    try:
        admission = memory.Admission()
    except memory.MemoryFault as error:
        sys.exit(f"MEMORY FAIL {error}")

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
            cwd=tree, inputs=SIGNOFF_SOURCES + layout, needs=needs, verdicts=verdicts,
            report=None if args.only else lock_judged(ROOT / tree / out / "report.json"))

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

    # Sign-off runs and own checks of the revisions not chosen are left out
    chosen = args.revisions.split(",")
    unknown = [name for name in chosen if name not in revisions]
    if unknown or not chosen:
        sys.exit(f"unknown revision {', '.join(unknown)}; revisions are {', '.join(revisions)}")
    for name in list(steps):
        revision = name.rsplit("-", 1)[-1]
        if (name.startswith("signoff-") or "check" in name) and revision not in chosen:
            del steps[name]
    partial = bool(args.only) or set(chosen) != set(revisions)

    def run(names):
        run_group(steps, names, STATE, admission)

    # Every step waits until the memory rule admits it. The checks run one at a time beside the sign-off runs.
    run(["tree-b", "tree-a1"])
    run(["flow-a", "flow-b", "tree-b1", "synth-a1"])
    run(["synth-b1", "fix-a1", "fix-b1"])
    run(["views"])
    checks = [name for name in steps if "check" in name]
    side = threading.Thread(target=lambda: [run([name]) for name in checks])
    side.start()
    run([name for name in steps if name.startswith("signoff-")])
    side.join()
    if set(chosen) != set(revisions):
        print(f"\nRevisions signed off and checked in this run: {', '.join(chosen)}")
    sys.exit(0 if summary(steps, admission, "BLOCK", partial=partial) else 1)

if __name__ == "__main__":
    main()
