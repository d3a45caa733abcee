# Picture of the final placement without wires, drawn by OpenROAD from the final DEF, on which
# the spare islands are marked

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Wires would hide the cells, so only the cells and macros are drawn. scripts/spare_table.py then
# marks the islands on the picture.
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width 1200 \
    -area [list 0 0 [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]] \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Clock false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    $::env(PICTURE_PNG)
