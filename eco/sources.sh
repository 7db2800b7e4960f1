#!/usr/bin/env bash
# ----------------------------------------------------------------------
# sources.sh    Patched copies of the ECO's sources
# ----------------------------------------------------------------------
set -euo pipefail

cd "$(dirname "$0")/.."
dest=${1:?usage: eco/sources.sh OUT}

# Copies and patches
mkdir -p "$(dirname "$dest")"
stage=$(mktemp -d "${dest%/}.new.XXXXXX")
trap 'rm -rf "$stage"' EXIT
mkdir -p "$stage/rtl" "$stage/constraints" "$stage/tests"
cp rtl/sd_top.sv "$stage/rtl/"
cp constraints/sd_top.sdc "$stage/constraints/"
cp -r tb "$stage/"
cp -r tests/gate "$stage/tests/"
for patch in $(ls eco/*.patch | sort); do
  patch -p1 -s --no-backup-if-mismatch -d "$stage" < "$patch"
done

# A sign-off run may be reading the copies, so a file is replaced only
# when its content changes, and then in one rename.
mkdir -p "$dest"
updated=0
while read -r file; do
  if ! cmp -s "$stage/$file" "$dest/$file"; then
    mkdir -p "$(dirname "$dest/$file")"
    cp -p "$stage/$file" "$dest/$file.new"
    mv "$dest/$file.new" "$dest/$file"
    echo "updated $file"
    updated=$((updated + 1))
  fi
done < <(cd "$stage" && find . -type f | sort)

while read -r file; do
  if [[ ! -e $stage/$file ]]; then
    rm -f "$dest/$file"
    echo "removed $file"
    updated=$((updated + 1))
  fi
done < <(cd "$dest" && find . -type f | sort)

echo "eco sources: $updated files written in $dest"
