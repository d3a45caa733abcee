#!/usr/bin/env bash
# Regenerates the cases, builds the benches and runs every bench run

set -u
cd "$(dirname "$0")/.."

use_simulator=0
halt=0
only=
while [ $# -gt 0 ]; do
  case "$1" in
    --simulator) use_simulator=1 ;;
    --halt) halt=1 ;;
    --only)
      # TOP:TEST[,TOP:TEST...], runs named by their bench top and their +test
      if [ $# -lt 2 ]; then echo "--only needs TOP:TEST" >&2; exit 2; fi
      only=$2
      shift ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

build=build/bench
logs=$build/logs
period=0.9375

runs=(
  "vxu_tb +test=workload"
  "vxu_tb +test=conflicts"
  "vxu_tb +test=ops"
  "vxu_tb +test=backpressure"
  "vxu_tb +test=bitmap"
  "vxu_tb +test=framing"
  "vxu_tb +test=ring"
  "vxu_tb +test=core_reset"
  "vxu_tb +test=ring_reset"
  "vxu_chain_tb +test=workload"
  "vxu_chain_tb +test=backpressure"
  "vxu_chain_tb +test=ops"
  "vxu_chain_tb +test=conflicts"
  "vxu_chain_tb +test=bitmap"
  "vxu_chain_tb +test=framing"
  "vxu_chain_tb +test=core_reset"
  "vxu_chain_tb +test=ops +stage=1"
  "vxu_chain_tb +test=conflicts +stage=1"
  "vxu_chain_tb +test=bitmap +stage=1"
  "vxu_chain_tb +test=framing +stage=1"
  "vxu_chain_tb +test=core_reset +stage=1"
  "vxu_lanes2_tb +test=lanes2"
  "vxu_tb +test=passthrough_order"
  "vxu_chain_tb +test=passthrough_order"
  "vxu_lanes2_tb +test=passthrough_order"
)
tops=(vxu_tb vxu_chain_tb vxu_lanes2_tb)
rtl_list=rtl/vxu.f

# The locked testbench with the pass-through run, which make bench_tb writes
bench_dir=build/vxu/tb

# The patched copies of release 1.2, which make halt_rtl writes
if [ $halt -eq 1 ]; then
  build=build/bench_halt
  logs=$build/logs
  rtl_list=build/vxu_halt/rtl/vxu.f
  bench_dir=build/vxu_halt/tb
  if [ ! -e "$rtl_list" ] || [ ! -e "$bench_dir/vxu_harness.sv" ]; then
    echo "FAIL  no patched copies (run make halt_rtl)"
    exit 1
  fi
  runs=(
    "vxu_tb +test=workload"
    "vxu_tb +test=conflicts"
    "vxu_tb +test=ops"
    "vxu_tb +test=backpressure"
    "vxu_tb +test=bitmap"
    "vxu_tb +test=framing"
    "vxu_tb +test=ring"
    "vxu_tb +test=core_reset"
    "vxu_tb +test=ring_reset"
    "vxu_tb +test=halt"
    "vxu_tb +test=halt_control"
    "vxu_tb +test=halt_reset"
    "vxu_tb +test=passthrough_order"
  )
  tops=(vxu_tb)
  if [ $use_simulator -eq 1 ]; then
    echo "FAIL  --halt builds with Verilator only"
    exit 1
  fi
fi
if [ ! -e "$bench_dir/vxu_harness.sv" ]; then
  echo "FAIL  no patched testbench in $bench_dir (run make bench_tb)"
  exit 1
fi
mkdir -p "$logs"

# Selection of runs by --only; a name that matches no run fails
if [ -n "$only" ]; then
  selected=()
  IFS=',' read -r -a wanted <<< "$only"
  for item in "${wanted[@]}"; do
    found=0
    for run in "${runs[@]}"; do
      read -r top plusargs <<< "$run"
      if [ "$top:${plusargs%% *}" = "${item%%:*}:+test=${item#*:}" ]; then
        selected+=("$run")
        found=1
      fi
    done
    if [ $found -eq 0 ]; then
      echo "FAIL  --only $item names no run"
      exit 1
    fi
  done
  runs=("${selected[@]}")
  tops=()
  for run in "${runs[@]}"; do
    read -r top plusargs <<< "$run"
    case " ${tops[*]} " in *" $top "*) ;; *) tops+=("$top") ;; esac
  done
fi

if ! python3 model/make_cases.py > "$logs/cases.log" 2>&1; then
  echo "FAIL  cases (see $logs/cases.log)"
  exit 1
fi

# Verilator build of each top, four jobs at most
if [ $use_simulator -eq 0 ]; then
  for top in "${tops[@]}"; do
    chain=rtl/vxu_chain.sv
    if [ $halt -eq 1 ]; then
      chain=
    fi
    if ! verilator --binary --timing -j 4 --Mdir "$build/obj_$top" --top-module "$top" \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
        -f "$rtl_list" $chain -f sim/sim.f "$bench_dir/vxu_harness.sv" "$bench_dir/$top.sv" \
        -o "$top" > "$logs/build_$top.log" 2>&1; then
      echo "FAIL  build of $top (see $logs/build_$top.log)"
      exit 1
    fi
  done
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  read -r top plusargs <<< "$run"
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log=$logs/$top.$name.log
  start=$(date +%s.%N)
  if [ $use_simulator -eq 0 ]; then
    "$build/obj_$top/$top" $plusargs "+period_ns=$period" > "$log" 2>&1
  else
    BENCH_DIR=$bench_dir tools/run_sim.sh "$top" $plusargs "+period_ns=$period" > "$log" 2>&1
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # The simulators print their own report lines, starting with "- ", after the bench's last line
  verdict=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | grep -v 'workload_\|FIGURE cycles' | sed 's/^FIGURE //' | paste -sd ',' | sed 's/,/, /g')
  errors=$(grep -c '^ERROR' "$log")
  if [ "$verdict" = "BENCH PASS" ] && [ "$errors" -eq 0 ]; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s  %-14s %-24s %6.2f s  %s\n' "$status" "$top" "$name" "$seconds" "$figures"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
