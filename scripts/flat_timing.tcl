# Port and abutment slacks of the chain, timed flat or through the stages' timing views, and its
# port budgets timed flat

set corner $::env(FLAT_CORNER)
set view $::env(FLAT_VIEW)

# Libraries of one corner
foreach lib [concat $::env(${corner}_LIBS) $::env(SRAM_LIBS)] {
    read_liberty $lib
}

# Netlists and parasitics
# Flat, both stages are their routed netlists with their own parasitics. Otherwise each stage is
# the cell of its timing view, and only the chain's own nets carry parasitics.
set flat [expr {$view in {flat budgets}}]
if {$flat} {
    read_verilog $::env(STAGE_NETLIST)
} elseif {$view eq "views"} {
    read_liberty $::env(STAGE_LIB)
} else {
    error "flat_timing: FLAT_VIEW is flat, views or budgets, not $view"
}
read_verilog $::env(CHAIN_NETLIST)
link_design vxu_chain
set stages [lsort [lmap inst [get_cells -filter "ref_name == vxu" *] {get_full_name $inst}]]
if {[llength $stages] != 2} {
    error "flat_timing: the chain holds [llength $stages] stages"
}
read_spef $::env(CHAIN_SPEF)
if {$flat} {
    foreach stage $stages {
        read_spef -path $stage $::env(STAGE_SPEF)
    }
}

# Constraints
# The tree is not marked as built, so port delays count from the clock edge at the chain's ports in
# both views, since the timing views hide the stages' registers. The port budgets are timed with
# the tree marked as built, so that they count from the mean clock arrival at the stages' registers,
# which only the flat netlists show.
set budgets [expr {$view eq "budgets"}]
set clock_tree_built $budgets
read_sdc $::env(CHAIN_SDC)
set_propagated_clock [all_clocks]

# Mean clock arrivals
# Without registers the budgets would fall back to the clock port, so we stop here instead.
if {$budgets} {
    foreach clock {clk ring_clk} {
        set mean [mean_clock_arrival $clock]
        if {$mean <= 0.0} {
            error "flat_timing: no register of $clock gives the mean arrival for the port budgets"
        }
        puts [format "flat_timing: mean arrival of %s at the registers %.2f ps" $clock $mean]
    }
}

# Items
# Every port but the two clocks and scan_en, and every net across the abutted edge, which joins one
# pin of each stage and nothing else, each timed for setup and hold. In func case analysis holds
# scan_out at 0, so the scan outputs count in the shift mode only. Case analysis holds scan_en in
# both modes, so it has no budget. The nets across the edge have no budget, but they are judged here
# too, because sign-off's slack items of the chain hold them together with the ports.
set mode $::env(FLAT_MODE)
if {$mode ni {func shift}} {
    error "flat_timing: FLAT_MODE is func or shift, not $mode"
}
set inputs {s_axis_* m_axis_* ring_in_* rst_n ring_rst_n scan_in*}
set outputs {s_axis_* m_axis_* ring_out_*}
set checks {max min}
if {$mode eq "shift"} {
    lappend outputs scan_out*
}
set items {}
foreach port [get_ports -filter "direction == input" $inputs] {
    lappend items port:[get_full_name $port] [list -from $port]
}
foreach port [get_ports -filter "direction == output" $outputs] {
    lappend items port:[get_full_name $port] [list -to $port]
}

# Ports left out
set left_out {clk ring_clk scan_en}
if {$mode eq "func"} {
    lappend left_out scan_out*
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set known [dict exists $items port:$name]
    foreach pattern $left_out {
        if {[string match $pattern $name]} {
            set known 1
        }
    }
    if {!$known} {
        error "flat_timing: port $name is neither an item nor left out"
    }
}

# Nets across the abutted edge
foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] != 2 || [llength [get_ports -quiet -of_objects $net]]} continue
    set owners [lsort [lmap pin $pins {get_full_name [get_cells -of_objects $pin]}]]
    if {$owners eq $stages} {
        lappend items edge:[get_full_name $net] [list -through $net]
    }
}

# Scan links
# In the shift mode each chain runs from the west stage's scan_out through the chain's buffers to
# the east stage's scan_in, and every net of that link is an item.
if {$mode eq "shift"} {
    foreach net [get_nets *] {
        if {[llength [get_ports -quiet -of_objects $net]]} continue
        foreach pin [get_pins -quiet -of_objects $net] {
            set cell [get_full_name [get_cells -of_objects $pin]]
            set name [string range [get_full_name $pin] [string length $cell]+1 end]
            if {$cell in $stages && [string match {scan_[io]*} $name]} {
                lappend items link:[get_full_name $net] [list -through $net]
                break
            }
        }
    }
}

# Slack of each item
set table [open $::env(FLAT_TABLE) w]
puts $table "item\tcheck\tslack_ps\tstartpoint\tendpoint"
set timed 0
set misses {}
set worst {}
foreach {item selection} $items {
    foreach check $checks {
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
        set path [find_timing_paths {*}$selection -path_delay $check]
        if {![llength $path]} {
            puts $table "$item\t$check\tnone\t-\t-"
            lappend misses "$item has no timed $kind path"
            continue
        }
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $table [format "%s\t%s\t%.2f\t%s\t%s" $item $check $slack $start $end]
        incr timed
        if {$slack < 0.0} {
            lappend misses [format "%s misses its %s budget by %.2f ps" $item $kind [expr {-$slack}]]
        }
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slack $item]
        }
    }
}
close $table
puts "flat_timing: $view in $mode at $corner, $timed of [expr {[llength $items] / 2 * [llength $checks]}] checks timed"

# Budget misses
# An untimed item fails like a negative slack.
if {$budgets} {
    dict for {kind found} $worst {
        puts [format "flat_timing: worst %s slack %.2f ps at %s" $kind {*}$found]
        puts [format "FIGURE chain_flat_%s_slack_%s_%s_ps %.2f" $kind $mode [string tolower $corner] \
            [lindex $found 0]]
    }
    foreach miss [lrange $misses 0 19] {
        puts "FAIL $miss"
    }
    if {[llength $misses]} {
        error "flat_timing: [llength $misses] checks of the chain ports and abutted nets miss at $corner"
    }
    puts "flat_timing: every chain port and abutted net meets its checks at $corner"
}
