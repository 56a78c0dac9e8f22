#!/usr/bin/env python3
"""The README's own check: its size, its one picture, and that every relative link, every path it names
and every run record, document and section it cites resolves in the repository.

    python3 tests/checks/readme_check.py README.md [--root .] [--max-bytes 9000]

A run record is cited as 'run record TITLE' (a title of runs/*.rst), optionally followed by
', section HEADING'; a document section as '(TITLE, section HEADING)', where TITLE is a document's title
or its last words ('specification' for Upmixer block specification). HEADING must be one of the
document's headings. A 'section' that fits neither form fails as an unparsed reference.
"""

import argparse
import re
import sys
from pathlib import Path

UNDERLINE = re.compile(r"^([=\-~^*+#])\1{3,}$")
PATH = re.compile(r"^(?![/$])(?:[\w.*-]+/)+[\w.*-]*$|^[\w-]+\.(?:rst|md|py|toml|csv|png|tcl|mk|sh|txt)$")
BOUNDARY = re.compile(r"^(?:$|[,;.)]|\s)")


class ReadmeFault(Exception):
    pass


def rst_headings(path):
    """Title and headings of an rst file: a line of text under or between lines of one punctuation mark."""
    lines = path.read_text().splitlines()
    headings = []
    for index in range(1, len(lines)):
        text = lines[index - 1].strip()
        mark = lines[index].strip()
        if text and UNDERLINE.match(mark) and len(mark) >= len(text) and not UNDERLINE.match(text):
            headings.append(" ".join(text.split()))
    if not headings:
        raise ReadmeFault(f"{path}: no title")
    return headings


def documents(root):
    """Every committed rst document below the root but the build folder: path -> (title, headings)."""
    found = {}
    for path in sorted(root.rglob("*.rst")):
        relative = path.relative_to(root)
        if relative.parts[0] in ("build", ".git"):
            continue
        headings = rst_headings(path)
        found[relative] = (headings[0], headings[1:])
    return found


def names_document(name, title):
    name, title = name.lower(), title.lower()
    return name == title or title.endswith(" " + name)


def longest_prefix(text, candidates):
    """The longest candidate that the text starts with, ending at a word boundary."""
    best = None
    for candidate in candidates:
        if text.startswith(candidate) and BOUNDARY.match(text[len(candidate):]):
            if best is None or len(candidate) > len(best):
                best = candidate
    return best


def check(readme, root, max_bytes, ci):
    faults, passed = [], []
    raw = readme.read_bytes()
    if len(raw) > max_bytes:
        faults.append(f"{len(raw)} bytes, over {max_bytes}")
    else:
        passed.append(f"{len(raw)} bytes")
    text = raw.decode()
    flat = " ".join(text.split())
    docs = documents(root)
    records = {title: heads for path, (title, heads) in docs.items() if path.parts[0] == "runs"}

    # Links and pictures
    images = re.findall(r"!\[[^\]]*\]\(([^)]+)\)", text)
    links = re.findall(r"(?<!!)\[[^\]]*\]\(([^)]+)\)", text)
    if len(images) != 1:
        faults.append(f"{len(images)} pictures, where the README shows one")
    for target in images + links:
        if re.match(r"^[a-z]+:", target):
            continue
        if not (root / target.split("#")[0]).exists():
            faults.append(f"link {target} resolves to nothing")
    # Paths in code spans
    paths = 0
    for span in re.findall(r"`([^`\n]+)`", text):
        if not PATH.match(span) or span.startswith("build/"):
            continue
        paths += 1
        if not list(root.glob(span.rstrip("/"))):
            faults.append(f"path {span} is not in the repository")
    passed.append(f"{len(images) + len(links)} links, {paths} paths")

    # Run records, anywhere, each with a section of its own where one follows
    cited, sections, consumed = 0, 0, set()
    for match in re.finditer(r"\brun record (?=[A-Z])", flat):
        rest = flat[match.end():]
        title = longest_prefix(rest, records)
        cited += 1
        if title is None:
            faults.append(f"run record '{rest[:50]}...' is no title of runs/")
            continue
        after = match.end() + len(title)
        if flat.startswith(", section ", after):
            consumed.add(after + len(", "))
            cited_heading = flat[after + len(", section "):]
            if longest_prefix(cited_heading, records[title]) is None:
                faults.append(f"run record '{title}' has no section '{cited_heading[:50]}...'")
            sections += 1

    # Document sections, inside parentheses after the document they belong to
    for match in re.finditer(r"\(([^()]*?), section ([^()]*?)\)", flat):
        name = match.group(1).split(";")[-1].strip()
        if name.startswith("run record "):
            continue
        heading = match.group(2).strip()
        consumed.add(match.start(2) - len("section "))
        heads = next((h for t, h in docs.values() if names_document(name, t)), None)
        if heads is None:
            faults.append(f"document '{name}' of section '{heading}' is not in the repository")
        elif heading not in heads:
            faults.append(f"'{name}' has no section '{heading}'")
        sections += 1
    for match in re.finditer(r"\bsection\b", flat):
        if match.start() not in consumed:
            faults.append(f"unparsed reference '...{flat[max(0, match.start() - 40):match.end() + 30]}...'")
    passed.append(f"{cited} run records, {sections} sections")

    # The first test command is the one that CI calls
    table = text.split("## Building and testing", 1)
    commands = re.findall(r"^\| `([^`]+)` \|", table[1], re.M) if len(table) == 2 else []
    if not commands:
        faults.append("no command table under 'Building and testing'")
    elif not re.search(rf'^step "[^"]*" {re.escape(commands[0])}$', ci.read_text(), re.M):
        faults.append(f"the first command '{commands[0]}' is not a step of {ci}")
    else:
        passed.append(f"first command '{commands[0]}' is a CI step")
    return faults, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("readme")
    parser.add_argument("--root", default=Path(__file__).resolve().parents[2])
    parser.add_argument("--max-bytes", type=int, default=9000)
    parser.add_argument("--ci", default=None, help="CI script (default ROOT/.ci/run)")
    args = parser.parse_args()
    root = Path(args.root)
    try:
        faults, passed = check(Path(args.readme), root, args.max_bytes, Path(args.ci or root / ".ci/run"))
    except (OSError, UnicodeDecodeError, ReadmeFault) as error:
        print(f"README FAIL {error}")
        return 1
    for fault in faults:
        print(f"README FAIL {args.readme}: {fault}")
    if faults:
        return 1
    print(f"README PASS {args.readme}: " + "; ".join(passed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
