#!/bin/bash
# Build and run the binning rate testbench in Verilator
#
# Usage: scripts/run_rate_bench.sh [TEST ...]   (all five tests when none is named)
#
# Each test runs on the base RTL against the base's expected results and on stepping B's RTL
# (a copy with eco/stepping_b.patch applied) against stepping B's, each on 8 and on 6 slices.
# STEPPING=A or STEPPING=B runs one revision and SLICES="8" or SLICES="6" one slice count.
# MERGE_CHAIN names a file that is built in place of rtl/top/merge_chain.sv, RATE_BENCH_DIR
# the work folder (build/rate_bench) and BENCH_JOBS the build's threads (4). CHECKS=ports
# builds the bench without the checks bound into the design (clock gates, state words, slice
# branch gates), so that only what the unit does at its ports is checked, in build folders
# named STEPPING_SLICES_ports.
set -euo pipefail
cd "$(dirname "$0")/.."

steppings=${STEPPING:-A B}
slice_counts=${SLICES:-8 6}
merge_chain=${MERGE_CHAIN:-rtl/top/merge_chain.sv}
checks_kind=${CHECKS:-all}
dir=${RATE_BENCH_DIR:-build/rate_bench}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(rate_fill rate_evict rate_mixed rate_side rate_stack stream_reset)
fi

[ -f "$merge_chain" ] || { echo "no merge chain $merge_chain"; exit 1; }
case "$checks_kind" in
  all|ports) ;;
  *) echo "CHECKS=$checks_kind: not all or ports"; exit 1 ;;
esac

bench=(tb/tb_pkg.sv tb/tb_clock.sv tb/tb_apb_master.sv tb/tb_prim_source.sv tb/tb_axi_memory.sv
       tb/tb_axi_checker.sv tb/tb_write_scoreboard.sv tb/tb_replay_sink.sv tb/tb_replay_scoreboard.sv
       tb/tb_watchdog.sv tb/tbu_rate_tb.sv)

# Clock gate, SRAM and state word checks, and the slice branch gates' checks, bound into the design
checks=(tb/tb_gate_checker.sv tb/tb_spine_gate_checker.sv tb/tb_state_checker.sv tb/tb_gate_bind.sv
        tb/tb_slice_gate_checker.sv)

# RTL of one revision, with the merge chain taken from $merge_chain
rtl_files() {
  local root=$1
  local file
  for file in "$root"/common/*.sv "$root"/macro/*.sv "$root"/slice/*.sv "$root"/top/*.sv; do
    if [ "${file#"$root"/}" = "top/merge_chain.sv" ]; then
      echo "$merge_chain"
    else
      echo "$file"
    fi
  done
  ls tb/cells/*.sv
}

mkdir -p "$dir"

# Patch a copy of the RTL for stepping B; keep the last copy when it is the same, so that
# Verilator can reuse its build
if [[ " $steppings " == *" B "* ]]; then
  rm -rf "$dir/stepping_b.new"
  mkdir -p "$dir/stepping_b.new"
  cp -r rtl "$dir/stepping_b.new/"
  patch -s -p1 -d "$dir/stepping_b.new" < eco/stepping_b.patch || { echo "eco/stepping_b.patch does not apply"; exit 1; }
  if diff -r -q "$dir/stepping_b.new" "$dir/stepping_b" > /dev/null 2>&1; then
    rm -rf "$dir/stepping_b.new"
  else
    rm -rf "$dir/stepping_b"
    mv "$dir/stepping_b.new" "$dir/stepping_b"
  fi
  echo "stepping B's RTL in $dir/stepping_b/rtl"
fi
if [ "$merge_chain" != rtl/top/merge_chain.sv ]; then
  echo "merge chain from $merge_chain"
fi

# Listed misses: a row of tb/pending
#   run_rate_bench:TEST:STEPPING_SLICES  message "TEXT"; reason
# (STEPPING_SLICES as A_8) names a run that fails with the error TEXT alone. Such a run
# still runs and is printed; it fails the suite if it passes (the row must then be
# removed), if an ERROR line lacks TEXT, if a %Error line appears, or if the row names
# no message.
listed_row() {
  [ -f tb/pending ] || return 0
  awk -v key="run_rate_bench:$1:$2" '$1 == key { print; exit }' tb/pending
}

failed=0
for stepping in $steppings; do
  root=rtl
  if [ "$stepping" = B ]; then
    root=$dir/stepping_b/rtl
  fi
  for slices in $slice_counts; do
    build=$dir/${stepping}_${slices}
    case "$slices" in
      8) binds=(tb/tb_slice_gate_bind.sv) ;;
      6) binds=(tb/tb_slice_gate_bind_6.sv) ;;
      *) echo "no slice gate bind for $slices slices"; exit 1 ;;
    esac
    design_checks=("${checks[@]}" "${binds[@]}")
    if [ "$checks_kind" = ports ]; then
      build=${build}_ports
      design_checks=()
      echo "checks at the ports alone: no check bound into the design"
    fi
    mapfile -t rtl < <(rtl_files "$root")

    # Build the bench for this revision and slice count
    mkdir -p "$build"
    echo "building the rate bench for stepping $stepping, $slices slices, in $build"
    start=$(date +%s)
    verilator --binary --timing -j "${BENCH_JOBS:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module tbu_rate_tb -GNUM_SLICES="$slices" -Mdir "$build/obj" -o tbu_rate_tb -CFLAGS -O1 \
      "${rtl[@]}" "${bench[@]}" "${design_checks[@]}" > "$build/build.log" 2>&1 || {
      tail -40 "$build/build.log"
      echo "build failed"
      exit 1
    }
    echo "built in $(( $(date +%s) - start )) s"

    # Run each test on its own
    for test in "${tests[@]}"; do
      start=$(date +%s.%N)
      "$build/obj/tbu_rate_tb" +test="$test" +stepping="$stepping" +period_ns=0.909 > "$build/$test.log" 2>&1 || true
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      result=$(grep -E "^BENCH (PASS|FAIL)" "$build/$test.log" | tail -1 || true)
      figures=$(grep '^FIGURE' "$build/$test.log" | tr '\n' ' ' || true)
      printf "%-11s %s %s  %-12s %5.1f s  %s\n" "$test" "$stepping" "$slices" "${result:-no result}" "$seconds" "$figures"
      row=$(listed_row "$test" "${stepping}_${slices}")
      if [ -n "$row" ]; then
        message=$(echo "$row" | sed -n 's/^[^ ]*  *message "\([^"]*\)".*/\1/p')
        messages=$(grep 'ERROR' "$build/$test.log" || true)
        if [ -z "$message" ]; then
          echo "  tb/pending row of $test ${stepping}_${slices} names no message \"TEXT\""
          failed=1
        elif [ "$result" = "BENCH PASS" ]; then
          echo "  listed in tb/pending as failing, but passes: remove the row"
          failed=1
        elif [ "$result" = "BENCH FAIL" ] && ! grep -q '^%Error' "$build/$test.log" \
            && [ -n "$messages" ] && ! echo "$messages" | grep -qvF "$message"; then
          echo "  listed miss (tb/pending): fails with \"$message\" alone"
        else
          echo "  listed in tb/pending as failing with \"$message\", but fails otherwise"
          grep -m 5 'ERROR\|%Error' "$build/$test.log" || true
          failed=1
        fi
      elif [ "$result" != "BENCH PASS" ]; then
        failed=1
        grep -m 5 'ERROR' "$build/$test.log" || true
      fi
    done
  done
done
exit $failed
