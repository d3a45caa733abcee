#!/usr/bin/env bash
# Checks run on every landing
# Four independent lines of steps run side by side: the function checks of every level, the layout
# line (synthesis, placements and the early checks of the placed designs), the netlist line
# (synthesis of the levels that CI does not place and their early checks) and the checks' own
# failure tests. Within a line the steps run in order, and the RTL copies that more than one line
# reads are made first.

set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
rm -f "$logs/results"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo PASS >> "$logs/results"
    printf 'PASS  %-28s %5d s\n' "$name" $((SECONDS - start))
  else
    echo FAIL >> "$logs/results"
    printf 'FAIL  %-28s %5d s  (see %s)\n' "$name" $((SECONDS - start)) "$logs/$name.log"
    tail -n 15 "$logs/$name.log" | sed 's/^/      /'
  fi
}

# The patched testbench of the base and the patched copies of the halt change, the grade and the
# compact outline
step rtl_copies make bench_tb halt_rtl grade_rtl compact_rtl

function_line() {
  step lanes2_simulation tests/run_bench.sh --only vxu_lanes2_tb:lanes2
  step signoff_vxu_function signoff run signoff/vxu.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_vxu_function
  step signoff_chain_function signoff run signoff/vxu_chain.toml --only lock,design,bench -j 4 --out build/signoff/ci_chain_function
  step signoff_halt_function signoff run signoff/vxu_halt.toml --only lock,design,bench -j 4 --out build/signoff/ci_halt_function
  step signoff_halt_chain_function signoff run signoff/vxu_halt_chain.toml --only lock,design,bench -j 4 --out build/signoff/ci_halt_chain_function
  step signoff_grade_function signoff run signoff/vxu_1g2.toml --only lock,design,bench -j 4 --out build/signoff/ci_grade_function
  step signoff_grade_chain_function signoff run signoff/vxu_1g2_chain.toml --only lock,design,bench -j 4 --out build/signoff/ci_grade_chain_function
  step signoff_compact_function signoff run signoff/vxu_compact.toml --only lock,design,bench -j 4 --out build/signoff/ci_compact_function
  step signoff_compact_chain_function signoff run signoff/vxu_compact_chain.toml --only lock,design,bench -j 4 --out build/signoff/ci_compact_chain_function
}

layout_line() {
  step synthesis make synth
  step placement make place
  step floorplan_check make check_floorplan
  step floorplan_check_fails_on_damage make test_check_floorplan
  step equivalence_placed make equivalence EQUIV_NETLIST=build/vxu/layout/vxu_stitched.v
  step grade_placement make grade_place
  step grade_floorplan_check_fails_on_damage make grade_test_check_floorplan
  step compact_placement make compact_place
  step compact_floorplan_check_fails_on_damage make compact_test_check_floorplan
  # The early checks read one placed design each, and each times alone.
  step signoff_vxu_early signoff run signoff/vxu.toml --early build/vxu/layout/placed.def --out build/signoff/ci_vxu_early &
  step signoff_grade_early signoff run signoff/vxu_1g2.toml --early build/vxu_1g2/layout/placed.def --out build/signoff/ci_grade_early &
  step signoff_compact_early signoff run signoff/vxu_compact.toml --early build/vxu_compact/layout/placed.def --out build/signoff/ci_compact_early
  wait
}

netlist_line() {
  step chain_synthesis make synth_chain
  step halt_synthesis make halt_synth
  step halt_chain_synthesis make halt_synth_chain
  step grade_chain_synthesis make grade_synth_chain
  step compact_chain_synthesis make compact_synth_chain
  # The early checks read one synthesized netlist each, and each times alone.
  step signoff_chain_early signoff run signoff/vxu_chain.toml --early build/vxu_chain/synth/vxu_chain.v --out build/signoff/ci_chain_early &
  step signoff_halt_early signoff run signoff/vxu_halt.toml --early build/vxu_halt/synth/vxu.v --out build/signoff/ci_halt_early &
  step signoff_halt_chain_early signoff run signoff/vxu_halt_chain.toml --early build/vxu_halt_chain/synth/vxu_chain.v --out build/signoff/ci_halt_chain_early &
  step signoff_grade_chain_early signoff run signoff/vxu_1g2_chain.toml --early build/vxu_1g2_chain/synth/vxu_chain.v --out build/signoff/ci_grade_chain_early &
  step signoff_compact_chain_early signoff run signoff/vxu_compact_chain.toml --early build/vxu_compact_chain/synth/vxu_chain.v --out build/signoff/ci_compact_chain_early
  wait
}

test_line() {
  step path_comparison_fails make test_compare_paths
  step window_cover_fails make test_drc_window_cover
  step drc_cover_fails make test_drc_cover
}

function_line &
layout_line &
netlist_line &
test_line &
wait

passed=$(grep -c PASS "$logs/results")
failed=$(grep -c FAIL "$logs/results")
echo "$passed passed, $failed failed, of 35 steps"
[ "$failed" -eq 0 ] && [ "$passed" -eq 35 ]
