#!/bin/sh
# Builds the revision B source tree from the frozen tree and the patches in eco/
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/revb/src}

# Fresh copy of the frozen tree
rm -rf "$out"
mkdir -p "$out"
cd "$root"
tar -cf - --exclude=__pycache__ --exclude=.pytest_cache \
    rtl tb model tests doc signoff constraints flow design.json | tar -xf - -C "$out"

# Patches
for name in rtl model tb; do
    patch -p1 -s --no-backup-if-mismatch -d "$out" < "$root/eco/revb_$name.patch"
done

# Cases from the patched model
python3 "$out/model/gen_cases.py"

# Revision A's cases must come back unchanged but for the revision they name
python3 "$root/eco/compare_cases.py" "$root/tests/cases" "$out/tests/cases"
