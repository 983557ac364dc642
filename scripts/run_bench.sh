#!/bin/bash
# Build and run the testbench in Verilator
#
# Usage: scripts/run_bench.sh [TEST ...]   (every test when none is named)
#
# STEPPING=B checks against stepping B's expected results; BENCH_JOBS sets the build's threads
set -euo pipefail
cd "$(dirname "$0")/.."

stepping=${STEPPING:-A}

build=build/bench
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload frame bypass replay_latency axi_delay core_reset apb_reset reset_sweep por stall depth_off discard backpressure scan_clock)
fi

# Extra arguments of a test
extra_args() {
  case "$1" in
    por) echo "+verilator+rand+reset+2 +verilator+seed+11" ;;
    *) echo "" ;;
  esac
}

rtl=(rtl/common/*.sv rtl/macro/*.sv rtl/slice/*.sv rtl/top/*.sv tb/cells/*.sv)
bench=(tb/tb_pkg.sv tb/tb_clock.sv tb/tb_apb_master.sv tb/tb_prim_source.sv tb/tb_axi_memory.sv
       tb/tb_axi_checker.sv tb/tb_write_scoreboard.sv tb/tb_replay_sink.sv tb/tb_replay_scoreboard.sv
       tb/tb_latency_monitor.sv tb/tb_watchdog.sv tb/tbu_tb.sv)

# Clock gate, SRAM and state word checks, and the slice branch gates' checks, bound into the design
checks=(tb/tb_gate_checker.sv tb/tb_spine_gate_checker.sv tb/tb_state_checker.sv tb/tb_gate_bind.sv
        tb/tb_slice_gate_checker.sv tb/tb_slice_gate_bind.sv)

mkdir -p "$build"
echo "building the testbench in $build"
start=$(date +%s)
verilator --binary --timing -j "${BENCH_JOBS:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tbu_tb -Mdir "$build/obj" -o tbu_tb -CFLAGS -O1 "${rtl[@]}" "${bench[@]}" "${checks[@]}" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "build failed"
  exit 1
}
echo "built in $(( $(date +%s) - start )) s"

# Listed misses: a row of tb/pending
#   run_bench:TEST:FILE  message "TEXT"; reason
# names a test that fails in the bench file FILE alone, with the error TEXT
# alone. Such a test still runs and is printed; it fails the suite if it
# passes (the row must then be removed), if an %Error line names another
# file, if an ERROR line lacks TEXT, or if the row names no message.
listed_row() {
  [ -f tb/pending ] || return 0
  awk -v key="run_bench:$1:" 'index($1, key) == 1 { print; exit }' tb/pending
}

echo "expected results of stepping $stepping"
failed=0
for test in "${tests[@]}"; do
  start=$(date +%s.%N)
  # shellcheck disable=SC2046
  "$build/obj/tbu_tb" +test="$test" +stepping="$stepping" $(extra_args "$test") +period_ns=0.909 > "$build/$test.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=$(grep -E "^BENCH (PASS|FAIL)" "$build/$test.log" | tail -1 || true)
  figures=$(grep '^FIGURE' "$build/$test.log" | tr '\n' ' ' || true)
  printf "%-16s %-12s %6.1f s  %s\n" "$test" "${result:-no result}" "$seconds" "$figures"
  row=$(listed_row "$test")
  if [ -n "$row" ]; then
    listed=$(echo "$row" | awk '{ sub(/^run_bench:[^:]*:/, "", $1); print $1 }')
    message=$(echo "$row" | sed -n 's/^[^ ]*  *message "\([^"]*\)".*/\1/p')
    errors=$(grep -E '^%Error' "$build/$test.log" || true)
    messages=$(grep 'ERROR' "$build/$test.log" || true)
    if [ -z "$listed" ] || [ -z "$message" ]; then
      echo "  tb/pending row of $test names no file or no message \"TEXT\""
      failed=1
    elif [ "$result" = "BENCH PASS" ]; then
      echo "  listed in tb/pending as failing in $listed, but passes: remove the row"
      failed=1
    elif [ -n "$errors" ] && ! echo "$errors" | grep -qv "$listed:" \
        && [ -n "$messages" ] && ! echo "$messages" | grep -qvF "$message"; then
      echo "  listed miss (tb/pending): fails in $listed alone, with \"$message\" alone"
      grep -m 2 'ERROR' "$build/$test.log" | sed 's/^/  /' || true
    else
      echo "  listed in tb/pending as failing in $listed with \"$message\", but fails otherwise"
      grep -m 5 'ERROR' "$build/$test.log" || true
      failed=1
    fi
  elif [ "$result" != "BENCH PASS" ]; then
    failed=1
    grep -m 5 'ERROR' "$build/$test.log" || true
  fi
done
exit $failed
