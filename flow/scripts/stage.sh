#!/usr/bin/env bash
# Runs a flow stage only when the content of its inputs or its command has changed.
# Usage: stage.sh NAME STAMP_DIR -i INPUT... -o OUTPUT... -- COMMAND...
set -euo pipefail

name=$1
stamps=$2
shift 2

inputs=()
outputs=()
mode=""
while [ $# -gt 0 ]; do
  case $1 in
    -i) mode=input ;;
    -o) mode=output ;;
    --) shift; break ;;
    *)
      if [ "$mode" = input ]; then
        inputs+=("$1")
      elif [ "$mode" = output ]; then
        outputs+=("$1")
      else
        echo "stage $name: unexpected argument $1" >&2
        exit 2
      fi
      ;;
  esac
  shift
done
[ $# -gt 0 ] || { echo "stage $name: no command" >&2; exit 2; }

# Content hash of every input and of the command itself
digest() {
  for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
      echo "stage $name: missing input $input" >&2
      return 1
    fi
    printf '%s %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "$input"
  done
  printf 'command %s\n' "$*"
}
hash=$(digest "$@" | sha256sum | cut -d' ' -f1)

mkdir -p "$stamps"
stamp=$stamps/$name.sha256
current=true
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] || current=false
for output in "${outputs[@]}"; do
  [ -f "$output" ] || current=false
done
if $current; then
  echo "stage $name: inputs unchanged, kept"
  exit 0
fi

rm -f "$stamp"
echo "stage $name: running"
"$@"
echo "$hash" > "$stamp"
