#!/usr/bin/env bash
set -euo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: $0 TOP_RUN SLICE_RUN OUT" >&2
  exit 2
fi
top_run=$1
slice_run=$2
out=$3
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${FLAT_THREADS:-4}
jobs=${FLAT_JOBS:-1}
mkdir -p "$out"

# LIBRARIES
# The slice flow's settings give the kit's slow and fast lists with every Vt.
kit_list() {
  make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG=flow/vpp_slice/config.mk \
    FLOW_HOME="$flow_home" WORK_HOME="$out/orfs" "print-$1" | sed -n "s/^$1: //p"
}
slow=$(kit_list WC_NLDM_LIB_FILES)
fast=$(kit_list BC_NLDM_LIB_FILES)
if [[ -z $slow || -z $fast ]]; then
  echo "FAIL the kit's Liberty lists could not be read" >&2
  exit 1
fi
sram="$flow_home/platforms/asap7/lib/NLDM/fakeram_256x128.lib $flow_home/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
declare -A libraries=([SS]="$slow $sram" [FF]="$fast $sram")

# SESSIONS
run() {
  local mode=$1 corner=$2
  env FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_OUT="$out/$mode/$corner" \
    FLAT_LIBS="${libraries[$corner]}" FLAT_SDC="constraints/vpp_top_$mode.sdc" \
    FLAT_TOP_NETLIST="$top_run/layout/final.v" FLAT_SLICE_NETLIST="$slice_run/layout/final.v" \
    FLAT_TOP_SPEF="$top_run/parasitics/$corner.spef" FLAT_SLICE_SPEF="$slice_run/parasitics/$corner.spef" \
    timeout 3h sta -no_init -no_splash -exit -threads "$threads" flow/checks/flat_sta.tcl \
    > "$out/$mode.$corner.log" 2>&1 || true
}

rm -rf "$out/func" "$out/shift"
for mode in func shift; do
  for corner in SS FF; do
    while (( $(jobs -rp | wc -l) >= jobs )); do wait -n || true; done
    run "$mode" "$corner" &
  done
done
wait

# SUMMARY
status=0
for mode in func shift; do
  for corner in SS FF; do
    summary=$out/$mode/$corner/summary.txt
    if [[ -f $summary ]]; then
      sed "s/^/$mode $corner: /" "$summary"
    fi
    if ! grep -qx "RESULT PASS" "$summary" 2>/dev/null; then
      status=1
    fi
    if ! grep -q "^RESULT " "$summary" 2>/dev/null; then
      echo "$mode $corner: FAIL no result, see $out/$mode.$corner.log"
    fi
  done
done
verdict=$([[ $status -eq 0 ]] && echo PASS || echo FAIL)
if [[ ${FLAT_NO_PARASITICS:-} == 1 ]]; then
  verdict="$verdict (development run without parasitics, no sign-off result)"
fi
echo "FLAT TIMING $verdict"
exit $status
