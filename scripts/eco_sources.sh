#!/bin/bash
# Patched sources of an ECO or a derivative
# Copies rtl/ and tb/ under build/NAME/src and applies the patches, in the
# order given: by default eco/NAME_*.patch. A derivative names its base's
# patches and then its own, e.g.
#   scripts/eco_sources.sh if12 eco/eco1_*.patch if12/if12_*.patch
# Files are rewritten only when their content changes, so that later stages
# see new dates only for real edits.
set -euo pipefail

name=$1
shift
if [ $# -gt 0 ]; then
  patches=("$@")
else
  patches=(eco/${name}_*.patch)
fi
destination=build/$name/src
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

cp -r rtl tb "$scratch"/
for patch in "${patches[@]}"; do
  test -f "$patch" || { echo "eco_sources: FAIL missing patch $patch"; exit 1; }
  echo "eco_sources: applying $patch"
  patch -d "$scratch" -p1 --quiet --no-backup-if-mismatch < "$patch"
done

mkdir -p "$destination"
rsync -rc --delete "$scratch"/ "$destination"/
echo "eco_sources: $destination holds rtl and tb with ${#patches[@]} patches"
