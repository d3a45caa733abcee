# Constraints and wire values, read in every stage

# Strict queries
# The timer only warns when a query in the constraints matches nothing, and the constraint then
# covers nothing. We make such a query an error while the file is read, so that the stage stops.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $strict_queries {
    rename $query ::loose_$query
    proc $query {args} "
        set found \[::loose_$query {*}\$args\]
        if {!\[llength \$found\] && {-quiet} ni \$args} {
            error \"$query \$args matches nothing\"
        }
        return \$found
    "
}
read_sdc $::env(LAYOUT_SDC)
foreach query $strict_queries {
    rename $query {}
    rename ::loose_$query $query
}

# Timing gaps
file mkdir $layout_dir/reports
set gaps $layout_dir/reports/$stage.gaps.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -generated_clocks > $gaps

# The spare flops (flow/spares.tcl) have their clock pin tied low, so the report lists them as
# unclocked. Only those pins may stand in it, and each only while a spare tie cell drives it.
proc tied_spare_clock {name} {
    if {![regexp "^(${::spare_prefix}\\S+)/CLK\$" $name -> inst_name]} {
        return 0
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[$iterm getInst] getMaster]
        }
    }
    return [expr {[llength $drivers] == 1 && [string match TIE* [[lindex $drivers 0] getName]]
        && [string match ${::spare_prefix}* [$net getName]] && ![llength [$net getBTerms]]}]
}
set stream [open $gaps]
set lines [split [string trimright [read $stream]] \n]
close $stream
set kept {}
set spare_clocks 0
set unclocked_head {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$}
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {![regexp $unclocked_head $line]} {
        lappend kept $line
        continue
    }
    set others {}
    while {$i + 1 < [llength $lines] && [string match " *" [lindex $lines $i+1]]} {
        incr i
        set pin [string trim [lindex $lines $i]]
        if {[tied_spare_clock $pin]} {
            incr spare_clocks
        } else {
            lappend others "  $pin"
        }
    }
    if {[llength $others]} {
        lappend kept "Warning: [llength $others] unclocked register/latch pins besides the tied spare flops." {*}$others
    }
}
set kept [lsearch -all -inline -not -exact $kept ""]
if {[llength $kept]} {
    error "$stage: the constraints leave gaps, listed in $gaps"
}
if {$spare_clocks} {
    puts "$stage: $spare_clocks tied clock pins of spare flops are unclocked, as they must be"
}

# Wire values
source $::env(PLATFORM_DIR)/setRC.tcl
