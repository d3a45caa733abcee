# Power grid of M1 and M2 rails, M5 and M6 straps, and M7 straps as the block's supply pins

source flow/settings.tcl
set stage power_grid
set stage_input 4_taps
source flow/open_stage.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 break the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAM grids
# The straps over a macro are laid from its west side in any orientation. On a mirrored SRAM, whose
# pins are then on the east, the last strap fell on the ends of the M4 supply bars beside the pins,
# and its via pad stood 24 nm from the router's wire into the next pin. So each orientation of each
# SRAM gets a grid of its own, and a mirrored one gets the pattern mirrored, 0.66 um from the pin
# edge as on the others.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set sram_kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} continue
    dict set sram_kinds [list [$master getName] [$inst getOrient]] [expr {double([$master getWidth]) / $micron}]
}
set half_pitch [expr {[dict get $sram_m5_strap pitch] / 2.0}]
dict for {kind width} $sram_kinds {
    lassign $kind cell orient
    set name sram_${cell}_$orient
    set offset [dict get $sram_m5_strap offset]
    if {$orient eq "MY"} {
        set offset [expr {fmod($width - $offset, $half_pitch)}]
        set netpair [expr {round(($width - [dict get $sram_m5_strap offset] - $offset) / $half_pitch) % 2}]
        if {$netpair} {
            error "power_grid: the mirrored straps over $cell would start with the other net"
        }
    } elseif {$orient ne "R0"} {
        error "power_grid: no strap pattern for $cell in orientation $orient"
    }
    define_pdn_grid -name $name -macro -cells [list ^$cell\$] -orient $orient -voltage_domains CORE
    add_pdn_stripe -grid $name -layer M5 -width [dict get $sram_m5_strap width] \
        -pitch [dict get $sram_m5_strap pitch] -offset $offset
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M6}

    # Dense M6 over the small SRAMs
    # The bitmap SRAM and the program store sit at the north edge between the bank channels, where
    # the sparse M6 straps left the program store 0.52% below VDD. Dense M6 straps over them carry
    # the current up to the M7 pins, and no crossing bus runs there.
    if {[string match fakeram7_* $cell]} {
        add_pdn_stripe -grid $name -layer M6 -width [dict get $small_sram_m6_strap width] \
            -pitch [dict get $small_sram_m6_strap pitch] -offset [dict get $small_sram_m6_strap offset]
        add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
    }
}

pdngen

# Supply pins
# The grid also makes pin shapes where rails and straps reach the die edge. Only the M7 straps are
# the block's supply pins, which the chip's M8 straps land on, so each pin keeps its M7 shapes alone.
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        set kept {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M7"} {
                    lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $kept {
            odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus FIRM
    }
}

# Supply check
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "power_grid: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
foreach net {VDD VSS} {
    file delete $layout_dir/reports/$net.grid.rpt
    check_power_grid -net $net -floorplanning -error_file $layout_dir/reports/$net.grid.rpt
}

write_db $layout_dir/5_power_grid.odb
