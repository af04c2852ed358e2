#!/bin/bash
# Patched sources of an ECO
# Copies rtl/ and tb/ under the ECO's build folder and applies its patches.
# Files are rewritten only when their content changes, so that later stages
# see new dates only for real edits.
set -euo pipefail

name=$1
destination=build/$name/src
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

cp -r rtl tb "$scratch"/
for patch in eco/${name}_*.patch; do
  echo "eco_sources: applying $patch"
  patch -d "$scratch" -p1 --quiet --no-backup-if-mismatch < "$patch"
done

mkdir -p "$destination"
rsync -rc --delete "$scratch"/ "$destination"/
echo "eco_sources: $destination holds rtl and tb with $(ls eco/${name}_*.patch | wc -l) patches"
