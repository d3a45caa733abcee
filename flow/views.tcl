# Hand-off views of the routed block, one corner per session

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set name [string tolower $corner]

# Libraries of one corner
# The SRAMs have a typical view only, which serves at every corner.
foreach lib [concat $::env(${corner}_LIBS) $::env(SRAM_LIBS)] {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Constraints
# The view SDC has no set_driving_cell, since the model writer would count the clock driver into
# every arc. It is read before the tree counts as built, so that port delays start at the clock edge.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# They come from the extraction of the final layout in flow/parasitics.tcl, whose rules serve every
# corner, and are copied as this corner's SPEF of the hand-off set.
read_spef $::env(VIEWS_SPEF)

# Block OCV at the inputs
# At the chain, the chain's own derate reaches the model's arcs but not its setup and hold
# constraints. So the model is written without the derates, which it would otherwise carry into its
# arcs as well, and each input's constraints get the difference between its worst slack with and
# without the derates.
proc input_slacks {} {
    set slacks {}
    foreach port [all_inputs -no_clocks] {
        foreach delay {max min} {
            foreach edge {rise fall} {
                set path [find_timing_paths -${edge}_from $port -path_delay $delay]
                if {[llength $path]} {
                    dict set slacks [get_full_name $port] $delay $edge [get_property $path slack]
                }
            }
        }
    }
    return $slacks
}
set derated [input_slacks]
unset_timing_derate
set plain [input_slacks]

# The addition is taken for a rising and a falling input apart, since the two can reach different
# registers over paths of different length: one addition for both once made a falling input's
# constraint 12.7 ps too tight (run record "Spare cells").
set report [open $views_dir/vxu_$name.ocv.rpt w]
puts $report [format "%-24s %10s %10s %10s %10s" input setup_rise setup_fall hold_rise hold_fall]
set ocv {}
dict for {port slacks} $plain {
    set line [format %-24s $port]
    foreach delay {max min} kind {setup hold} {
        foreach edge {rise fall} {
            if {![dict exists $slacks $delay $edge]} {
                append line [format " %10s" -]
                continue
            }
            set addition [expr {[dict get $slacks $delay $edge] - [dict get $derated $port $delay $edge]}]
            if {$addition < -0.01} {
                error "views: $port has more $kind slack with the derates than without ($edge)"
            }
            dict set ocv $port $kind $edge $addition
            append line [format " %10.2f" $addition]
        }
    }
    puts $report $line
}
close $report

# Timing model
# The plain model stays beside the view, as a view without the OCV addition for the flat-timing test.
write_timing_model -library_name vxu_$name $views_dir/vxu_${name}_plain.lib

# OCV added to the model
# Every number of a setup or hold table of an input gets that input's addition for the same
# transition: rise_constraint for a rising input, fall_constraint for a falling one.
proc add_to_values {head numbers tail addition} {
    set shifted [lmap value [split $numbers ,] {format %.2f [expr {$value + $addition}]}]
    return $head[join $shifted ,]$tail
}
set model [open $views_dir/vxu_${name}_plain.lib]
set lib [open $views_dir/vxu_$name.lib w]
set pin {}
set kind {}
set edge {}
set changed 0
while {[gets $model line] >= 0} {
    if {[regexp {^\s*(pin|bus|timing)\(} $line]} {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        set kind {}
        set edge {}
    }
    regexp {^\s*timing_type : (setup|hold)_(rising|falling);} $line -> kind
    regexp {^\s*(rise|fall)_constraint\(} $line -> edge
    if {$kind ne {} && [regexp {^(\s*(?:values\()?")([-+0-9.eE,]+)(".*)$} $line -> head numbers tail]} {
        if {$edge eq {}} {
            error "views: a $kind table of $pin stands outside a rise or fall constraint"
        }
        if {[dict exists $ocv $pin $kind $edge]} {
            set line [add_to_values $head $numbers $tail [dict get $ocv $pin $kind $edge]]
            incr changed
        }
    }
    puts $lib $line
}
close $model
close $lib
if {!$changed && [dict size $ocv]} {
    error "views: no setup or hold table of the model took the inputs' OCV"
}
puts "views: OCV added to $changed table rows of vxu_$name.lib"

# Abstract views
# They are the same at every corner, so the slow session writes them.
if {$corner ne "SS"} {
    exit
}

# LEF abstract
# The obstructions cover every used layer whole, so that nothing of the chain is routed over a stage.
# They reach past the south and north edges as far as the implants of the edge rows, and a wire into
# a south pin then touches them, so we clip them to the outline.
write_abstract_lef -bloat_occupied_layers $views_dir/vxu_unclipped.lef
set width [expr {double([[$block getDieArea] xMax]) / $micron}]
set height [expr {double([[$block getDieArea] yMax]) / $micron}]
set unclipped [open $views_dir/vxu_unclipped.lef]
set lef [open $views_dir/vxu.lef w]
set in_obstructions 0
while {[gets $unclipped line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line -> head x1 y1 x2 y2 tail]} {
        set line [format "%s%g %g %g %g%s" $head [expr {max($x1, 0)}] [expr {max($y1, 0)}] \
            [expr {min($x2, $width)}] [expr {min($y2, $height)}] $tail]
    }
    puts $lef $line
}
close $unclipped
close $lef
file delete $views_dir/vxu_unclipped.lef

# Netlist without physical cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views_dir/vxu.v

# Pin map
# Offsets are those of the pin centre, from the south end of a west or east edge and from the west
# end of the south edge.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set offset [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set offset [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set offset [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set offset [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    } else {
        error "views: [$bterm getName] is on no edge"
    }
    dict set pins [$bterm getName] [list [string tolower [$bterm getIoType]] $layer $edge $offset]
}
set map [open $views_dir/vxu_pins.csv w]
puts $map "pin,direction,layer,edge,offset_um"
foreach pin [lsort -dictionary [dict keys $pins]] {
    lassign [dict get $pins $pin] direction layer edge offset
    puts $map [format "%s,%s,%s,%s,%.3f" $pin $direction $layer $edge $offset]
}
close $map

# Twins
# An instance's east pins meet its east neighbour's west pins only at equal offsets and layers.
foreach {west_prefix east_prefix} {s_axis_ m_axis_ ring_in_ ring_out_} {
    dict for {pin place} $pins {
        if {[string first $west_prefix $pin] != 0} continue
        set twin $east_prefix[string range $pin [string length $west_prefix] end]
        if {![dict exists $pins $twin]} {
            error "views: $pin has no twin $twin"
        }
        lassign $place - layer edge offset
        lassign [dict get $pins $twin] - twin_layer twin_edge twin_offset
        if {$edge ne "west" || $twin_edge ne "east" || $layer ne $twin_layer
            || abs($offset - $twin_offset) > 1e-4} {
            error "views: $pin ($edge $layer $offset) and $twin ($twin_edge $twin_layer $twin_offset) do not meet"
        }
    }
}
