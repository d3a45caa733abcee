#!/bin/sh
# One bench run in Poppy: [BENCH_DIR=FOLDER] tools/run_sim.sh TOP PLUSARGS...

top=$1
shift
bench=${BENCH_DIR:-tb}
exec poppy sim --top "$top" --timescale 1ns/1ps --cache build/bench/sim --threads 4 \
  -f rtl/vxu.f rtl/vxu_chain.sv -f sim/sim.f "$bench/vxu_harness.sv" "$bench/$top.sv" "$@"
