# Reference pins of the hand-off constraints: the register clock pin that the port budgets count
# from, as the mode's constraints pick it at the final layout with the three corners loaded, which
# is the register whose arrival lies nearest the mean arrival at every corner at once

set corners {SS TT FF}
set table $::env(HANDOFF_TABLE)

# Libraries and parasitics of each corner, and the final netlist
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat $::env(${corner}_LIBS) $::env(SRAM_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design vxu
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_[string tolower $corner])
}

# The mode's constraints, with the tree built, as at sign-off. They set core and ring to the words
# that their set_input_delay and set_output_delay commands take.
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set out [open $table w]
puts $out "clock\treference_pin"
foreach {clock words} [list clk $core ring_clk $ring] {
    set at [lsearch -exact $words -reference_pin]
    if {[lindex $words 0] ne "-clock" || [get_name [get_clocks [lindex $words 1]]] ne $clock || $at < 0} {
        error "handoff_sdc: the constraints give $clock no reference pin (got: $words)"
    }
    set pin [lindex $words [expr {$at + 1}]]
    if {[llength [get_property $pin direction]] != 1 || [get_property $pin direction] ne "input"} {
        error "handoff_sdc: the reference of $clock is not a register clock pin"
    }
    puts $out "$clock\t[get_full_name $pin]"
    puts "handoff_sdc: $clock counts from [get_full_name $pin]"
}
close $out
