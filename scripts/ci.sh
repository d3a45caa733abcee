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

# One level's early check on one design, and one level's function checks
early() {
  step "signoff_$1_early" signoff run "signoff/$2.toml" --early "$3" --out "build/signoff/ci_$1_early"
}

function_checks() {
  step "signoff_$1_function" signoff run "signoff/$2.toml" --only lock,design,bench -j 4 --out "build/signoff/ci_$1_function"
}

# The patched testbench of the base and the patched copies of the halt change, the grade and the
# compact outline
step rtl_copies make bench_tb halt_rtl grade_rtl compact_rtl

function_line() {
  step lanes2_simulation tests/run_bench.sh --only vxu_lanes2_tb:lanes2
  step signoff_vxu_function signoff run signoff/vxu.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_vxu_function
  function_checks chain vxu_chain
  function_checks halt vxu_halt
  function_checks halt_chain vxu_halt_chain
  function_checks grade vxu_1g2
  function_checks grade_chain vxu_1g2_chain
  function_checks compact vxu_compact
  function_checks compact_chain vxu_compact_chain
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
  early vxu vxu build/vxu/layout/placed.def &
  early grade vxu_1g2 build/vxu_1g2/layout/placed.def &
  early compact vxu_compact build/vxu_compact/layout/placed.def
  wait
}

netlist_line() {
  step chain_synthesis make synth_chain
  step halt_synthesis make halt_synth
  step halt_chain_synthesis make halt_synth_chain
  step grade_chain_synthesis make grade_synth_chain
  step compact_chain_synthesis make compact_synth_chain
  # The early checks read one synthesized netlist each, and each times alone.
  early chain vxu_chain build/vxu_chain/synth/vxu_chain.v &
  early halt vxu_halt build/vxu_halt/synth/vxu.v &
  early halt_chain vxu_halt_chain build/vxu_halt_chain/synth/vxu_chain.v &
  early grade_chain vxu_1g2_chain build/vxu_1g2_chain/synth/vxu_chain.v &
  early compact_chain vxu_compact_chain build/vxu_compact_chain/synth/vxu_chain.v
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
