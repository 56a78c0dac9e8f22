#!/usr/bin/env python3
"""Checks that the revision B model gives revision A's cases back unchanged.

With the transient ratio at its reset value of 0 the two revisions must agree
bit for bit. The only lines allowed to differ are the revision line at the
head of each case.txt and the revision field of each capability word read.
"""

import os
import sys


def capability_pair(old, new):
    """True when two beat lines are the same capability word of revisions A and B."""
    if len(old) != 33 or len(new) != 33 or old[:-1] != new[:-1]:
        return False
    value = int(old[1:], 16)
    return old[-1] in "aA" and new[-1] in "bB" and value >> 8 == 1 and (value >> 4) & 0xF in (1, 2)


def compare(frozen, patched):
    problems = []
    lines_compared = 0
    capability_words = 0
    for case in sorted(os.listdir(frozen)):
        folder = os.path.join(frozen, case)
        if not os.path.isdir(folder):
            continue
        for name in sorted(os.listdir(folder)):
            path = os.path.join(patched, case, name)
            if not os.path.exists(path):
                problems.append(f"{case}/{name} is missing from the revision B cases")
                continue
            with open(os.path.join(folder, name)) as handle:
                old_lines = handle.read().splitlines()
            with open(path) as handle:
                new_lines = handle.read().splitlines()
            if name.endswith("case.txt"):
                if new_lines[:1] != ["revision B"]:
                    problems.append(f"{case}/{name} does not start with 'revision B'")
                new_lines = new_lines[1:]
            if len(old_lines) != len(new_lines):
                problems.append(f"{case}/{name}: {len(old_lines)} lines in revision A, {len(new_lines)} in B")
                continue
            for number, (old, new) in enumerate(zip(old_lines, new_lines), start=1):
                lines_compared += 1
                if old == new:
                    continue
                if name.endswith("fs_out.hex") and capability_pair(old, new):
                    capability_words += 1
                    continue
                problems.append(f"{case}/{name} line {number}: {old} in revision A, {new} in B")
    return problems, lines_compared, capability_words


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_cases.py FROZEN_CASES REVISION_B_CASES")
    problems, lines_compared, capability_words = compare(sys.argv[1], sys.argv[2])
    for problem in problems[:20]:
        print(problem)
    if problems or lines_compared == 0:
        print(f"FAIL: {len(problems)} differences in {lines_compared} lines of revision A's cases")
        sys.exit(1)
    print(f"PASS: {lines_compared} lines of revision A's cases agree, {capability_words} capability words read B")


if __name__ == "__main__":
    main()
