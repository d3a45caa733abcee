# Spare cells for metal-only changes, placed after global placement
#
# Islands of twelve spare cells stand on a grid over the standard-cell area, with extra islands
# beside the sequencer, the ring crossing and the CONFIG registers, where a late control change
# lands. Each island holds two inverters, two NAND2, two NOR2, an AOI21, an OAI21, an XOR2, a
# buffer and two scan flops, and two tie cells: one holds every input of the island's gates low, the
# other the flops' data, scan input, scan enable and clock. Outputs stay open. The gates and tie
# cells are kept from optimization; the flops are not, since the tree builder stops on a kept flop.
# Every spare instance and net starts with the prefix below: the tie cells are ..._tie_flops and
# ..._tie_gates, and their nets ..._low_flops and ..._low_gates. The scan stitch stage leaves the
# spare flops off the chains, and the tree builder never reaches them.

source flow/settings.tcl
set stage spares
set stage_input 7_global_place
source flow/open_stage.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Masters, their pins and the island's rows
# A patch signal may have to reach the next island, about 20 um away, so the island's drivers are
# of drive 1 or more: INVx2 and BUFx4 for the longer wires, the x1 gates for local logic, and the
# scan flop of the design's own size.
set island_cells {
    flop0 SDFHx1 flops  flop1 SDFHx1 flops
    inv0 INVx2 gates    inv1 INVx2 gates    nand0 NAND2x1 gates  nand1 NAND2x1 gates
    nor0 NOR2x1 gates   nor1 NOR2x1 gates   aoi0 AOI21x1 gates   oai0 OAI21x1 gates
    xor0 XOR2x1 gates   buf0 BUFx4 gates
}
set flavour [lindex [split [lindex $::env(VT) 0] V] 0]
proc master_of {name} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::flavour]
    if {$master eq "NULL"} {
        error "spares: the kit has no ${name}_ASAP7_75t_$::flavour"
    }
    return $master
}
set tie_master [master_of TIELOx1]

# Standard-cell area
# Islands keep 2 um from the outline and from every macro's halo, and stay out of the pin channels
# between macros, which hold the banks' port registers and carry the crossbars' wires.
set die [$block getDieArea]
set die_box [list [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] \
    [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]
set keep_out {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($micron)}}]
    lappend macros $edges
    lassign $edges x1 y1 x2 y2
    set margin [expr {$macro_halo + 2.0}]
    lappend keep_out [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
set macros [lsort -real -index 0 $macros]
for {set i 1} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros [expr {$i - 1}]] wx1 wy1 wx2 wy2
    lassign [lindex $macros $i] ex1 ey1 ex2 ey2
    if {$ex1 - $wx2 < 1.0} continue
    # A pin channel, from below its longer wall to the north edge, since the pins of that wall reach down
    # to its end
    lappend keep_out [list $wx2 [expr {min($wy1, $ey1) - $mouth_depth - 2.0}] $ex1 [lindex $die_box 3]]
}
proc kept_out {x y} {
    lassign $::die_box dx1 dy1 dx2 dy2
    if {$x < $dx1 + 2.0 || $y < $dy1 + 2.0 || $x > $dx2 - 2.0 - $::island_width || $y > $dy2 - 2.0} {
        return 1
    }
    foreach box $::keep_out {
        lassign $box x1 y1 x2 y2
        if {$x + $::island_width > $x1 && $x < $x2 && $y + 2 * $::row_height > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

# Rows
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($micron)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($micron)}]
set island_width 0.0
foreach {key name row} $island_cells {
    if {$row eq "gates"} {
        set island_width [expr {$island_width + [[master_of $name] getWidth] / double($micron)}]
    }
}

# Grid islands
set islands {}
set pitch $spare_pitch
for {set y [expr {[lindex $die_box 1] + $pitch / 2}]} {$y < [lindex $die_box 3]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[lindex $die_box 0] + $pitch / 2}]} {$x < [lindex $die_box 2]} {set x [expr {$x + $pitch}]} {
        if {![kept_out $x $y]} {
            lappend islands [list $x $y grid]
        }
    }
}
set grid_islands [llength $islands]

# Extra islands beside the control logic, at the mean place of its registers after global placement
proc registers_like {patterns} {
    set points {}
    foreach inst [$::block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend points [$inst getLocation]
                break
            }
        }
    }
    if {![llength $points]} {
        error "spares: no register matches $patterns"
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]) / $::micron}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]) / $::micron}]
    return [list $x $y [llength $points]]
}
foreach {role patterns offsets} $spare_extras {
    lassign [registers_like $patterns] x y count
    puts [format "spares: %d registers of the %s around (%.1f, %.1f)" $count $role $x $y]
    foreach {dx dy} $offsets {
        lappend islands [list [expr {$x + $dx}] [expr {$y + $dy}] $role]
    }
}

# Instances
# The cells of an island stand in two rows from the island's point, the flops and tie cells in the
# lower, the gates in the upper; detailed placement legalizes them with the rest.
proc snap {value step} { expr {round($value / $step) * $step} }
set number 0
set counts {}
file mkdir $layout_dir/reports
set table [open $layout_dir/reports/spare_islands.tsv w]
puts $table "island\trole\tx_um\ty_um"
foreach island $islands {
    lassign $island x y role
    set prefix [format "${spare_prefix}%02d_" $number]
    puts $table [format "%s\t%s\t%.3f\t%.3f" $prefix $role $x $y]
    set x [snap $x $site_width]
    set y [snap $y [expr {2 * $row_height}]]
    set ties {}
    foreach row {flops gates} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}tie_$row]
        set net [odb::dbNet_create $block ${prefix}low_$row]
        [$tie findITerm L] connect $net
        dict set ties $row $net
        $tie setDoNotTouch 1
        dict incr counts TIELOx1
    }
    set cursor [dict create flops $x gates $x]
    dict set cursor flops [expr {$x + 2 * [$tie_master getWidth] / double($micron)}]
    [$block findInst ${prefix}tie_flops] setLocation [expr {int($x * $micron)}] [expr {int($y * $micron)}]
    [$block findInst ${prefix}tie_gates] setLocation \
        [expr {int(($x + [$tie_master getWidth] / double($micron)) * $micron)}] [expr {int($y * $micron)}]
    foreach {key name row} $island_cells {
        set master [master_of $name]
        set inst [odb::dbInst_create $block $master $prefix$key]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} {
                [$inst findITerm [$mterm getName]] connect [dict get $ties $row]
            }
        }
        set row_y [expr {$row eq "flops" ? $y : $y + $row_height}]
        $inst setLocation [expr {int([dict get $cursor $row] * $micron)}] [expr {int($row_y * $micron)}]
        $inst setPlacementStatus PLACED
        dict set cursor $row [expr {[dict get $cursor $row] + [$master getWidth] / double($micron)}]
        if {$row eq "gates"} {
            $inst setDoNotTouch 1
        }
        dict incr counts $name
    }
    foreach row {flops gates} {
        [$block findInst ${prefix}tie_$row] setPlacementStatus PLACED
    }
    incr number
}
close $table
global_connect

# Report
set spare_cells 0
dict for {name count} $counts {
    if {$name ne "TIELOx1"} {
        incr spare_cells $count
    }
}
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        incr cells
    }
}
file mkdir $layout_dir/reports
set report [open $layout_dir/reports/spares.rpt w]
puts $report [format "islands %d (%d on the %.1f um grid, %d beside the control logic)" \
    [llength $islands] $grid_islands $pitch [expr {[llength $islands] - $grid_islands}]]
puts $report [format "spare_cells %d of %d cells without taps (%.2f%%), and %d tie cells" $spare_cells \
    $cells [expr {100.0 * $spare_cells / $cells}] [dict get $counts TIELOx1]]
dict for {name count} $counts {
    puts $report "cells $name $count"
}
close $report
puts [exec cat $layout_dir/reports/spares.rpt]

write_db $layout_dir/7a_spares.odb
