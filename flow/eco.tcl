# Last repairs on the routed database, on sign-off's parasitics where they belong to it

source flow/settings.tcl
set stage eco
set stage_input 13_detail_route
set corners {SS FF}
source flow/open_stage.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Parasitics
# Sign-off extracts the final layout afresh. Where its last run timed this very routed layout, we
# read its files. Otherwise, as after any change to the layout, we extract with the kit's rules.
set final_dir $::env(FINAL_DIR)
set signoff_dir $::env(ECO_SIGNOFF)
set routed_digest [lindex [exec sha256sum $layout_dir/routed.def] 0]
set timed_digest {}
if {[file exists $signoff_dir/report.json]} {
    set timed_digest [exec python3 -c {import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))} \
        $signoff_dir/report.json $final_dir/vxu.def]
}
if {$timed_digest eq $routed_digest} {
    foreach corner $corners {
        read_spef -corner $corner $signoff_dir/parasitics/$corner.spef
    }
    set source "sign-off's parasitics of $signoff_dir"
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}[tool_options extraction]
    set source "parasitics extracted with the kit's rules"
}
puts "eco: timing on $source"
report_corners $layout_dir/reports/eco_before_timing.rpt

# Hold buffers on input trunks
# Hold repair ahead of routing can leave a buffer on an input port's own net, ahead of every branch
# of the port, which also delays the port's setup paths that a chain counts against the port's
# budget. For the ports that the settings name, such a buffer comes out here, and the hold repair
# below puts a buffer back only where the routed timing still misses.
set block [ord::get_db_block]
set unbuffered 0
foreach port_name $eco_unbuffer_ports {
    set port_net [[$block findBTerm $port_name] getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match hold* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} continue
    set buffered_net [[$buffer findITerm Y] getNet]
    # The port buffers are kept from optimization, so each load is let go of for its move only.
    foreach iterm [$buffered_net getITerms] {
        set load [$iterm getInst]
        if {$load eq $buffer} continue
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $port_net
        $load setDoNotTouch $kept
    }
    puts "eco: [$buffer getName] comes off $port_name"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffered_net
    incr unbuffered
}

# Misses
set misses $unbuffered
foreach side {max min} {
    incr misses [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
}
# The functional constraints hold scan_en at 0, and the timer then leaves its nets out of the limit
# checks, while sign-off checks them in the shift mode too. The case is lifted for the limits and
# their repair, as in the placement stages.
set limits $layout_dir/reports/eco_limits.rpt
unset_case_analysis [get_ports $scan_enable]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
set_case_analysis 0 [get_ports $scan_enable]
incr misses [expr {[file size $limits] > 0}]

# Repair
# Cells that stand unchanged are locked while the new and resized ones are legalized, so the router
# only has to mend the nets that they touch. Fill goes back in ahead of the router, as in routing.
if {$misses} {
    remove_fillers
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    unset_case_analysis [get_ports $scan_enable]
    repair_design
    set_case_analysis 0 [get_ports $scan_enable]
    repair_timing -setup
    repair_timing -hold
    set standing {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend standing $inst
        }
    }
    detailed_placement
    foreach inst $standing {
        $inst setPlacementStatus PLACED
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose -report_file_name $layout_dir/reports/eco_placement.rpt
    global_route -end_incremental
    detailed_route -output_drc $layout_dir/reports/eco_drc.rpt -droute_end_iter $route_end_iteration \
        -verbose 1
} else {
    puts "eco: no setup, hold or limit misses, so the layout stays as routed"
}

# Final database
file mkdir $final_dir
write_db $final_dir/vxu.odb
write_def $final_dir/vxu.def

# Hand-off parasitics and final timing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/vxu.spef
read_spef $final_dir/vxu.spef
report_corners $layout_dir/reports/final_timing.rpt
