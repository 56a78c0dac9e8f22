"""The README's own check (tests/checks/readme_check.py) passes on the README and fails on spoiled copies."""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "tests", "checks", "readme_check.py")
README = os.path.join(ROOT, "README.md")


def run(path):
    result = subprocess.run([sys.executable, CHECK, str(path), "--root", ROOT],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_readme_passes():
    code, out = run(README)
    assert code == 0, out
    assert out.startswith("README PASS"), out


def read():
    with open(README) as source:
        return source.read()


# Each spoil: the text replaced (first occurrence), its replacement, and the failure it must give
SPOILS = {
    "link": ("](doc/floorplan.png)", "](doc/floorplan_none.png)", "resolves to nothing"),
    "path": ("`signoff/pending`", "`signoff/pendings`", "is not in the repository"),
    "record": ("(run record Trial top)", "(run record Trial tops)", "is no title of runs/"),
    "record section": ("section Stand-in buffers", "section Standin buffers",
                       "run record 'Trial top' has no section 'Standin buffers"),
    "document section": ("section Caveats", "section Caveat", "has no section 'Caveat'"),
    "document": ("(Integration notes, section", "(Integration memo, section",
                 "document 'Integration memo' of section 'Caveats' is not in the repository"),
    "unparsed": ("## Open items\n", "## Open items\n\nSee section Weaknesses.\n", "unparsed reference"),
    "second picture": ("## Status\n", "## Status\n\n![routed](doc/layout.png)\n", "2 pictures"),
    "first command": ("| `make test` |", "| `make tests` |", "is not a step of"),
    "size": ("## Releases\n", None, "bytes, over 9000"),
}
LIMIT = 9000


def padding(text):
    """Words that take the README one byte or more past the limit, whatever its size now."""
    return "## Releases\n\n" + "word " * ((LIMIT - len(text.encode())) // 5 + 1) + "\n"


@pytest.mark.parametrize("name", sorted(SPOILS))
def test_spoiled_readme_fails(tmp_path, name):
    old, new, says = SPOILS[name]
    text = read()
    assert old in text, f"spoil {name}: '{old}' is not in the README"
    spoiled = tmp_path / "README.md"
    spoiled.write_text(text.replace(old, new if new is not None else padding(text), 1))
    code, out = run(spoiled)
    assert code == 1, out
    assert says in out, out
