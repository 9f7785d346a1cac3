#!/usr/bin/env bash
set -euo pipefail

stamp=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
command=("$@")

# HASH
# A missing input is an error, so a stage never runs on half its inputs.
for input in "${inputs[@]}"; do
  [ -e "$input" ] || { echo "stage $stamp: missing input $input" >&2; exit 1; }
done
hash=$( { printf '%s\n' "${command[*]}"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage $stamp: inputs unchanged"
  exit 0
fi

# RUN
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"${command[@]}"
echo "$hash" > "$stamp"
