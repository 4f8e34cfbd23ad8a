#!/usr/bin/env bash
# Runs one flow stage again only when the content of its inputs changed.
# Usage: stage.sh NAME STAMP_DIR RESULT INPUT... -- COMMAND...
set -euo pipefail

name=$1
stamps=$2
result=$3
shift 3

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "stage $name: no command after --" >&2
  exit 2
fi
shift

# Each input's name and content, and the command itself without its thread
# count. An earlier stage's stamp is an input too, so a change ripples down
# the flow.
digest=$(
  for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
      echo "stage $name: missing input $input" >&2
      exit 1
    fi
    printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
  done
  printf '%s\n' "$*" | sed 's/NUM_CORES=[0-9]*//'
)
hash=$(printf '%s' "$digest" | sha256sum | cut -d' ' -f1)

stamp=$stamps/$name
mkdir -p "$stamps"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] && [ -e "$result" ]; then
  echo "stage $name: inputs unchanged, keeping $result"
  exit 0
fi

# STAGE_RESTAMP=1 takes a kept result as it is, for a change of settings
# that is known not to touch this stage.
if [ "${STAGE_RESTAMP:-0}" = 1 ] && [ -e "$result" ]; then
  echo "$hash" > "$stamp"
  echo "stage $name: restamped, keeping $result"
  exit 0
fi

rm -f "$stamp"
echo "stage $name: running"
"$@"
if [ ! -e "$result" ]; then
  echo "stage $name: $result was not written" >&2
  exit 1
fi
echo "$hash" > "$stamp"
