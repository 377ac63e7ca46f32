#!/bin/sh
# Writes eco/revb.patch from an edited copy of rtl/ and tb/, by default the one that make revb-sources
# leaves in build/revb. Run from the project's root.
set -eu
copy=${1:-build/revb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/a" "$work/b"
cp -r rtl tb "$work/a/"
cp -r "$copy/rtl" "$copy/tb" "$work/b/"
find "$work/b" \( -name '*.orig' -o -name '*.rej' \) -delete

# diff gives 1 when the trees differ, 2 on trouble
status=0
(cd "$work" && diff -ruN a b) > "$work/revb.patch" || status=$?
[ "$status" -le 1 ]
{
  echo "Revision B against rtl/ and tb/, written by eco/make_patch.sh from an edited copy (make revb-patch)."
  sed -E 's/^(---|\+\+\+) ([^\t]+)\t.*/\1 \2/' "$work/revb.patch"
} > eco/revb.patch
grep -c '^+++ ' eco/revb.patch | xargs printf 'eco/revb.patch: %s files\n'
