#!/usr/bin/env bash
# Runs an ECO route command (flow/vpp_slice/eco_route.tcl) up to four times.
# When detailed routing stops on DRT-1231 (a pin without an access point), the
# route adds that pin's net to the file named by ECO_ROUTE_MORE and fails; the
# next attempt routes the nets in that file again as well. A failure that added
# no net, or a fourth stop on DRT-1231, fails the stage.
set -uo pipefail
: "${ECO_ROUTE_MORE:?ECO_ROUTE_MORE names the file of nets to route again}"
export ECO_ROUTE_MORE
rm -f "$ECO_ROUTE_MORE"
for attempt in 1 2 3 4; do
  before=$( [ -f "$ECO_ROUTE_MORE" ] && wc -l < "$ECO_ROUTE_MORE" || echo 0 )
  if "$@"; then
    exit 0
  fi
  after=$( [ -f "$ECO_ROUTE_MORE" ] && wc -l < "$ECO_ROUTE_MORE" || echo 0 )
  if [ "$after" -le "$before" ]; then
    echo "eco_route_retry: attempt $attempt failed without a DRT-1231 net" >&2
    exit 1
  fi
  echo "eco_route_retry: attempt $attempt stopped on DRT-1231; nets routed again as well: $(sort -u "$ECO_ROUTE_MORE" | tr '\n' ' ')" >&2
done
echo "eco_route_retry: four attempts stopped on DRT-1231" >&2
exit 1
