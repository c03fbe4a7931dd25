#!/usr/bin/env bash
# Writes the speed grade's copy of flow/scripts with its patches applied, and prints its folder.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/pse_8800/flow_scripts
work=$(mktemp -d "$root/build/pse_8800/.flow_scripts.XXXXXX")
trap 'rm -rf "$work"' EXIT

cp -p "$root"/flow/scripts/* "$work"/
for patch in "$root"/flow/pse_8800/*.patch; do
  patch -p3 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -d "$work" -i "$patch" >&2
done

# replace the copy only where it changed, so that a running stage never reads a half-written file
if ! diff -rq "$work" "$out" >/dev/null 2>&1; then
  rm -rf "$out"
  mv "$work" "$out"
  trap - EXIT
fi
echo "$out"
