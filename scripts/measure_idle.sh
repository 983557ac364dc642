#!/bin/bash
# Idle power over full-load power of the slice's standard cells
#
# Usage: scripts/measure_idle.sh SLICE_RUN CELL_MODELS LIMIT WORK
# SLICE_RUN is the folder of the slice's whole sign-off run, which holds
# layout/final.v and parasitics/TT.spef. From the environment: TYPICAL_LIBS,
# SRAM_LIBS and BENCH (the testbench files).
set -uo pipefail
cd "$(dirname "$0")/.."

slice_run=$1
cells=$2
limit=$3
work=$4
netlist=$slice_run/layout/final.v
spef=$slice_run/parasitics/TT.spef
report=$work/idle.rpt
period=0.909
mkdir -p "$work"
echo "Idle power ratio of the slice's standard cells, limit $limit%" > "$report"

fail() {
  echo "$1" | tee -a "$report"
  echo "MEASURE idle none $limit FAIL" | tee -a "$report"
  exit 1
}

for file in "$netlist" "$spef"; do
  [ -s "$file" ] || fail "missing $file: run the slice's whole sign-off first"
done
echo "netlist $netlist, parasitics $spef, typical corner" | tee -a "$report"

# Build the testbench with every slice as the final netlist, unless built from these inputs
sources=(tb/power/trace.vlt "$cells" rtl/common/*.sv rtl/macro/*.sv rtl/top/*.sv tb/cells/*.sv "$netlist" $BENCH tb/power/saif_window.cpp)
binary=$work/obj/tbu_tb
rebuild=0
[ -x "$binary" ] || rebuild=1
for file in "${sources[@]}"; do
  [ "$file" -nt "$binary" ] && rebuild=1
done
if [ $rebuild = 1 ]; then
  echo "building the testbench with the slice netlist in $work/obj"
  rm -rf "$work/obj"
  verilator --cc --exe --build --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --trace-saif --trace-underscore --top-module tbu_tb -Mdir "$work/obj" -o tbu_tb -CFLAGS -O1 \
    "${sources[@]}" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the testbench did not build"; }
fi

# Run the workload once to find the passes' times
echo "running the workload on the netlist"
"$binary" +test=workload +period_ns=$period > "$work/workload.log" 2>&1
grep -q '^BENCH PASS' "$work/workload.log" || { tail -20 "$work/workload.log"; fail "the workload failed on the netlist"; }
event_time() {
  grep -E "^\[[0-9.]+\] +$1" "$work/workload.log" | sed -n "${2}p" | sed -E 's/^\[([0-9.]+)\].*/\1/'
}
clear_done=$(event_time "clear done" 1)
bin_done=$(event_time "bin done" 1)
replay_done=$(event_time "replay done" 1)
end=$(grep -E '^\[[0-9.]+\] [0-9]+ errors' "$work/workload.log" | sed -E 's/^\[([0-9.]+)\].*/\1/')
[ -n "$clear_done" ] && [ -n "$bin_done" ] && [ -n "$replay_done" ] && [ -n "$end" ] \
  || fail "the workload log lacks the pass events"

# The bench notes events by clk cycle: cycle N begins at the Nth rising
# edge, 1 ns + (N - 1) periods into the run
ns() {
  echo "1.0 + ($1 - 1) * $period" | bc
}

# Full load: the first bin pass, less 110 cycles (100 ns) at either end for
# the command's and the done event's crossings. Idle: from 22 cycles after
# the replay pass's done event, with every pass finished, to the end of the run.
full_from=$(ns "$clear_done + 110")
full_to=$(ns "$bin_done - 110")
idle_from=$(ns "$replay_done + 22")
idle_to=$(ns "$end")
{
  echo "full-load window: $full_from to $full_to ns, inside the first bin pass (cycles $clear_done to $bin_done)"
  echo "idle window: $idle_from to $idle_to ns, from cycle $replay_done + 22 (replay done) to the end of the run"
} | tee -a "$report"

# Record each window's activity of slice 0
for window in full idle; do
  from=${window}_from
  to=${window}_to
  "$binary" +test=workload +period_ns=$period +saif_file="$work/$window.saif" +saif_from_ns="${!from}" \
    +saif_to_ns="${!to}" > "$work/$window.sim.log" 2>&1 &
done
wait
for window in full idle; do
  grep -q '^BENCH PASS' "$work/$window.sim.log" && [ -s "$work/$window.saif" ] \
    || { tail -20 "$work/$window.sim.log"; fail "the $window window run failed"; }
done

# Power of each window at the typical corner
for window in full idle; do
  WINDOW=$window NETLIST=$netlist SPEF=$spef SDC=constraints/tbu_slice_func.sdc SAIF=$work/$window.saif \
  SCOPE="tbu_tb/dut/g_slice[0]/u_slice" REPORT=$work/$window.power.rpt \
    sta -no_init -no_splash -threads 2 -exit scripts/measure_power.tcl > "$work/$window.power.log" 2>&1 &
done
wait
for window in full idle; do
  grep -q "^POWER $window cells_mw" "$work/$window.power.log" \
    || { tail -20 "$work/$window.power.log"; fail "the power of the $window window was not reported"; }
  grep -E "^(ACTIVITY|POWER|GATE) $window" "$work/$window.power.log" | tee -a "$report"
done

# Idle over full load, standard cells only
full=$(awk '$1 == "POWER" && $3 == "cells_mw" {print $4}' "$work/full.power.log")
idle=$(awk '$1 == "POWER" && $3 == "cells_mw" {print $4}' "$work/idle.power.log")
ratio=$(awk -v a="$idle" -v b="$full" 'BEGIN {printf "%.2f", 100 * a / b}')
failed=$(awk -v r="$ratio" -v l="$limit" 'BEGIN {print (r > l) ? 1 : 0}')

# Idle means closed clock gates: any gate that toggles in the idle window fails the check
open_gates=$(awk '$1 == "GATE" && $2 == "idle" && $5 != 0' "$work/idle.power.log" | wc -l)
gates=$(awk '$1 == "GATE" && $2 == "idle"' "$work/idle.power.log" | wc -l)
echo "clock gates closed in the idle window: $((gates - open_gates)) of $gates" | tee -a "$report"
[ "$open_gates" -gt 0 ] && failed=1

{
  echo "standard cells: idle $idle mW, full load $full mW, ratio $ratio%"
  echo "Estimate: the SRAMs have a typical-corner view only, which sets the load of the nets into them;"
  echo "their own power is left out of both figures."
} | tee -a "$report"
verdict=$([ "$failed" = 0 ] && echo PASS || echo FAIL)
echo "MEASURE idle $ratio% $limit% $verdict" | tee -a "$report"
[ "$verdict" = PASS ]
