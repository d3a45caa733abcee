#!/usr/bin/env bash
# Full rebuild of every level, sign-off of each, and the project's own checks

set -u
cd "$(dirname "$0")/.."

logs=build/signoff_all
mkdir -p "$logs"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-24s %5d s  %s\n' "$name" $((SECONDS - start)) "$(tail -n 1 "$logs/$name.log")"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-24s %5d s  %s\n' "$name" $((SECONDS - start)) "$(tail -n 1 "$logs/$name.log")"
  fi
}

# Layout of every level and the hand-off views, and the base's patched testbench
step block_layout make bench_tb route gds views
step chain_layout make chain
# The halt-on-overflow block is a full layout of the patched RTL in the base's outline.
step halt_layout make halt_route halt_gds halt_views
step halt_chain_layout make halt_chain
# The 1.2 GHz grade is a full layout of the halt-on-overflow RTL with its own constraints and settings.
step grade_layout make grade_route grade_gds grade_views
step grade_chain_layout make grade_chain
# The compact outline is a full layout of the halt-on-overflow RTL in a narrower outline.
step compact_layout make compact_route compact_gds compact_views
step compact_chain_layout make compact_chain

# Sign-off, one whole run at a time, the block first
# SIGNOFF_ARGS passes options such as --record or --release to every run.
read -r -a signoff_args <<< "${SIGNOFF_ARGS:-}"
step signoff_vxu signoff run signoff/vxu.toml "${signoff_args[@]}"
step signoff_vxu_chain signoff run signoff/vxu_chain.toml "${signoff_args[@]}"
step signoff_vxu_halt signoff run signoff/vxu_halt.toml "${signoff_args[@]}"
step signoff_vxu_halt_chain signoff run signoff/vxu_halt_chain.toml "${signoff_args[@]}"
step signoff_vxu_1g2 signoff run signoff/vxu_1g2.toml "${signoff_args[@]}"
step signoff_vxu_1g2_chain signoff run signoff/vxu_1g2_chain.toml "${signoff_args[@]}"
step signoff_vxu_compact signoff run signoff/vxu_compact.toml "${signoff_args[@]}"
step signoff_vxu_compact_chain signoff run signoff/vxu_compact_chain.toml "${signoff_args[@]}"

# Targets that the sign-off command does not measure
step floorplan_targets make check_floorplan
step floorplan_check_fails make test_check_floorplan
step lef_pins make check_lef_pins
step lef_pins_fails make test_check_lef_pins
step pin_map make check_pin_map
step pin_map_fails make test_pin_map
step clock_insertion_skew make clock_check
step clock_check_fails make test_clock_check
step sram_pads make check_sram_pads
step sram_pads_fails make test_check_sram_pads
step slvt_share make slvt_share
step slvt_share_fails make test_slvt_share
step reset_unknowns_rtl make xcheck
step reset_unknowns_netlist make xcheck_netlist
step reset_check_fails make xcheck_bad
step scan_shift make scan_shift
step scan_shift_fails make scan_shift_bad
step scan_stitch_fails make test_scan_stitch
step spare_table make check_spare_table
step spare_table_fails make test_spare_table
step flat_timing make flat_timing
step flat_timing_fails make test_flat_timing
step chain_port_budgets make chain_port_budgets
step chain_port_budgets_fails make test_chain_port_budgets
step ir_share make ir_share
step handoff_timing make handoff_timing HANDOFF_SIGNOFF=build/signoff/vxu/report.json
step handoff_timing_fails make test_handoff_timing
step handoff_timing_one_by_one make handoff_timing_one_by_one HANDOFF_SIGNOFF=build/signoff/vxu/report.json

# The same targets for the halt-on-overflow block, whose LEF must equal the base's
step halt_patch_fails make test_apply_patch
step halt_size make halt_size
step halt_size_fails make test_cone_diff
step halt_floorplan_targets make halt_check_floorplan
step halt_floorplan_check_fails make halt_test_check_floorplan
step halt_lef make halt_check_lef
step halt_lef_fails make test_halt_check_lef
step halt_lef_pins make halt_check_lef_pins
step halt_clock_insertion_skew make halt_clock_check
step halt_clock_check_fails make halt_test_clock_check
step halt_sram_pads make halt_check_sram_pads
step halt_sram_pads_fails make halt_test_check_sram_pads
step halt_slvt_share make halt_slvt_share
step halt_reset_unknowns_rtl make halt_xcheck
step halt_reset_unknowns_netlist make halt_xcheck_netlist
step halt_scan_shift make halt_scan_shift
step halt_scan_shift_fails make halt_scan_shift_bad
step halt_scan_stitch_fails make halt_test_scan_stitch
step halt_spare_table make halt_check_spare_table
step halt_spare_table_fails make halt_test_spare_table
step halt_flat_timing make halt_flat_timing
step halt_flat_timing_fails make halt_test_flat_timing
step halt_chain_port_budgets make halt_chain_port_budgets
step halt_chain_port_budgets_fails make halt_test_chain_port_budgets
step halt_ir_share make halt_ir_share
step halt_handoff_timing make halt_handoff_timing HANDOFF_SIGNOFF=build/signoff/vxu_halt/report.json
step halt_handoff_timing_fails make halt_test_handoff_timing
step halt_handoff_timing_one_by_one make halt_handoff_timing_one_by_one HANDOFF_SIGNOFF=build/signoff/vxu_halt/report.json
step compare_paths_fails make test_compare_paths
step drc_window_cover_fails make test_drc_window_cover
step drc_cover_fails make test_drc_cover
step changed_windows_fails make test_changed_windows
step gds_windows_fails make test_gds_diff_windows

# The same targets for the 1.2 GHz grade
step grade_floorplan_targets make grade_check_floorplan
step grade_floorplan_check_fails make grade_test_check_floorplan
step grade_lef make grade_check_lef
step grade_lef_pins make grade_check_lef_pins
step grade_clock_insertion_skew make grade_clock_check
step grade_clock_check_fails make grade_test_clock_check
step grade_sram_pads make grade_check_sram_pads
step grade_sram_pads_fails make grade_test_check_sram_pads
step grade_slvt_share make grade_slvt_share
step grade_reset_unknowns_rtl make grade_xcheck
step grade_reset_unknowns_netlist make grade_xcheck_netlist
step grade_scan_shift make grade_scan_shift
step grade_scan_shift_fails make grade_scan_shift_bad
step grade_scan_stitch_fails make grade_test_scan_stitch
step grade_spare_table make grade_check_spare_table
step grade_spare_table_fails make grade_test_spare_table
step grade_flat_timing make grade_flat_timing
step grade_flat_timing_fails make grade_test_flat_timing
step grade_chain_port_budgets make grade_chain_port_budgets
step grade_chain_port_budgets_fails make grade_test_chain_port_budgets
step grade_ir_share make grade_ir_share
step grade_handoff_timing make grade_handoff_timing HANDOFF_SIGNOFF=build/signoff/vxu_1g2/report.json
step grade_handoff_timing_fails make grade_test_handoff_timing
step grade_handoff_timing_one_by_one make grade_handoff_timing_one_by_one HANDOFF_SIGNOFF=build/signoff/vxu_1g2/report.json

# The same targets for the compact outline, whose LEF is compared with the base's edge by edge
step compact_floorplan_targets make compact_check_floorplan
step compact_floorplan_check_fails make compact_test_check_floorplan
step compact_lef make compact_check_lef
step compact_lef_fails make test_compact_check_lef
step compact_lef_pins make compact_check_lef_pins
step compact_pin_map make compact_check_pin_map
step compact_pin_map_fails make compact_test_pin_map
step compact_clock_insertion_skew make compact_clock_check
step compact_clock_check_fails make compact_test_clock_check
step compact_sram_pads make compact_check_sram_pads
step compact_sram_pads_fails make compact_test_check_sram_pads
step compact_slvt_share make compact_slvt_share
step compact_reset_unknowns_rtl make compact_xcheck
step compact_reset_unknowns_netlist make compact_xcheck_netlist
step compact_scan_shift make compact_scan_shift
step compact_scan_shift_fails make compact_scan_shift_bad
step compact_scan_stitch_fails make compact_test_scan_stitch
step compact_spare_table make compact_check_spare_table
step compact_spare_table_fails make compact_test_spare_table
step compact_flat_timing make compact_flat_timing
step compact_flat_timing_fails make compact_test_flat_timing
step compact_chain_port_budgets make compact_chain_port_budgets
step compact_chain_port_budgets_fails make compact_test_chain_port_budgets
step compact_ir_share make compact_ir_share
step compact_handoff_timing make compact_handoff_timing HANDOFF_SIGNOFF=build/signoff/vxu_compact/report.json
step compact_handoff_timing_fails make compact_test_handoff_timing
step compact_handoff_timing_one_by_one make compact_handoff_timing_one_by_one HANDOFF_SIGNOFF=build/signoff/vxu_compact/report.json

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
