#!/bin/sh
# Builds the revision B tree from the frozen tree and the patches in eco/
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/revb/src}
sources="rtl tb model tests doc signoff constraints flow tools runs views designs Makefile design.json"

# Fresh sources, leaving the tree's own build folder in place
mkdir -p "$out"
for entry in $sources; do
    rm -rf "$out/$entry"
done
cd "$root"
tar -cf - --exclude=__pycache__ --exclude=.pytest_cache $sources | tar -xf - -C "$out"

# The repository's neighbours, linked beside the tree, so that sign-off run from the tree's root
# finds around it what it finds around the repository's root
parent=$(dirname "$root")
for entry in "$parent"/*; do
    name=$(basename "$entry")
    link=$(dirname "$out")/$name
    if [ "$entry" = "$root" ] || [ ! -d "$entry" ] || { [ -e "$link" ] && [ ! -L "$link" ]; }; then
        continue
    fi
    ln -sfn "$entry" "$link"
done

# Patches
for name in rtl model tb; do
    patch -p1 -s --no-backup-if-mismatch -d "$out" < "$root/eco/revb_$name.patch"
done

# Cases from the patched model
python3 "$out/model/gen_cases.py"

# Revision A's cases must come back unchanged but for the revision they name
python3 "$root/eco/compare_cases.py" "$root/tests/cases" "$out/tests/cases"
