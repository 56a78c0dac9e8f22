#!/usr/bin/env python3
"""Writes the content hash of a stage's inputs, touching the file only when the hash changes."""

import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    stamp = Path(sys.argv[1])
    words = sys.argv[2:]
    files, settings = (words[: words.index("--")], words[words.index("--") + 1 :]) if "--" in words else (words, [])

    lines = []
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} of {stamp.name} is missing")
        lines.append(f"{digest(path)}  {name}")
    lines += [f"setting  {word}" for word in settings]
    text = "\n".join(lines) + "\n"

    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.write_text(text)


if __name__ == "__main__":
    main()
