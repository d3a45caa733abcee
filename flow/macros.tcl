# Macros along the north edge, with their halos and channel blockages

source flow/settings.tcl
set stage macros
set stage_input 1_floorplan
source flow/open_stage.tcl

# Macros by master and path
foreach {role master path} $macro_queries {
    foreach cell [get_cells -filter "ref_name == $master" *] {
        set name [get_full_name $cell]
        if {![regexp $path $name -> index]} {
            error "macros: $name is a $master outside $path"
        }
        set key $role$index
        if {[info exists macro($key)]} {
            error "macros: $macro($key) and $name both stand for $key"
        }
        set macro($key) $name
    }
}
foreach key {bank0 bank1 bank2 bank3 bank4 bank5 bitmap program} {
    if {![info exists macro($key)]} {
        error "macros: no instance stands for $key"
    }
}

# Channel width
# The macros stand side by side from the west edge to the east edge, and the four pin channels
# share what is left, in whole sites, once the gaps at both edges are set aside. The last channel
# takes the remainder so that bank 1 stands that gap from the east edge.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $micron}]
set macro_width 0.0
set channels 0
set tail 0.0
foreach {key orientation} $macro_row {
    if {$key eq "channel"} {
        incr channels
        set tail 0.0
        continue
    }
    set width [expr {double([[[$block findInst $macro($key)] getMaster] getWidth]) / $micron}]
    set macro_width [expr {$macro_width + $width}]
    set tail [expr {$tail + $width}]
}
set channel [expr {floor(($die_width - 2 * $macro_edge_gap - $macro_width) / $channels / $site_width) * $site_width}]
if {$channel < $minimum_channel} {
    error "macros: channels of [format %.2f $channel] um are under $minimum_channel um"
}

# Placement along the north edge
set x $macro_edge_gap
set seen 0
foreach {key orientation} $macro_row {
    if {$key eq "channel"} {
        incr seen
        set x [expr {$seen < $channels ? $x + $channel : $die_width - $macro_edge_gap - $tail}]
        continue
    }
    set inst [$block findInst $macro($key)]
    set width [expr {double([[$inst getMaster] getWidth]) / $micron}]
    set height [expr {double([[$inst getMaster] getHeight]) / $micron}]
    place_macro -macro_name $macro($key) -orientation $orientation -exact \
        -location [list [format %.3f $x] [format %.3f [expr {$die_height - $height}]]]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
}

# Stacked macros
# A macro stacked under one of the row is flush with that macro's west or east side, at its set height.
set stacked {}
foreach {key orientation above side y} $macro_stacked {
    if {$side ni {west east}} {
        error "macros: $key is stacked on side $side of $above, not west or east"
    }
    set above_box [[$block findInst $macro($above)] getBBox]
    set inst [$block findInst $macro($key)]
    set width [expr {double([[$inst getMaster] getWidth]) / $micron}]
    set x [expr {$side eq "west" ? double([$above_box xMin]) / $micron : double([$above_box xMax]) / $micron - $width}]
    place_macro -macro_name $macro($key) -orientation $orientation -exact \
        -location [list [format %.3f $x] [format %.3f $y]]
    $inst setPlacementStatus FIRM
    dict set stacked $key [list $above $side]
}

# Lowest edge of a macro of the row on the side that faces a channel, with what is stacked under it
proc wall_bottom {key side} {
    set bottom [[[$::block findInst $::macro($key)] getBBox] yMin]
    dict for {other place} $::stacked {
        if {$place eq [list $key $side]} {
            set bottom [expr {min($bottom, [[[$::block findInst $::macro($other)] getBBox] yMin])}]
        }
    }
    return $bottom
}

# Row halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channel mouths
# Each pin channel opens to the south where its shorter wall ends. The placer heaps cells there,
# and every wire of both macros leaves through that mouth, so we keep its lowest rows soft blocked.
for {set i 0} {$i < [llength $macro_row]} {incr i 2} {
    if {[lindex $macro_row $i] ne "channel"} continue
    set west [$block findInst $macro([lindex $macro_row [expr {$i - 2}]])]
    set east [$block findInst $macro([lindex $macro_row [expr {$i + 2}]])]
    set x1 [expr {double([[$west getBBox] xMax]) / $micron + $macro_halo}]
    set x2 [expr {double([[$east getBBox] xMin]) / $micron - $macro_halo}]
    set y1 [expr {double(max([wall_bottom [lindex $macro_row [expr {$i - 2}]] east],
        [wall_bottom [lindex $macro_row [expr {$i + 2}]] west])) / $micron}]
    create_blockage -soft -region [list $x1 $y1 $x2 [expr {$y1 + $mouth_depth}]]
}

# Bank port regions
# The address, enable and write-data registers of each bank go into the channel that its pins
# face, so that they reach the SRAM over a short wire in the cycle of the access.
set channel_number 0
for {set i 0} {$i < [llength $macro_row]} {incr i 2} {
    if {[lindex $macro_row $i] ne "channel"} continue
    set name channel_[incr channel_number]
    set walls [list [lindex $macro_row [expr {$i - 2}]] [lindex $macro_row [expr {$i + 2}]]]
    set west [[$block findInst $macro([lindex $walls 0])] getBBox]
    set east [[$block findInst $macro([lindex $walls 1])] getBBox]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set bottom [expr {max([wall_bottom [lindex $walls 0] east], [wall_bottom [lindex $walls 1] west])}]
    odb::dbBox_create $region [expr {[$west xMax] + int($macro_halo * $micron)}] \
        [expr {$bottom + int($mouth_depth * $micron)}] \
        [expr {[$east xMin] - int($macro_halo * $micron)}] [$west yMax]
    set group [odb::dbGroup_create $region $name]
    foreach key $walls {
        if {![string match bank* $key]} continue
        regexp {^(.*?bank_port[^.]*\.)} [[$block findInst $macro($key)] getName] -> prefix
        foreach inst [$block getInsts] {
            if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
                $group addInst $inst
            }
        }
    }
    puts "macros: [llength [$group getInsts]] port cells of [join $walls { and }] go into their channel"
}

# Placement legality
set tech [ord::get_db_tech]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_first [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_first}]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set placed {}
foreach key [array names macro] {
    set inst [$block findInst $macro($key)]
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "macros: $key lies outside the die"
    }
    if {[dict exists $stacked $key]} {
        lassign [dict get $stacked $key] above side
        set above_box [[$block findInst $macro($above)] getBBox]
        if {[$box yMax] + 2 * int(round($macro_halo * $micron)) > [$above_box yMin]} {
            error "macros: $key stands less than two halos under $above"
        }
        if {($side eq "west" && [$box xMin] != [$above_box xMin])
            || ($side eq "east" && [$box xMax] != [$above_box xMax])} {
            error "macros: $key is not flush with the $side side of $above"
        }
    } elseif {[$box yMax] != [$die yMax]} {
        error "macros: $key is not flush with the north edge"
    }
    if {[$box yMin] < $south_band * $micron} {
        error "macros: $key reaches into the south band"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macros: $key is off the manufacturing grid"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        foreach shape [$iterm getGeometries] {
            lassign $shape layer pin_box
            if {[$layer getName] ne "M4"} continue
            set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            if {($centre - $m4_first) % $m4_pitch} {
                error "macros: pin [$iterm getName] of $key is off the M4 tracks"
            }
        }
    }
    foreach other $placed {
        set other_box [[$block findInst $macro($other)] getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros: $key overlaps $other"
        }
    }
    lappend placed $key
}

# Macro report
set report [open $layout_dir/reports/macros.rpt w]
puts $report "channel_um [format %.3f $channel]"
foreach key [lsort [array names macro]] {
    set inst [$block findInst $macro($key)]
    set box [$inst getBBox]
    puts $report [format "%-8s %-40s %-3s %9.3f %9.3f %9.3f %9.3f" $key $macro($key) [$inst getOrient] \
        [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
        [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
}
close $report

write_db $layout_dir/2_macros.odb
