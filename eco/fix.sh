#!/bin/sh
# Builds the tree of metal-fix revision A1 or B1 from its base revision's tree and the fix
# patches in eco/. Usage: eco/fix.sh a1|b1 [OUT [BASE]]
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
revision=${1:-}
case $revision in
    a1) base=$root ;;
    b1) base=$root/build/revb/src ;;
    *)  echo "usage: eco/fix.sh a1|b1 [OUT [BASE]]" >&2
        exit 2 ;;
esac
out=${2:-$root/build/rev$revision/src}
base=${3:-$base}
sources="rtl tb model tests doc signoff constraints flow tools runs views designs Makefile design.json"

if [ ! -f "$base/rtl/upmixer.sv" ]; then
    echo "eco/fix.sh: no base tree in $base (sh eco/apply.sh builds revision B's)" >&2
    exit 1
fi

# Fresh sources, leaving the tree's own build folder in place
mkdir -p "$out"
out=$(cd "$out" && pwd)
for entry in $sources eco; do
    rm -rf "$out/$entry"
done
(cd "$base" && tar -cf - --exclude=__pycache__ --exclude=.pytest_cache $sources) | tar -xf - -C "$out"
(cd "$root" && tar -cf - --exclude=__pycache__ eco) | tar -xf - -C "$out"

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

# Patches, each concern's common hunks first and then those of the tree's base revision
# No fuzz, so that a hunk never lands beside the lines it was written for.
concerns=$(for file in "$root"/eco/fix_*.patch; do basename "$file" .patch; done | sed -e 's/^fix_//' -e 's/_[ab]1$//' | sort -u)
for name in $concerns; do
    for file in "$root/eco/fix_$name.patch" "$root/eco/fix_${name}_$revision.patch"; do
        if [ -f "$file" ]; then
            patch -p1 -s -f --fuzz=0 --no-backup-if-mismatch -d "$out" < "$file"
        fi
    done
done

# Cases from the patched model
python3 "$out/model/gen_cases.py"

# Only the version field of the capability words read in the cases may change.
differences=$(diff -r "$base/tests/cases" "$out/tests/cases" || true)
unexpected=$(printf '%s\n' "$differences" \
    | grep -Ev '^(diff -r .*|[0-9]+c[0-9]+|---|< [01]0{29}1[12][ab]|> [01]0{29}3[12][ab])$' || true)
words=$(printf '%s\n' "$differences" | grep -Ec '^> [01]0{29}3[12][ab]$' || true)
if [ -n "$unexpected" ] || [ "$words" -eq 0 ]; then
    printf '%s\n' "$unexpected" | head -20
    echo "eco/fix.sh: the cases of revision $revision differ from its base revision's in more than the capability version" >&2
    exit 1
fi
echo "cases of revision $revision: $words capability words read version 3, every other line as in the base revision"
