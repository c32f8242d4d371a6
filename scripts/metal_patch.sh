#!/bin/sh
# ----------------------------------------------------------------
# metal_patch.sh : writes the RTL and bench side of a metal revision
# ----------------------------------------------------------------
# Usage: scripts/metal_patch.sh [--lanes N] REVISION OUTPUT
# Sets the metal revision of the release in a copy of the tree, writes
# the cases anew from the model, and writes the difference as a patch.
# With --lanes N the cases are those of the N-lane derivative
# (tests/casesN) and the block's own cases stay out of the patch.

set -eu
command="scripts/metal_patch.sh $*"
lanes=
if [ "${1:-}" = "--lanes" ]; then
    lanes=$2
    shift 2
fi
revision=$1
output=$2
root=$(pwd)
cases=tests/cases$lanes
[ -d "$cases" ] || { echo "metal_patch: no case folder $cases" >&2; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

release=$(sed -n "s/.*RELEASE = 16'h\([0-9A-Fa-f]\{4\}\);.*/\1/p" rtl/release_pkg.sv)
[ -n "$release" ] || { echo "metal_patch: no RELEASE in rtl/release_pkg.sv" >&2; exit 1; }
major_minor=$(echo "$release" | cut -c1-2)
new=$(printf '%s%02X' "$major_minor" "$revision")
label="release $(echo "$release" | cut -c1).$(echo "$release" | cut -c2)"

for side in a b; do
    mkdir -p "$work/$side/tests"
    cp -r rtl tb model "$work/$side/"
    cp -r "$cases" "$work/$side/tests/"
done

cd "$work/b"
sed -i "s/RELEASE = 16'h$release;/RELEASE = 16'h$new;/" rtl/release_pkg.sv
sed -i "s/ID_RELEASE      = 16'h$release;  \/\/ $label, metal revision 0/ID_RELEASE      = 16'h$new;  \/\/ $label, metal revision $revision/" tb/ftl_bench.sv
sed -i "s/^ID_VALUE        = 0x4246$release$/ID_VALUE        = 0x4246$new/" model/bunburia_model.py
for file in rtl/release_pkg.sv tb/ftl_bench.sv model/bunburia_model.py; do
    grep -q "$new" "$file" || { echo "metal_patch: $file holds no release $release to change" >&2; exit 1; }
done
for generator in model/generate_cases.py tb/bench_cases.py tb/fifo_cases.py; do
    python3 "$generator" ${lanes:+--lanes "$lanes"} > /dev/null
done
cd "$work"

{
    printf '%s\n' "# ----------------------------------------------------------------"
    printf '%s\n' "# $(basename "$output") : metal revision $revision in the RTL and the bench"
    printf '%s\n' "# ----------------------------------------------------------------"
    printf '%s\n' "# Written by $command"
    printf '\n'
    diff -ruN a b | grep -v '^diff -ruN' | sed -e 's#^--- a/\([^	]*\).*#--- a/\1#' -e 's#^+++ b/\([^	]*\).*#+++ b/\1#' || true
} > "$root/$output"
grep -q '^+++ b/rtl/release_pkg.sv' "$root/$output" || { echo "metal_patch: the patch changes no release" >&2; exit 1; }
echo "metal_patch: $output, release $release to $new"
