#!/bin/bash
# Spacing of same-tile operations in slice 0's tile pipeline during a bench test
#
# Usage: scripts/tile_spacing.sh [TEST [PLUSARG ...]]   (default discard); STEPPING as for
# run_bench.sh; +spacing_trace lists every pair of operations
set -euo pipefail
cd "$(dirname "$0")/.."

test=${1:-discard}
stepping=${STEPPING:-A}
build=build/tile_spacing

rtl=(rtl/common/*.sv rtl/macro/*.sv rtl/slice/*.sv rtl/top/*.sv tb/cells/*.sv)
bench=(tb/tb_pkg.sv tb/tb_clock.sv tb/tb_apb_master.sv tb/tb_prim_source.sv tb/tb_axi_memory.sv
       tb/tb_axi_checker.sv tb/tb_write_scoreboard.sv tb/tb_replay_sink.sv tb/tb_replay_scoreboard.sv
       tb/tb_latency_monitor.sv tb/tb_watchdog.sv tb/tbu_tb.sv tb/probe/tile_spacing_probe.sv)

# Build the bench under the probe, which reads slice 0's tile pipeline
mkdir -p "$build"
echo "building the bench with the spacing probe in $build"
verilator --binary --timing -j "${BENCH_JOBS:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tile_spacing_probe -Mdir "$build/obj" -o probe -CFLAGS -O1 "${rtl[@]}" "${bench[@]}" \
  > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "build failed"
  exit 1
}

# Run the test and print the counts
echo "running $test against stepping $stepping's expected results"
"$build/obj/probe" +test="$test" +stepping="$stepping" "${@:2}" +period_ns=0.909 > "$build/$test.log" 2>&1 || true
grep -E "^BENCH (PASS|FAIL)" "$build/$test.log" | tail -1
grep '^SPACING' "$build/$test.log"
