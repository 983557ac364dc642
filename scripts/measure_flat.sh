#!/bin/bash
# Flat timing of the top with its slices, in both modes
#
# Usage: scripts/measure_flat.sh TOP_RUN SLICE_RUN SLACK_LIMIT WORK
# TOP_RUN and SLICE_RUN are the folders of whole sign-off runs, which hold
# layout/final.v and parasitics/SS.spef and FF.spef. Libraries come from the
# environment: SLOW_LIBS, FAST_LIBS, SRAM_LIBS, and the place and route tool
# PNR_EXE, whose read_spef -path adds each slice's parasitics to the top's.
# FLAT_EDIT, if set, names a Tcl script run after each mode's constraints
# (a failing case). Paths between registers and port paths are judged
# against SLACK_LIMIT.
set -uo pipefail
cd "$(dirname "$0")/.."

top_run=$1
slice_run=$2
limit=$3
work=$4
report=$work/flat.rpt
mkdir -p "$work"
echo "Flat timing of $top_run with $slice_run, slack limit $limit ps" > "$report"

# A check that cannot run fails
missing=0
for file in "$top_run/layout/final.v" "$top_run/parasitics/SS.spef" "$top_run/parasitics/FF.spef" \
            "$slice_run/layout/final.v" "$slice_run/parasitics/SS.spef" "$slice_run/parasitics/FF.spef"; do
  if [ ! -s "$file" ]; then
    echo "missing $file: run the level's whole sign-off first" | tee -a "$report"
    missing=1
  fi
done
if [ $missing = 1 ]; then
  echo "MEASURE flat none $limit FAIL" | tee -a "$report"
  exit 1
fi

failed=0
worst=""
for mode in func shift; do
  echo "timing mode $mode (log $work/$mode.log)"
  MODE=$mode SDC=constraints/tbu_$mode.sdc SLACK_LIMIT=$limit REPORT=$work/$mode.rpt FLAT_EDIT=${FLAT_EDIT:-} \
  TOP_NETLIST=$top_run/layout/final.v SLICE_NETLIST=$slice_run/layout/final.v \
  TOP_SPEF_SS=$top_run/parasitics/SS.spef TOP_SPEF_FF=$top_run/parasitics/FF.spef \
  SLICE_SPEF_SS=$slice_run/parasitics/SS.spef SLICE_SPEF_FF=$slice_run/parasitics/FF.spef \
    $PNR_EXE -no_init -threads 4 -exit scripts/measure_flat.tcl > "$work/$mode.log" 2>&1
  status=$?
  summary=$(grep '^MEASURE flat_' "$work/$mode.log")
  if [ $status -ne 0 ] && [ -z "$summary" ]; then
    tail -20 "$work/$mode.log"
    echo "the timing run of mode $mode did not finish" | tee -a "$report"
    failed=1
    continue
  fi
  grep -E '^[0-9]+ (slice instances|registers|of [0-9]+ drivers)|too many|^(clock|ports count|edit script|no clock)|^(func|shift) |^  ' \
    "$work/$mode.log" | tee -a "$report"
  [ $status -ne 0 ] && failed=1
  slack=$(echo "$summary" | awk '{print $3}')
  if [ -z "$worst" ] || awk -v a="$slack" -v b="$worst" 'BEGIN {exit !(a < b)}'; then
    worst=$slack
  fi
done

echo "full paths through the slice boundaries and the worst port paths: $work/func.rpt, $work/shift.rpt" | tee -a "$report"
verdict=$([ $failed = 0 ] && echo PASS || echo FAIL)
echo "MEASURE flat ${worst:-none} $limit $verdict" | tee -a "$report"
exit $failed
