#!/bin/bash
# Build the final revision's RTL in build/final/rtl from the base RTL and the drop's patch
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
patch_file=$root/eco/final_drop/rtl.patch
out=$root/build/final

rm -rf "$out/rtl"
mkdir -p "$out"
cp -r "$root/rtl" "$out/rtl"

# Offsets and fuzz are refused as well as rejects, because either means the base RTL has moved
# under the patch and the final revision would no longer be the reviewed one.
log=$(patch -d "$out" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < "$patch_file" 2>&1) || {
  echo "$log"
  echo "final drop: patch does not apply to the base RTL" >&2
  exit 1
}
echo "$log"
if grep -q -E "offset|fuzz|FAILED|Reversed|ignored" <<< "$log"; then
  echo "final drop: patch applies only with offset or fuzz" >&2
  exit 1
fi
