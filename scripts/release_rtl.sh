#!/bin/bash
# Writes the RTL of release 1.1 into release/1.1: rtl/ and models/ as at commit
# 658f4a2 with eco/rtl.patch of that commit applied. The copy is committed, since
# the lockstep comparison of release 1.2 with release 1.1 needs it; this script
# says how it was made and makes it again from the repository's history.
set -euo pipefail
commit=658f4a2
out=release/1.1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git archive "$commit" rtl models eco/rtl.patch | tar -x -C "$work"
(cd "$work" && patch -s -p1 < eco/rtl.patch)
rm -rf "$out/rtl" "$out/models"
mkdir -p "$out"
cp -r "$work/rtl" "$work/models" "$out/"
echo "release_rtl: wrote $out/rtl and $out/models from commit $commit with eco/rtl.patch"
