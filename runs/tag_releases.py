#!/usr/bin/env python3
"""Creates the annotated release tags that runs/releases.csv lists, in any clone."""

import csv
import subprocess
import sys


def git(*words, check=True):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if check and result.returncode:
        sys.exit(f"RELEASES FAIL git {' '.join(words)}: {result.stderr.strip()}")
    return result


def main():
    table = sys.argv[1] if len(sys.argv) > 1 else "runs/releases.csv"
    with open(table, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"RELEASES FAIL {table} lists no release")

    for row in rows:
        tag, commit, message = row["tag"], row["commit"], row["message"]
        if git("cat-file", "-e", f"{commit}^{{commit}}", check=False).returncode:
            sys.exit(f"RELEASES FAIL {tag}: commit {commit} is not in this clone")

        existing = git("rev-parse", "-q", "--verify", f"refs/tags/{tag}^{{commit}}", check=False)
        if existing.returncode == 0:
            if existing.stdout.strip() != commit:
                sys.exit(f"RELEASES FAIL {tag} already points at {existing.stdout.strip()}, not {commit}")
            print(f"{tag} {commit[:7]} already tagged")
            continue

        git("tag", "-a", tag, commit, "-m", message)
        print(f"{tag} {commit[:7]} tagged")

    print(f"RELEASES PASS {len(rows)} release tags")


if __name__ == "__main__":
    main()
