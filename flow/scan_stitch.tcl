# Scan chains stitched by location, chain 7 on ring_clk and chains 0 to 6 balanced on clk

source flow/settings.tcl
set stage scan_stitch
set stage_input 7a_spares
source flow/open_stage.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Spare cells
# A spare waits for a metal-only change, so every input of it is held by a tie cell and every output
# is left open, and its tie cells feed nothing but spares. Its flops then sit on no clock and are
# never stitched. Only instances with the spare prefix take this rule, and each one must keep all of it.
source flow/spare_rule.tcl
set spare_faults [spare_rule_faults $block $spare_prefix]
if {[llength $spare_faults]} {
    error "scan_stitch: spare cells break their rule: [join [lrange $spare_faults 0 19] {; }]"
}

# Flops by clock
# Every other scan flop is on clk or ring_clk, and all of them are stitched.
foreach clock {clk ring_clk} {
    set flops($clock) {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops($clock) $inst
            set clocked([$inst getName]) 1
        }
    }
}
set scan_flops 0
set unclocked {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match ${spare_prefix}* [$inst getName]]} {
        incr scan_flops
        if {![info exists clocked([$inst getName])]} {
            lappend unclocked [$inst getName]
        }
    }
}
if {[llength $flops(clk)] + [llength $flops(ring_clk)] != $scan_flops} {
    error "scan_stitch: of $scan_flops scan flops, [llength $flops(clk)] are on clk and\
        [llength $flops(ring_clk)] on ring_clk. On neither: [join [lrange $unclocked 0 19] {, }]"
}

# Order by location
# A chain goes north along the west half of its area and comes back south along the east half, in
# bands two row pairs tall, so that both of its ends lie near the scan pins on the south edge.
proc location_order {insts} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set band [expr {1.08 * $micron}]
    set points {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend points [list $inst $x $y]
    }
    set points [lsort -integer -index 1 $points]
    set middle [expr {[llength $points] / 2}]
    set order {}
    foreach half [list [lrange $points 0 $middle-1] [lrange $points $middle end]] north {1 0} {
        set bands {}
        foreach point $half {
            dict lappend bands [expr {int([lindex $point 2] / $band)}] $point
        }
        set rows [lsort -integer [dict keys $bands]]
        if {!$north} {
            set rows [lreverse $rows]
        }
        set eastward $north
        foreach row $rows {
            set points_in_row [lsort -integer -index 1 [dict get $bands $row]]
            if {!$eastward} {
                set points_in_row [lreverse $points_in_row]
            }
            foreach point $points_in_row {
                lappend order [lindex $point 0]
            }
            set eastward [expr {!$eastward}]
        }
    }
    return $order
}

# Chains by strip
set core_chains [expr {$scan_chains - 1}]
set by_x {}
foreach inst $flops(clk) {
    lappend by_x [list $inst {*}[$inst getLocation]]
}
set by_x [lsort -integer -index 1 [lsort -integer -index 2 $by_x]]
set count [llength $by_x]
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set length [expr {$count / $core_chains + ($chain < $count % $core_chains)}]
    set strip [lmap point [lrange $by_x $first [expr {$first + $length - 1}]] {lindex $point 0}]
    set chains($chain) [location_order $strip]
    incr first $length
}
set chains($ring_chain) [location_order $flops(ring_clk)]

# Chain ends
# The last flop of a chain drives its scan output, so a flop whose D comes from the other clock (a
# synchronizer's first stage, or a register that takes a word across the crossing) must not be last
# there. The last flop that is no such receiver moves to the end.
# The database escapes the brackets of a bus index in an instance name and the timer's names do
# not, so both are compared without the escapes.
foreach clock {clk ring_clk} {
    set names($clock) [dict create]
    foreach inst $flops($clock) {
        dict set names($clock) [string map {\\ {}} [$inst getName]] 1
    }
}
proc crossing_receiver {inst other} {
    foreach source [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -only_cells -flat] {
        if {$source ne {} && [dict exists $other [string map {\\ {}} [get_full_name $source]]]} {
            return 1
        }
    }
    return 0
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set other [expr {$chain == $ring_chain ? $names(clk) : $names(ring_clk)}]
    set order $chains($chain)
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [crossing_receiver [lindex $order $last] $other]} {
        incr last -1
    }
    if {[crossing_receiver [lindex $order $last] $other]} {
        error "scan_stitch: chain $chain holds only synchronizer first stages"
    }
    set chains($chain) [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

# Scan inputs
proc single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return [expr {$inputs == 1}]
}
proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Chain connections
# Synthesis tied the input of each scan_out port buffer low, and that input now takes the chain.
set db [ord::get_db]
set enable [[$block findBTerm $scan_enable] getNet]
set report [open $layout_dir/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }
    while {[llength [$net getITerms]] == 1 && [single_input [[lindex [$net getITerms] 0] getInst]]} {
        set net [[output_term [[lindex [$net getITerms] 0] getInst]] getNet]
    }
    foreach inst $chains($chain) {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$output getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }

    # Chain end gate
    # The last flop of a chain may have no reset, and its QN would then leave scan_out unknown in
    # functional use. An AND2 with scan_en holds the port at 0 there, as the RTL ties it.
    set neighbour [expr {$driver ne "NULL" ? $driver : [lindex $chains($chain) end]}]
    regexp {_ASAP7_75t_[A-Z]+$} [[$neighbour getMaster] getName] flavour
    set gate [odb::dbInst_create $block [$db findMaster AND2x2$flavour] scan_end_gate_$chain]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $enable
    set net [odb::dbNet_create $block scan_end_$chain]
    [$gate findITerm Y] connect $net
    $gate setLocation [[$neighbour getBBox] xMax] [[$neighbour getBBox] yMin]
    $gate setPlacementStatus PLACED

    if {$driver ne "NULL" && [single_input $driver]} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set tied [$iterm getNet]
                $iterm disconnect
                $iterm connect $net
            }
        }
    } else {
        set tied $port_net
        $output disconnect
        $output connect $net
    }
    set loads [llength [$tied getBTerms]]
    foreach iterm [$tied getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {!$loads} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }
    set wire 0
    foreach from [lrange $chains($chain) 0 end-1] to [lrange $chains($chain) 1 end] {
        lassign [$from getLocation] x1 y1
        lassign [$to getLocation] x2 y2
        set wire [expr {$wire + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    puts $report "chain $chain length [llength $chains($chain)] wire_um [expr {$wire / $micron}]\
        first [[lindex $chains($chain) 0] getName] last [[lindex $chains($chain) end] getName]"
}
puts $report ""
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach inst $chains($chain) {
        puts $report "$chain [$inst getName]"
    }
}
close $report
puts [exec head -$scan_chains $layout_dir/reports/scan_chains.rpt]

write_db $layout_dir/8_scan_stitch.odb
write_verilog -remove_cells [list $tap_master] $layout_dir/vxu_stitched.v
