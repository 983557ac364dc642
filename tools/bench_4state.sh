#!/bin/bash
# Run the testbench in the four-state simulator
#
# Usage: tools/bench_4state.sh [TEST ...]   (every test when none is named)
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/bench_poppy
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload frame bypass replay_latency axi_delay core_reset apb_reset reset_sweep por stall depth_off backpressure)
fi

mkdir -p "$build"
{
  ls rtl/common/*.sv rtl/macro/*.sv rtl/slice/*.sv rtl/top/*.sv tb/cells/*.sv
  echo tb/tb_pkg.sv tb/tb_clock.sv tb/tb_apb_master.sv tb/tb_prim_source.sv tb/tb_axi_memory.sv \
       tb/tb_axi_checker.sv tb/tb_write_scoreboard.sv tb/tb_replay_sink.sv tb/tb_replay_scoreboard.sv \
       tb/tb_latency_monitor.sv tb/tb_watchdog.sv tb/tbu_tb.sv | tr ' ' '\n'
} > "$build/files.f"

failed=0
for test in "${tests[@]}"; do
  start=$(date +%s.%N)
  poppy sim -f "$build/files.f" --top tbu_tb --timescale 1ns/1ps --threads 4 --seed 1 \
    +test="$test" +period_ns=0.909 > "$build/$test.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=$(grep -E '^BENCH (PASS|FAIL)' "$build/$test.log" | tail -1 || true)
  figures=$(grep '^FIGURE' "$build/$test.log" | tr '\n' ' ' || true)
  printf '%-16s %-12s %6.1f s  %s\n' "$test" "${result:-no result}" "$seconds" "$figures"
  if [ "$result" != "BENCH PASS" ]; then
    failed=1
    grep -m 5 -i 'error' "$build/$test.log" || true
  fi
done
exit $failed
