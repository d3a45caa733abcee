# Timing of the hand-off set alone, one mode at one corner: the netlist, the parasitics and the SDC
# of the hand-off folder, with the kit's LEF and Liberty of the standard cells and the SRAMs

set dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set name [string tolower $corner]

# Every file but the kit's comes from the hand-off folder.
foreach lib [concat $::env(${corner}_LIBS) $::env(SRAM_LIBS)] {
    if {[string match */build/* [file normalize $lib]]} {
        error "handoff_timing: $lib is not a file of the kit"
    }
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
    if {[string match */build/* [file normalize $lef]]} {
        error "handoff_timing: $lef is not a file of the kit"
    }
    read_lef $lef
}
read_verilog $dir/vxu.v
link_design vxu
read_spef $dir/vxu_$name.spef
read_sdc $dir/vxu_$mode.sdc
# A timer's own settings, for a comparison of two timers on the same set (make compact_handoff_timing_one_by_one)
if {[info exists ::env(HANDOFF_TIMER_SETTINGS)] && $::env(HANDOFF_TIMER_SETTINGS) ne ""} {
    source $::env(HANDOFF_TIMER_SETTINGS)
}
foreach clock {clk ring_clk} {
    if {![get_property [get_clocks $clock] is_propagated]} {
        error "handoff_timing: the hand-off SDC leaves $clock ideal"
    }
}

# Every port but the clocks and those that the mode holds constant has a budget of each kind: an
# input starts, and an output ends, a path of the setup check and one of the hold check.
proc constant {port} {
    expr {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}}
}
set unconstrained {}
set constants {}
foreach port [all_inputs -no_clocks] {
    if {[constant $port]} { lappend constants [get_full_name $port]; continue }
    foreach delay {max min} {
        if {![llength [find_timing_paths -from $port -path_delay $delay]]} {
            lappend unconstrained [list [get_full_name $port] [dict get {max setup min hold} $delay]]
        }
    }
}
foreach port [all_outputs] {
    if {[constant $port]} { lappend constants [get_full_name $port]; continue }
    foreach delay {max min} {
        if {![llength [find_timing_paths -to $port -path_delay $delay]]} {
            lappend unconstrained [list [get_full_name $port] [dict get {max setup min hold} $delay]]
        }
    }
}
puts "handoff_timing: held constant in $mode: [join $constants { }]"

set setup [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]]}]
set hold [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]]}]
set out [open $::env(HANDOFF_TABLE) w]
puts $out "mode\tcorner\tsetup_ps\thold_ps\tmissing_budgets"
puts $out [format "%s\t%s\t%.3f\t%.3f\t%d" $mode $corner $setup $hold [llength $unconstrained]]
foreach item $unconstrained {
    puts $out "missing\t[join $item \t]"
}
close $out
# The worst setup path through one pin, with slew, load and the delay of every wire and cell on it
if {[info exists ::env(HANDOFF_PATH_THROUGH)] && $::env(HANDOFF_PATH_THROUGH) ne ""} {
    set through [get_pins $::env(HANDOFF_PATH_THROUGH)]
    if {![llength $through]} {
        error "handoff_timing: no pin $::env(HANDOFF_PATH_THROUGH)"
    }
    report_checks -path_delay max -through $through -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $::env(HANDOFF_PATH_REPORT)
}
puts [format "handoff_timing: %s %s worst setup %.3f ps, worst hold %.3f ps, %d port budgets missing" \
    $mode $corner $setup $hold [llength $unconstrained]]
