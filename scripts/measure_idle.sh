#!/bin/bash
# Idle power over full-load power of the unit's standard cells
#
# Usage: scripts/measure_idle.sh TOP_RUN SLICE_RUN TOP_DEF SLICE_DEF CELL_MODELS LIMIT WORK
# TOP_RUN and SLICE_RUN are the folders of the whole sign-off runs of both
# levels, which hold layout/final.v, layout/final.def and parasitics/TT.spef.
# TOP_DEF and SLICE_DEF are the flow's final layouts, which the runs must
# hold. From the environment: TYPICAL_LIBS, SRAM_LIBS and BENCH (the
# testbench files).
set -uo pipefail
cd "$(dirname "$0")/.."

top_run=$1
slice_run=$2
top_def=$3
slice_def=$4
cells=$5
limit=$6
work=$7
report=$work/idle.rpt
period=0.909
mkdir -p "$work"
echo "Idle power ratio of the unit's standard cells, the top and its slices, limit $limit%" > "$report"

fail() {
  echo "$1" | tee -a "$report"
  echo "MEASURE idle_ratio none $limit FAIL" | tee -a "$report"
  exit 1
}

# Check that both runs hold the flow's latest layouts
for level in top slice; do
  run=${level}_run
  def=${level}_def
  for file in "${!run}/layout/final.v" "${!run}/layout/final.def" "${!run}/parasitics/TT.spef" "${!def}"; do
    [ -s "$file" ] || fail "missing $file: run the flow and the whole sign-off of the $level first"
  done
  cmp -s "${!run}/layout/final.def" "${!def}" \
    || fail "${!run} was not run on ${!def}: run the whole sign-off of the $level again"
  echo "$level: layout ${!def}, netlist ${!run}/layout/final.v, parasitics ${!run}/parasitics/TT.spef" | tee -a "$report"
done

# Build the testbench with the top's netlist and every slice as the slice's
# netlist, unless built from these inputs. The cell models from Liberty hold
# the tie cells; the clock gate, which has no Liberty function, takes its own
sources=(tb/power/trace.vlt "$cells" tb/cells/ICGx1_ASAP7_75t_R.sv rtl/macro/*.sv "$slice_run/layout/final.v" "$top_run/layout/final.v"
  $BENCH tb/power/saif_window.cpp)
binary=$work/obj/tbu_tb
rebuild=0
[ -x "$binary" ] || rebuild=1
for file in "${sources[@]}"; do
  [ "$file" -nt "$binary" ] && rebuild=1
done
if [ $rebuild = 1 ]; then
  echo "building the testbench with both netlists in $work/obj (about 15 minutes)"
  rm -rf "$work/obj"
  # Compile unoptimized: the build takes half the time, and the runs stay short
  verilator --cc --exe --build --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --trace-saif --trace-underscore --top-module tbu_tb -Mdir "$work/obj" -o tbu_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "${sources[@]}" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the testbench did not build"; }
fi

# Run the workload once to find the passes' times
echo "running the workload on the netlists"
"$binary" +test=workload ${BENCH_ARGS:-} +period_ns=$period > "$work/workload.log" 2>&1
grep -q '^BENCH PASS' "$work/workload.log" || { tail -20 "$work/workload.log"; fail "the workload failed on the netlists"; }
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

# Record each window's activity of the top and of every slice
echo "recording the activity of both windows"
for window in full idle; do
  from=${window}_from
  to=${window}_to
  "$binary" +test=workload ${BENCH_ARGS:-} +period_ns=$period +saif_file="$work/$window.saif" +saif_from_ns="${!from}" \
    +saif_to_ns="${!to}" > "$work/$window.sim.log" 2>&1 &
done
wait
for window in full idle; do
  grep -q '^BENCH PASS' "$work/$window.sim.log" && [ -s "$work/$window.saif" ] \
    || { tail -20 "$work/$window.sim.log"; fail "the $window window run failed"; }
done

# Power of each window at the typical corner, the windows side by side
echo "computing the power of both windows (logs $work/full.power.log and $work/idle.power.log, about 15 minutes)"
for window in full idle; do
  TOP_NETLIST=$top_run/layout/final.v SLICE_NETLIST=$slice_run/layout/final.v \
  TOP_SPEF=$top_run/parasitics/TT.spef SLICE_SPEF=$slice_run/parasitics/TT.spef \
  SDC=constraints/tbu_func.sdc SCOPE=tbu_tb/dut WINDOWS=$window SAIF_DIR=$work REPORT_DIR=$work \
    sta -no_init -no_splash -threads 2 -exit scripts/measure_power.tcl > "$work/$window.power.log" 2>&1 &
  eval "${window}_pid=$!"
done
for window in full idle; do
  pid=${window}_pid
  wait "${!pid}"
  status=$?
  grep -E '^(ACTIVITY|CHECK) ' "$work/$window.power.log" | tee -a "$report"
  [ $status = 0 ] && grep -q "^GATE $window " "$work/$window.power.log" \
    || { grep -v '^Warning' "$work/$window.power.log" | tail -20; fail "the power run of the $window window failed"; }
done
cat "$work/full.power.log" "$work/idle.power.log" > "$work/power.log"
# Every net of a level is in the activity file and annotated, or driven by a
# tie cell (field 12: the nets that measure_power.tcl took as constant)
unannotated=$(awk '$1 == "ACTIVITY" && ($4 != "nets_in_file" || $5 + $12 != $9 || $7 + $12 != $9)' "$work/power.log" | wc -l)
[ "$unannotated" = 0 ] || fail "$unannotated levels have nets without activity: the netlists and the bench disagree"

# Table by level: standard cells in each window, by part
awk -v limit="$limit" '
  $1 == "PART" {
    window = $2; level = $3; part = $4
    dynamic[window, level, part] = $6 + $8
    leakage[window, level, part] = $10
    total[window, level, part] = $12
    if (!(level in seen)) { seen[level] = 1; order[++levels] = level }
  }
  function cells(window, level) {
    return total[window, level, "clock_tree"] + total[window, level, "register"] + total[window, level, "logic"]
  }
  function leak(window, level) {
    return leakage[window, level, "clock_tree"] + leakage[window, level, "register"] + leakage[window, level, "logic"]
  }
  function row(name, full, idle, clock, clocked, leaked) {
    printf "%-20s %10.3f %10.3f %8.2f%% %10.3f %10.3f %10.3f\n", name, full, idle, 100 * idle / full, clock, clocked, leaked
  }
  END {
    print ""
    print "Standard-cell power in mW at the typical corner (SRAM macros left out). Idle parts: clock tree"
    print "(dynamic, gates included), registers on a running clock (dynamic) and leakage of all cells."
    printf "%-20s %10s %10s %9s %10s %10s %10s\n", "level", "full load", "idle", "ratio", "clock tree", "registers", "leakage"
    for (i = 1; i <= levels; i++) {
      level = order[i]
      full = cells("full", level); idle = cells("idle", level)
      clock = dynamic["idle", level, "clock_tree"]; clocked = dynamic["idle", level, "registers_clocked"]
      leaked = leak("idle", level)
      row(level, full, idle, clock, clocked, leaked)
      if (level != "top") {
        slices_full += full; slices_idle += idle; slices_clock += clock; slices_clocked += clocked; slices_leak += leaked
      }
      unit_full += full; unit_idle += idle; unit_clock += clock; unit_clocked += clocked; unit_leak += leaked
      sram_full += total["full", level, "next_to_sram"]; sram_idle += total["idle", level, "next_to_sram"]
      macro_full += total["full", level, "macro"]; macro_idle += total["idle", level, "macro"]
    }
    row("slices summed", slices_full, slices_idle, slices_clock, slices_clocked, slices_leak)
    row("unit", unit_full, unit_idle, unit_clock, unit_clocked, unit_leak)
    print ""
    printf "Estimate: %.3f mW at full load and %.3f mW idle of these figures are cells on an SRAM pin net,\n", sram_full, sram_idle
    print "whose load or input slew comes from the typical-only SRAM views. The SRAMs themselves"
    printf "(%.3f mW at full load, %.3f mW idle, from the same views) are left out of the ratio.\n", macro_full, macro_idle
    printf "Without the clock tree and the registers on a running clock, idle would be %.3f mW (%.2f%%):\n", \
      unit_idle - unit_clock - unit_clocked, 100 * (unit_idle - unit_clock - unit_clocked) / unit_full
    print "the most that gates at the root of each level could save, less their own and the wake-up logic."
    printf "idle over full load of the unit: %.2f%%\n", 100 * unit_idle / unit_full
  }' "$work/power.log" | tee -a "$report"

# Registers on a running clock in the idle window, by level and name
{
  echo ""
  echo "Registers on a running clock in the idle window (slice 0 stands for every slice):"
  printf "  %-20s %-24s %9s %8s\n" level registers count "idle mW"
  awk '$1 == "CLOCKED" && $2 == "idle" && ($3 == "top" || $3 == "g_slice[0].u_slice") {printf "  %-20s %-24s %9d %8.3f\n", $3, $4, $5, $7}' "$work/power.log"
} | tee -a "$report"

ratio=$(sed -n 's/^idle over full load of the unit: \([0-9.]*\)%$/\1/p' "$report")
[ -n "$ratio" ] || fail "no ratio"
failed=$(awk -v r="$ratio" -v l="$limit" 'BEGIN {print (r > l) ? 1 : 0}')

# Idle means closed clock gates: any gate that toggles in the idle window fails the check
open_gates=$(awk '$1 == "GATE" && $2 == "idle" && $5 != 0' "$work/power.log" | wc -l)
gates=$(awk '$1 == "GATE" && $2 == "idle"' "$work/power.log" | wc -l)
echo "clock gates closed in the idle window: $((gates - open_gates)) of $gates" | tee -a "$report"
awk '$1 == "GATE" && $2 == "idle" && $5 != 0 {print "  open: " $3 ", " $5 " toggles"}' "$work/power.log" | tee -a "$report"
[ "$open_gates" -gt 0 ] && failed=1

verdict=$([ "$failed" = 0 ] && echo PASS || echo FAIL)
echo "MEASURE idle_ratio $ratio $limit $verdict" | tee -a "$report"
[ "$verdict" = PASS ]
