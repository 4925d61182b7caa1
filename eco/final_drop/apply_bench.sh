#!/bin/bash
# Build the final revision's testbench in build/final/tb from the base testbench and the drop's patch
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
patch_file=$root/eco/final_drop/bench.patch
out=$root/build/final

rm -rf "$out/tb"
mkdir -p "$out"
cp -r "$root/tb" "$out/tb"

# Offsets and fuzz are refused as well as rejects, because either means the base testbench has
# moved under the patch and the range cases may no longer sit where they were written.
log=$(patch -d "$out" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < "$patch_file" 2>&1) || {
  echo "$log"
  echo "final drop: bench patch does not apply to the base testbench" >&2
  exit 1
}
echo "$log"
if grep -q -E "offset|fuzz|FAILED|Reversed|ignored" <<< "$log"; then
  echo "final drop: bench patch applies only with offset or fuzz" >&2
  exit 1
fi
