#!/usr/bin/env bash
# if_changed.sh NEW OLD OUT -- COMMAND...
# Runs COMMAND where NEW differs from OLD in content; where they are the same
# file byte for byte, copies NEW to OUT instead, since a step on an unchanged
# database has nothing to do. A missing NEW or OLD is an error.
set -euo pipefail
new=$1 old=$2 out=$3
shift 3
[ "${1:-}" = "--" ] || { echo "if_changed: usage: NEW OLD OUT -- COMMAND..." >&2; exit 2; }
shift
[ $# -gt 0 ] || { echo "if_changed: no command" >&2; exit 2; }
for file in "$new" "$old"; do
  [ -f "$file" ] || { echo "if_changed: missing $file" >&2; exit 1; }
done
if cmp -s "$new" "$old"; then
  echo "if_changed: $new is the same as $old; copied to $out"
  cp "$new" "$out"
  exit 0
fi
exec "$@"
