#!/usr/bin/env bash
# Runs a detailed-routing command, first taking the lock file named by
# ROUTE_LOCK when it is set, so that two detailed routes (about 22 GB each for
# the slice) never run at once. The lock stays out of the stage hash, so a
# build with it and one without reuse each other's stages.
set -euo pipefail
if [ -n "${ROUTE_LOCK:-}" ]; then
  echo "route_hold: waiting for $ROUTE_LOCK" >&2
  exec flock "$ROUTE_LOCK" "$@"
fi
exec "$@"
