# Halt on overflow, the metal-only patch on the routed database of release 1.1

source flow/settings.tcl
set stage halt_eco
set stage_input base
set corners {SS FF}
source flow/open_stage.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set final_dir $::env(HALT_FINAL_DIR)

# Existing signals
# Each signal that the patch reads is the net on the output pin named here. Registers keep their
# names from synthesis. The combinational signals are nets of exactly this database, picked by their
# function of its registers, which the eco notes give.
set taps {
    reset_low          rebuffer2051/Y
    control_load       _76126_/Y
    write_data_2_n     {u_ring.u_cdc.write_data\[2\]$_DFFE_PP_/QN}
    clear_errors_n     {u_ring.u_cdc.clear_errors$_DFF_P_/QN}
    run                _46559_/Y
    run_rise           _46560_/Y
    running_n          {u_sequencer.running$_DFFE_PP_/QN}
    head_valid         _46227_/Y
    start_ready        remap5555/Y
    start_ready_n      rebuffer5348/Y
    stop_illegal       _46413_/Y
    step_is_end        _46892_/Y
    step_is_end_n      _46893_/Y
    step_busy_n        {u_bank_sched.busy$_DFFE_PP_/QN}
    write_counting_n   {u_sequencer.write_counting$_DFFE_PP_/QN}
    last_write         _48970_/Y
    write_stage_last   _51122_/Y
    overflow           _76188_/Y
}

# Spare gates
# Instance, its inputs (a tap, a new net, or low for the island's tie net) and the new net that
# its output drives. An AOI21 with A1 and A2 joined is a NOR2.
set gates {
    spare_61_nor0  {A reset_low B write_data_2_n}                                    halt_load_value
    spare_61_nand0 {A control_load B halt_load_value}                                halt_load_value_n
    spare_61_oai0  {A1 control_load A2 halt_mode_n B halt_load_value_n}              halt_mode_next
    spare_58_oai0  {A1 write_counting_n A2 last_write B step_busy_n}                 halt_steps_pending
    spare_59_inv0  {A clear_errors_n}                                                halt_clear_errors
    spare_59_nor0  {A halt_run_overflow_n B halt_clear_errors}                       halt_overflow_recorded
    spare_61_aoi0  {A1 halt_overflow_recorded A2 halt_overflow_recorded B halt_steps_pending} halt_settled
    spare_61_nor1  {A halt_mode_n B halt_settled}                                    halt_hold
    spare_58_inv0  {A halt_hold}                                                     halt_hold_n
    spare_58_nor0  {A start_ready_n B halt_hold}                                     halt_may_start
    spare_58_nand0 {A start_ready B halt_hold_n}                                     halt_may_start_n
    spare_58_nor1  {A halt_hold_n B halt_steps_pending}                              halt_stop_ready
    spare_58_aoi0  {A1 head_valid A2 halt_stop_ready B stop_illegal}                 halt_keep_running
    spare_49_nand0 {A step_is_end B halt_hold_n}                                     halt_prefetch_open
    spare_59_aoi0  {A1 overflow A2 halt_stale_step_n B halt_overflow_recorded}       halt_run_overflow_drop
    spare_59_nor1  {A running_n B halt_run_overflow_drop}                            halt_run_overflow_next
    spare_54_nor0  {A write_stage_last B last_write}                                 halt_tail_open
    spare_54_nand0 {A run B halt_tail_open}                                          halt_stale_clear
    spare_54_nand1 {A run_rise B halt_steps_pending}                                 halt_stale_set_n
    spare_54_aoi0  {A1 halt_stale_set_n A2 halt_stale_step_n B halt_stale_clear}     halt_stale_step_next
}

# Spare flops: instance, the register of the patched RTL that it stands for, its D and QN nets
set flops {
    spare_61_flop0 u_ring.u_cdc.halt_on_overflow halt_mode_next       halt_mode_n
    spare_59_flop0 u_sequencer.run_overflow      halt_run_overflow_next halt_run_overflow_n
    spare_54_flop0 u_sequencer.stale_step        halt_stale_step_next   halt_stale_step_n
}

# Loads that move
# An instruction starts only while the halt allows it, so every load of start_ready and its inverse
# that leads to start takes the gated copy. The prefetch request (_46941_) keeps running alone, as
# in the RTL. The running register's stop term takes the overflow stop beside the illegal one.
# A step word whose END bit is also set counts as ready and would start at once, which kills its own
# prefetch, so synthesis left that bit in the bitmap port's prefetch read. While the halt holds the
# start, the read may go on, as the RTL has it.
set moves {
    _46912_/B      start_ready   halt_may_start
    _46964_/B      start_ready   halt_may_start
    _47254_/A2     start_ready   halt_may_start
    _75251_/B      start_ready   halt_may_start
    remap5600/B    start_ready   halt_may_start
    _46895_/B      start_ready_n halt_may_start_n
    _47174_/A      start_ready_n halt_may_start_n
    _51063_/C      start_ready_n halt_may_start_n
    _75250_/A1     start_ready_n halt_may_start_n
    _75250_/A2     start_ready_n halt_may_start_n
    _75328_/B      start_ready_n halt_may_start_n
    _76145_/A3     stop_illegal_n halt_keep_running
    _46942_/B      step_is_end_n  halt_prefetch_open
}

proc iterm_of {pin} {
    set slash [string last / $pin]
    set inst [$::block findInst [string range $pin 0 $slash-1]]
    if {$inst eq "NULL"} {
        error "$::stage: no instance [string range $pin 0 $slash-1]"
    }
    set iterm [$inst findITerm [string range $pin $slash+1 end]]
    if {$iterm eq "NULL"} {
        error "$::stage: no pin $pin"
    }
    return $iterm
}

# Start state
# Every instance's master, place, orientation and status, for the check that nothing moved
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}

# Nets of the taps
set nets [dict create]
foreach {signal pin} $taps {
    set iterm [iterm_of $pin]
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        error "$stage: $pin of $signal drives no net"
    }
    dict set nets $signal [$iterm getNet]
}
# The running register's stop term is the inverse of stop_illegal, the OR3 that its inverter reads.
dict set nets stop_illegal_n [[iterm_of _46413_/A] getNet]

# Spare cells that the patch takes
# A spare must still be as release 1.1 left it: every input on its island's tie net, outputs open.
set touched [dict create]
set used {}
foreach {name pins net} $gates {
    lappend used $name
}
foreach {name register d qn} $flops {
    lappend used $name
}
foreach name $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match ${spare_prefix}* $name]} {
        error "$stage: $name is no spare of this database"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "$stage: spare $name already drives [$net getName]"
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${spare_prefix}*_low_* [$net getName]])} {
            error "$stage: spare $name/[[$iterm getMTerm] getName] is not on its tie net"
        }
    }
}

# Edits
# The router keeps the wiring of untouched nets. Every net that gains or loses a pin is noted and
# loses its wires before the incremental routing. The spare gates are kept from optimization, which
# also bars a change of their pins, so that mark is lifted while they are wired and set again after.
global_route -start_incremental
foreach name $used {
    [$block findInst $name] setDoNotTouch 0
}

foreach {name register d qn} $flops {
    dict set nets $qn [odb::dbNet_create $block $qn]
}
foreach {name pins output} $gates {
    dict set nets $output [odb::dbNet_create $block $output]
}
proc wire_pin {iterm signal} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        $iterm disconnect
    }
    set net [dict get $::nets $signal]
    $iterm connect $net
    dict set ::touched [$net getName] $net
}
foreach {name pins output} $gates {
    set inst [$block findInst $name]
    foreach {pin signal} $pins {
        wire_pin [$inst findITerm $pin] $signal
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            wire_pin $iterm $output
        }
    }
}
foreach {pin old new} $moves {
    set iterm [iterm_of $pin]
    if {[$iterm getNet] ne [dict get $nets $old]} {
        error "$stage: $pin is not on $old ([[$iterm getNet] getName])"
    }
    wire_pin $iterm $new
}

# Clock
# Each new register joins the leaf net of the nearest register whose clock comes straight from the
# clk port through buffers, with no clock gate on the way.
proc ungated_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    set leaf $net
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk" ? $leaf : "NULL"}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return NULL
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return NULL
}
proc distance {a b} {
    lassign [$a getLocation] x1 y1
    lassign [$b getLocation] x2 y2
    return [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
}
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match ${spare_prefix}* [$inst getName]]} {
        lappend registers $inst
    }
}
set clock_leaves {}
foreach {name register d qn} $flops {
    set flop [$block findInst $name]
    set nearest [lsort -integer -index 1 [lmap inst $registers {list $inst [distance $inst $flop]}]]
    set leaf NULL
    foreach entry $nearest {
        set leaf [ungated_leaf [lindex $entry 0]]
        if {$leaf ne "NULL"} {
            break
        }
    }
    if {$leaf eq "NULL"} {
        error "$stage: no ungated clock leaf near $name"
    }
    dict set nets clock_$name $leaf
    wire_pin [$flop findITerm CLK] clock_$name
    wire_pin [$flop findITerm D] $d
    wire_pin [$flop findITerm QN] $qn
    lappend clock_leaves $name [$leaf getName] [lindex $entry 0]
}

# Scan
# Each new register goes into its own chain among the shortest ones, between the two neighbours that
# lengthen that chain the least, so the chains on clk stay within one flop of each other. It takes
# the scan input of the flop after it and its scan enable, and that flop takes the new QN.
set report_in [open $::env(HALT_SCAN_REPORT)]
set chain_order [dict create]
foreach line [split [read $report_in] \n] {
    if {[regexp {^(\d+) (\S+)$} $line -> chain name]} {
        dict lappend chain_order $chain $name
    }
}
close $report_in
set taken {}
set insertions {}
foreach {name register d qn} $flops {
    set flop [$block findInst $name]
    set best {}
    set shortest [tcl::mathfunc::min {*}[lmap chain [dict keys $chain_order] {
        expr {$chain == $ring_chain || $chain in $taken ? 1e9 : [llength [dict get $chain_order $chain]]}
    }]]
    foreach chain [dict keys $chain_order] {
        if {$chain == $ring_chain || $chain in $taken || [llength [dict get $chain_order $chain]] != $shortest} continue
        set order [dict get $chain_order $chain]
        for {set i 1} {$i < [llength $order]} {incr i} {
            set before [$block findInst [lindex $order $i-1]]
            set after [$block findInst [lindex $order $i]]
            set cost [expr {[distance $before $flop] + [distance $flop $after] - [distance $before $after]}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $chain $i]
            }
        }
    }
    lassign $best cost chain position
    lappend taken $chain
    set order [dict get $chain_order $chain]
    set after [$block findInst [lindex $order $position]]
    set scan_input [[$after findITerm SI] getNet]
    set scan_enable [[$after findITerm SE] getNet]
    dict set nets scan_input_$name $scan_input
    dict set nets scan_enable_$name $scan_enable
    wire_pin [$flop findITerm SI] scan_input_$name
    wire_pin [$flop findITerm SE] scan_enable_$name
    wire_pin [$after findITerm SI] $qn
    dict set chain_order $chain [linsert $order $position $name]
    lappend insertions $name $chain $position [lindex $order $position-1] [lindex $order $position]
}

foreach {name pins output} $gates {
    [$block findInst $name] setDoNotTouch 1
}

# Wires of the touched nets
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $layout_dir/reports/halt_eco_drc.rpt -droute_end_iter $route_end_iteration \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1

# Cells unchanged
# The patch is metal-only: the same cells, fill included, with the same masters in the same places.
set changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $start_cells $name]} {
        lappend changes "$name added"
    } elseif {[dict get $start_cells $name] ne $now} {
        lappend changes "$name changed from [dict get $start_cells $name] to $now"
    }
    dict unset start_cells $name
}
foreach name [dict keys $start_cells] {
    lappend changes "$name removed"
}
if {[llength $changes]} {
    error "$stage: [llength $changes] cells differ from release 1.1: [join [lrange $changes 0 9] {; }]"
}

# Reports
# The chain report keeps the form of the stitch stage's, which the scan checks read, and names the
# spares that are in service.
file mkdir $final_dir
set report [open $layout_dir/reports/scan_chains.rpt w]
foreach chain [lsort -integer [dict keys $chain_order]] {
    set order [dict get $chain_order $chain]
    set wire 0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        set wire [expr {$wire + [distance [$block findInst $from] [$block findInst $to]]}]
    }
    puts $report "chain $chain length [llength $order] wire_um [expr {$wire / $micron}]\
        first [lindex $order 0] last [lindex $order end]"
}
puts $report ""
foreach chain [lsort -integer [dict keys $chain_order]] {
    foreach name [dict get $chain_order $chain] {
        puts $report "$chain $name"
    }
}
puts $report ""
foreach name $used {
    puts $report "in_service $name"
}
close $report

set report [open $layout_dir/reports/halt_eco.rpt w]
puts $report "spare cells in service [llength $used]: [join $used { }]"
foreach {name register d qn} $flops {
    puts $report "register $register is $name"
}
foreach {name leaf neighbour} $clock_leaves {
    puts $report "clock $name on $leaf, the leaf of [$neighbour getName]"
}
foreach {name chain position before after} $insertions {
    puts $report "scan $name into chain $chain at $position, between $before and $after"
}
puts $report "nets rerouted $rerouted: [join [lsort [dict keys $touched]] { }]"
puts $report "cells added 0, removed 0, moved 0"
close $report
puts [exec cat $layout_dir/reports/halt_eco.rpt]

# Final database
# Extraction drops the router's patches from the database in memory, so the files are written first.
write_db $final_dir/vxu.odb
write_def $final_dir/vxu.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $final_dir/vxu.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/vxu.spef
read_spef $final_dir/vxu.spef
report_corners $layout_dir/reports/halt_eco_timing.rpt
