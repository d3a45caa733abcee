# Picture of the metal-only patch of release 1.2, drawn by OpenROAD from the patched DEF: the nets
# that the patch stage rerouted are highlighted in green and the spare cells it put in service in
# orange, over the cells and wires of the region around the sequencer and the crossing.
# Highlighting needs the GUI, so this runs in 'openroad -gui' on the offscreen platform.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The patch stage's report names both lists.
set report [open $::env(PICTURE_REPORT)]
set cells {}
set nets {}
while {[gets $report line] >= 0} {
    regexp {^spare cells in service \d+: (.*)$} $line -> cells
    regexp {^nets rerouted \d+: (.*)$} $line -> nets
}
close $report
if {![llength $cells] || ![llength $nets]} {
    error "halt_picture: $::env(PICTURE_REPORT) names no spare cell in service or no rerouted net"
}
foreach net $nets {
    select -type Net -name $net -highlight 0
}
foreach cell $cells {
    select -type Inst -name $cell -highlight 4
}

# The 21 DRC windows with changed wiring span x 125.8 to 164.5 um and y 47.5 to 114.0 um; the
# picture shows them with about 10 um around.
save_image -width 1200 -area {115 40 175 120} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(PICTURE_PNG)
exit
