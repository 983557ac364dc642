#!/bin/bash
# Run bench tests of the top-level bench with every slice as a layout's netlist
#
# Usage: scripts/run_bench_netlist.sh SLICE_DEF CELL_MODELS SOURCES STEPPING WORK TEST...
#
# SLICE_DEF is the slice's final DEF; its netlist is written without fill, tap
# and decap cells by scripts/def_netlist.tcl, after the edit script
# NETLIST_EDIT where one is given. The top is the RTL of SOURCES (a source
# tree: rtl/common, rtl/top, tb and tests/cases), the cells are CELL_MODELS
# with the clock gate model and the SRAM models of the tree, and each test
# runs against the expected results of STEPPING. The bench is built again
# only when its inputs change. From the environment: LEF_FILES (cells and
# SRAMs), NETLIST_EDIT, BENCH_JOBS (the build's threads, 4) and RUN_ARGS (more
# arguments of every run).
set -uo pipefail
cd "$(dirname "$0")/.."

def=$(realpath -m "$1")
cells=$(realpath -m "$2")
src=$(realpath -m "$3")
stepping=$4
work=$(realpath -m "$5")
shift 5
tests=("$@")
report=$work/bench.rpt
mkdir -p "$work"
echo "Bench on the slice netlist of $def, top RTL of $src, expected results of stepping $stepping" > "$report"

fail() {
  echo "$1" | tee -a "$report"
  echo "BENCH_NETLIST FAIL" | tee -a "$report"
  exit 1
}

[ ${#tests[@]} -gt 0 ] || fail "no test named"
[ -s "$def" ] || fail "no DEF: $def"
[ -s "$cells" ] || fail "no cell models: $cells"
for folder in rtl/common rtl/macro rtl/top tb/cells tests/cases; do
  [ -d "$src/$folder" ] || fail "no $src/$folder"
done
if [ -n "${NETLIST_EDIT:-}" ]; then
  [ -s "$NETLIST_EDIT" ] || fail "no edit script: $NETLIST_EDIT"
fi

# Write the slice netlist, and replace it only where it changed
netlist=$work/tbu_slice.v
echo "writing $netlist from $def${NETLIST_EDIT:+ with $NETLIST_EDIT}" | tee -a "$report"
LEF_FILES=$LEF_FILES DEF=$def NETLIST=$netlist.new NETLIST_EDIT=${NETLIST_EDIT:-} \
  openroad -no_init -no_splash -threads 4 -exit scripts/def_netlist.tcl > "$work/netlist.log" 2>&1 && [ -s "$netlist.new" ] \
  || { tail -20 "$work/netlist.log"; fail "the netlist was not written"; }
grep -E '^EDIT ' "$work/netlist.log" | tee -a "$report"
if cmp -s "$netlist.new" "$netlist"; then
  rm "$netlist.new"
else
  mv "$netlist.new" "$netlist"
fi

# Build the bench, unless built from these inputs
bench=(tb/tb_pkg.sv tb/tb_clock.sv tb/tb_apb_master.sv tb/tb_prim_source.sv tb/tb_axi_memory.sv
  tb/tb_axi_checker.sv tb/tb_write_scoreboard.sv tb/tb_replay_sink.sv tb/tb_replay_scoreboard.sv
  tb/tb_latency_monitor.sv tb/tb_watchdog.sv tb/tbu_tb.sv)
sources=("$cells" "$netlist")
for file in "$src"/tb/cells/*.sv "$src"/rtl/macro/*.sv "$src"/rtl/common/*.sv "$src"/rtl/top/*.sv; do
  sources+=("$file")
done
for file in "${bench[@]}"; do
  sources+=("$src/$file")
done
options=(--binary --timing -j "${BENCH_JOBS:-4}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
  --x-initial unique --x-assign unique -fno-dfg-scoped --top-module tbu_tb -Mdir "$work/obj" -o tbu_tb
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
binary=$work/obj/tbu_tb
{ echo "${options[*]}"; sha256sum "${sources[@]}"; } > "$work/inputs.sha256.new" \
  || fail "missing bench inputs"
if [ -x "$binary" ] && cmp -s "$work/inputs.sha256.new" "$work/inputs.sha256"; then
  rm "$work/inputs.sha256.new"
  echo "bench built from these inputs: $binary" | tee -a "$report"
else
  echo "building the bench with eight slice netlists in $work/obj (log $work/build.log)" | tee -a "$report"
  rm -rf "$work/obj" "$work/inputs.sha256"
  # Without the scoped data-flow optimization and compiled unoptimized, as
  # the scan benches of the netlists are: the build takes a fraction of the
  # time and memory, and the runs stay short
  /usr/bin/time -f 'build: %e s, %M kB at most' -o "$work/build.time" \
    verilator "${options[@]}" "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "the bench did not build"; }
  [ -x "$binary" ] || fail "the build left no $binary"
  mv "$work/inputs.sha256.new" "$work/inputs.sha256"
  tee -a "$report" < "$work/build.time"
fi

# Run each test from the source tree, where the cases are
echo "expected results of stepping $stepping" | tee -a "$report"
failed=0
for test in "${tests[@]}"; do
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  (cd "$src" && /usr/bin/time -f '%M' -o "$work/$test.mem" "$binary" +test="$test" +stepping="$stepping" \
    +period_ns=0.909 ${RUN_ARGS:-}) > "$work/$test.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=$(grep -E '^BENCH (PASS|FAIL)' "$work/$test.log" | tail -1 || true)
  memory=$(tail -1 "$work/$test.mem" 2>/dev/null || echo "?")
  printf '%-16s %-12s %7.1f s %8s kB  (log %s)\n' "$test" "${result:-no result}" "$seconds" "$memory" "$work/$test.log" \
    | tee -a "$report"
  if [ "$result" != "BENCH PASS" ]; then
    failed=1
    grep -m 5 'ERROR' "$work/$test.log" | tee -a "$report"
  fi
done
verdict=$([ $failed = 0 ] && echo PASS || echo FAIL)
echo "BENCH_NETLIST $verdict" | tee -a "$report"
exit $failed
