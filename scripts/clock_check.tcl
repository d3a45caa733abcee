# Insertion delay and skew of clk at every register and SRAM clock pin of the routed layout, at SS

source flow/settings.tcl
set insertion_limit [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : $clock_insertion_limit}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : $clock_skew_limit}]

# Routed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SS_LIBS) $::env(SRAM_LIBS)] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# Spare cells
# A spare flop has its clock pin on a tie cell and stays off the tree. Every input of a spare is held
# by a tie cell and every output is open, and the tie cells feed spares only. Only instances with the
# spare prefix take this rule, and one that breaks it fails the check. A metal-only change names the
# spares that it put in service in its chain report (CHECK_IN_SERVICE), and those count as ordinary cells.
set block [ord::get_db_block]
array set in_service {}
if {[info exists ::env(CHECK_IN_SERVICE)]} {
    set stream [open $::env(CHECK_IN_SERVICE)]
    foreach line [split [read $stream] \n] {
        if {[regexp {^in_service (\S+)$} $line -> name]} {
            if {[$block findInst $name] eq "NULL"} {
                error "clock_check: $name, in service in $::env(CHECK_IN_SERVICE), is not in the layout"
            }
            set in_service($name) 1
        }
    }
    close $stream
}
proc spare {name} {
    return [expr {[string match ${::spare_prefix}* $name] && ![info exists ::in_service($name)]}]
}
source flow/spare_rule.tcl
set spare_faults [spare_rule_faults $block $spare_prefix [array names in_service]]

# Clock pins
# Every other scan flop and every SRAM on clk counts, the clock gates do not. A pin that the clock
# does not reach has no arrival, and the check then fails.
set flops {}
set srams 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[spare [$inst getName]]} {
        continue
    } elseif {[string match SDF* $master]} {
        lappend flops [$inst getName]
    } elseif {[[$inst getMaster] isBlock]} {
        incr srams
    }
}
set ring_flops 0
foreach cell [all_registers -clock ring_clk -edge_triggered -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[spare $name]} {
        lappend spare_faults "$name is clocked by ring_clk"
        continue
    }
    set clocked($name) ring_clk
    incr ring_flops
}
set pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[spare $name]} {
        lappend spare_faults "$name is clocked by clk"
    } elseif {![string match ICG* [get_property $cell ref_name]]} {
        lappend pins $pin
        set clocked($name) clk
    }
}
set unclocked {}
foreach name $flops {
    if {![info exists clocked($name)]} {
        lappend unclocked $name
    }
}
set expected [expr {[llength $flops] + $srams - $ring_flops}]

# Arrivals
# Each pin's latest rising arrival, with the late derate, is its insertion delay, and the skew is
# the spread of these over all pins.
report_worst_slack -max -digits 1
set lines {}
set arrivals {}
set missing 0
foreach pin $pins {
    set arrival {}
    foreach vertex [$pin vertices] {
        set worst [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$worst ne "NULL"} {
            set arrival [sta::time_sta_ui [$worst arrival]]
        }
    }
    if {$arrival eq {}} {
        lappend lines "no_arrival [get_full_name $pin]"
        incr missing
        continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
    lappend lines [format "%8.1f %s" $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
set summary [list \
    "pins [llength $pins] of $expected expected, $missing without a clock arrival" \
    "spares [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${spare_prefix}*]],\
        [array size in_service] of them in service, [llength $spare_faults] breaking their rule" \
    [format "insertion_ps %.1f at %s (limit %s)" $insertion [lindex $latest 1] $insertion_limit] \
    [format "earliest_ps %.1f at %s" {*}$earliest] \
    [format "skew_ps %.1f (limit %s)" $skew $skew_limit]]
set report [open $::env(CHECK_REPORT) w]
puts $report [join [concat $summary [lmap fault $spare_faults {string cat "spare " $fault}] $lines] \n]
close $report
puts [join $summary \n]

# Verdict
set faults {}
if {[llength $pins] != $expected} {
    lappend faults "[llength $pins] clock pins found where $expected flops and SRAMs stand on clk"
}
if {[llength $unclocked]} {
    lappend faults "[llength $unclocked] scan flops are on neither clk nor ring_clk\
        ([join [lrange $unclocked 0 9] {, }])"
}
if {[llength $spare_faults]} {
    lappend faults "spare cells break their rule: [join [lrange $spare_faults 0 9] {; }]"
}
if {$missing} {
    lappend faults "$missing clock pins have no arrival of clk"
}
if {$insertion > $insertion_limit} {
    lappend faults [format "insertion delay %.1f ps is over %s ps" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
    lappend faults [format "skew %.1f ps is over %s ps" $skew $skew_limit]
}
if {[llength $faults]} {
    puts "clock_check: FAIL, [join $faults {; }]"
    exit 1
}
puts "clock_check: PASS"
