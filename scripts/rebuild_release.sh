#!/usr/bin/env bash
# Rebuild a released layout from its commit and check its final DEF's SHA-256.
#
#   scripts/rebuild_release.sh COMMIT SHA256 FOLDER THREADS
#
# The commit's own sources and make build the layout in FOLDER/source, with a fixed thread
# count, so that the result is the released layout. FOLDER then holds final.def, final.odb,
# final.v, synth.v and scan_chains.txt. A missing commit or another SHA-256 fails.
set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: $0 COMMIT SHA256 FOLDER THREADS" >&2
    exit 2
fi
commit=$1
expected=$2
folder=$3
threads=$4
design=messina_pac

if [ -z "$commit" ] || [ -z "$expected" ]; then
    echo "REBUILD FAIL: no commit or no SHA-256 given"
    exit 1
fi
if ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
    echo "REBUILD FAIL: this checkout does not hold commit $commit"
    exit 1
fi

rm -rf "$folder"
mkdir -p "$folder/source"
git archive "$commit" | tar -x -C "$folder/source"
MAKEFLAGS= make -C "$folder/source" finish THREADS="$threads"

built=$folder/source/build/$design
sha=$(sha256sum < "$built/final/final.def" | cut -d' ' -f1)
if [ "$sha" != "$expected" ]; then
    echo "REBUILD FAIL: the final DEF of $commit has SHA-256 $sha, not $expected"
    exit 1
fi
cp "$built/final/final.odb" "$built/final/final.v" "$folder/"
cp "$built/synth/synth.v" "$folder/synth.v"
cp "$built/reports/scan_chains.txt" "$folder/scan_chains.txt"
cp "$built/final/final.def" "$folder/final.def"
echo "REBUILD PASS: the final DEF of $commit is the released one ($sha)"
