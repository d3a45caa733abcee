# Global-route usage and capacity of every gcell and routing layer, with the macro outlines, for the
# congestion picture (scripts/congestion_picture.py). MAP_STAGE names the database: a placed design
# is routed here as for its congestion report, a globally routed one is read as it stands.

source flow/settings.tcl
set stage congestion_map
set stage_input $::env(MAP_STAGE)
source flow/open_stage.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
if {$stage_input eq "9_detail_place"} {
    set_routing_layers -signal $signal_layers -clock $signal_layers
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    global_route -allow_congestion
}
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set layers [lmap level {2 3 4 5 6 7} {[ord::get_db_tech] findLayer M$level}]

set map [open $::env(MAP_FILE) w]
puts $map "die [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $map [format "macro %.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $micron}] \
        [expr {double([$box yMin]) / $micron}] [expr {double([$box xMax]) / $micron}] \
        [expr {double([$box yMax]) / $micron}]]
}
set used 0
for {set row 0} {$row < [llength $ys] - 1} {incr row} {
    for {set column 0} {$column < [llength $xs] - 1} {incr column} {
        set line [format "gcell %.3f %.3f %.3f %.3f" [expr {double([lindex $xs $column]) / $micron}] \
            [expr {double([lindex $ys $row]) / $micron}] [expr {double([lindex $xs [expr {$column + 1}]]) / $micron}] \
            [expr {double([lindex $ys [expr {$row + 1}]]) / $micron}]]
        foreach layer $layers {
            set usage [$grid getUsage $layer $column $row]
            append line " [$layer getName] $usage [$grid getCapacity $layer $column $row]"
            set used [expr {$used + $usage}]
        }
        puts $map $line
    }
}
close $map
# A map without usage would draw an empty die, so a database that holds no route is refused.
if {$used == 0} {
    error "congestion_map: $stage_input holds no global route usage"
}
