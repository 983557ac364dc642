#!/bin/bash
# Scan shift through every chain of the top netlist with its slices
#
# Usage: scripts/measure_scan_top.sh TOP_NETLIST SLICE_NETLIST CELL_MODELS CHAIN_LIMIT WORK
# TOP_NETLIST holds the slices as instances of tbu_slice, which the
# simulation binds to SLICE_NETLIST. From the environment: LEF_FILES (cells
# and SRAMs), SLICE_LEF (the slice's abstract) and VERILATOR_ARGS (more
# options for the build, if any).
set -uo pipefail
cd "$(dirname "$0")/.."

top_netlist=$1
slice_netlist=$2
cells=$3
limit=$4
work=$5
slices=8
chain_count=$((16 * slices + 16))
report=$work/scan_top.rpt
mkdir -p "$work"

fail() {
  echo "$1" | tee -a "$report"
  echo "MEASURE scan_top ${2:-none} $limit FAIL" | tee -a "$report"
  exit 1
}

echo "Scan shift of $top_netlist with every slice as $slice_netlist, at most $limit flops a chain" > "$report"
for file in "$top_netlist" "$slice_netlist" "$cells" "$SLICE_LEF"; do
  [ -s "$file" ] || fail "missing $file"
done

# Trace the slice's chains, then the top's through them
echo "tracing the chains of $slice_netlist"
LEF_FILES=$LEF_FILES NETLIST=$slice_netlist DESIGN=tbu_slice CHAINS=$work/slice_chains.txt CHAIN_COUNT=16 \
  openroad -no_init -no_splash -threads 4 -exit scripts/scan_trace.tcl > "$work/slice_trace.log" 2>&1 \
  || { tail -20 "$work/slice_trace.log"; fail "the slice trace did not run"; }
grep -E '^([0-9]+ flops|  off)' "$work/slice_trace.log" | sed 's/^/slice: /' | tee -a "$report"
slice_off=$(awk '$1 == "off_chain" {print $2}' "$work/slice_chains.txt")
[ "${slice_off:-1}" = 0 ] || fail "${slice_off:-some} flops of the slice are on no chain"

echo "tracing the chains of $top_netlist"
LEF_FILES="$LEF_FILES $SLICE_LEF" NETLIST=$top_netlist DESIGN=tbu CHAINS=$work/chains.txt CHAIN_COUNT=$chain_count \
  BLOCK_CHAINS=$work/slice_chains.txt BLOCK_MASTER=tbu_slice \
  openroad -no_init -no_splash -threads 4 -exit scripts/scan_trace.tcl > "$work/trace.log" 2>&1 \
  || { tail -20 "$work/trace.log"; fail "the top trace did not run"; }
grep -E '^([0-9]+ flops|  off)' "$work/trace.log" | sed 's/^/top: /' | tee -a "$report"
[ "$(grep -c -E '^[0-9]+ ' "$work/chains.txt")" = "$chain_count" ] || fail "the trace gave no line for some chains"

# Build the shift bench, unless built from these inputs
sources=("$cells" tb/cells/ICGx1_ASAP7_75t_R.sv rtl/macro/fakeram_256x64.sv rtl/macro/fakeram7_64x256.sv
  "$slice_netlist" "$top_netlist" tb/scan/tbu_scan_tb.sv)
binary=$work/obj/scan_tb
rebuild=0
[ -x "$binary" ] || rebuild=1
for file in "${sources[@]}"; do
  [ "$file" -nt "$binary" ] && rebuild=1
done
if [ $rebuild = 1 ]; then
  echo "building the shift bench with the top and slice netlists in $work/obj (about 4 minutes, 4 GB)"
  rm -rf "$work/obj"
  # Leave out the scoped data-flow optimization, which took 18 of the 20
  # minutes of the build, and compile unoptimized: the run is short
  /usr/bin/time -f 'build: %e s, %M kB at most' -o "$work/build.time" \
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -fno-dfg-scoped --top-module tbu_scan_tb -Mdir "$work/obj" -o scan_tb ${VERILATOR_ARGS:-} \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "${sources[@]}" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the shift bench did not build"; }
  cat "$work/build.time"
fi

# Shift a pattern through every chain
longest_traced=$(awk '$1 ~ /^[0-9]+$/ {print $2}' "$work/chains.txt" | sort -n | tail -1)
cycles=$((2 * (longest_traced > limit ? longest_traced : limit) + 100))
echo "shifting $cycles cycles"
"$binary" +cycles=$cycles > "$work/shift.log" 2>&1 || { tail -20 "$work/shift.log"; fail "the shift bench did not run"; }

# Compare what arrived with each chain's traced length and polarity, and
# hold each chain to the specification: one clock, no synchronizer's first
# stage at the scan output, chain 16s + c through chain c of slice s and no
# flop of the top, and the top's own chains through no slice
failed=0
longest=0
for ((chain = 0; chain < chain_count; chain++)); do
  read -r _ flops inverts own clocks passes last fault < <(grep -E "^$chain " "$work/chains.txt")
  shifted=$(grep -E "^CHAIN $chain " "$work/shift.log")
  if [[ $shifted =~ DELAY\ ([0-9]+)\ INVERT\ ([01]) ]]; then
    delay=${BASH_REMATCH[1]}
    polarity=${BASH_REMATCH[2]}
    result="pattern arrived after $delay cycles$([ "$polarity" = 1 ] && echo ", inverted")"
  else
    delay=0
    polarity=x
    result="pattern never arrived"
  fi
  if ((chain < 16 * slices)); then
    owner="slice $((chain / 16)) chain $((chain % 16))"
    expected="g_slice[$((chain / 16))].u_slice/$((chain % 16))"
    if [ "$fault" = - ] && { [ "$passes" != "$expected" ] || [ "$own" != 0 ]; }; then
      fault="not through $expected alone (through $passes, $own flops of the top)"
    fi
  else
    owner="top"
    if [ "$fault" = - ] && [ "$passes" != - ]; then
      fault="through $passes"
    fi
  fi
  if [ "$fault" = - ] && [[ $last =~ _sync\.stage1 ]]; then
    fault="ends on the first stage of a synchronizer, $last"
  fi
  verdict=PASS
  if [ "$delay" = 0 ] || [ "$delay" != "$flops" ] || [ "$polarity" != "$inverts" ] || [ "$fault" != - ] || [ "$flops" -gt "$limit" ]; then
    verdict=FAIL
    failed=1
  fi
  [ "$flops" -gt "$longest" ] && longest=$flops
  printf 'chain %3d (%s, %s): traced %4d flops, %s%s; %s: %s\n' "$chain" "$owner" "$clocks" "$flops" \
    "$([ "$inverts" = 1 ] && echo inverting || echo "not inverting")" \
    "$([ "$fault" != - ] && echo ", broken: $fault")" "$result" "$verdict" | tee -a "$report"
done

# Every flop of the top must be on a chain
off_chain=$(awk '$1 == "off_chain" {print $2}' "$work/chains.txt")
if [ "${off_chain:-1}" != 0 ]; then
  echo "${off_chain:-some} flops of the top are on no chain" | tee -a "$report"
  failed=1
fi

verdict=$([ $failed = 0 ] && echo PASS || echo FAIL)
echo "MEASURE scan_top $longest $limit $verdict" | tee -a "$report"
exit $failed
