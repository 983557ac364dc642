#!/bin/bash
# Control outputs after the shortest resets, in the four-state simulator
#
# Usage: tools/measure_xprop.sh WORK IDLE_CYCLES [REPLACEMENT.sv ...]
# A replacement file stands in for the RTL file of the same name.
set -uo pipefail
cd "$(dirname "$0")/.."

work=$1
idle_cycles=$2
shift 2
replacements=("$@")
report=$work/xprop.rpt
mkdir -p "$work"

# List the RTL with any replacements, then the cell model and the bench
: > "$work/files.f"
for file in rtl/common/*.sv rtl/macro/*.sv rtl/slice/*.sv rtl/top/*.sv tb/cells/*.sv; do
  for replacement in "${replacements[@]}"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      echo "replacing $file by $replacement"
      file=$replacement
    fi
  done
  echo "$file" >> "$work/files.f"
done
echo tb/xprop/tbu_xprop_tb.sv >> "$work/files.f"

# Run from unknown registers and memories
echo "simulating the top from unknown registers, with $idle_cycles idle clk cycles after the resets"
poppy sim -f "$work/files.f" --top tbu_xprop_tb --timescale 1ns/1ps --threads 4 --seed 1 \
  +idle_cycles="$idle_cycles" > "$work/run.log" 2>&1
status=$?

{
  echo "Control outputs after por_n, rst_n and presetn at their minimum lengths, from unknown registers"
  echo "files: $work/files.f"
  grep -E '^\[|: (known|unknown)|^checked|XPROP' "$work/run.log"
} > "$report"
grep -E '^\[|: (known|unknown)|^checked' "$work/run.log"

# Count the outputs that were unknown once checks began
unknown=$(grep -c ': unknown at' "$work/run.log")
if [ $status -eq 0 ] && grep -q '^XPROP PASS' "$work/run.log"; then
  verdict=PASS
else
  verdict=FAIL
  grep -E -m 5 'ERROR|[Ee]rror' "$work/run.log"
fi
echo "MEASURE xprop $unknown 0 $verdict" | tee -a "$report"
[ $verdict = PASS ]
