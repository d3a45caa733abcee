# A copy of the scan stitch stage's input with one fault, for the stage to stop on

read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Flops
set ordinary {}
set spares {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        lappend spares [$inst getName]
    } else {
        lappend ordinary $inst
    }
}
if {![llength $spares]} {
    error "damage_database: no spare flop in $::env(DAMAGE_INPUT)"
}
set flop [lindex $ordinary [expr {[llength $ordinary] / 2}]]
set spare [$block findInst [lindex [lsort $spares] 0]]

# Spares are kept from optimization, which also bars edits here.
$spare setDoNotTouch 0
foreach iterm [$spare getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}

# Damage
# An ordinary flop off the clock stops the stage while it reads its constraints, which list its clock
# pin as unclocked, or else at the stage's own count of flops by clock. Either names the flop.
switch $::env(DAMAGE) {
    tied {
        # An ordinary flop tied like a spare, without the spare name
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] damage_tie]
        set net [odb::dbNet_create $block damage_tie]
        [$tie findITerm L] connect $net
        $tie setLocation {*}[$flop getLocation]
        $tie setPlacementStatus PLACED
        foreach pin {CLK SE SI D} {
            [$flop findITerm $pin] disconnect
            [$flop findITerm $pin] connect $net
        }
        puts "damage_database: expect On neither: [$flop getName]"
        puts "damage_database: expect [string map {\\ {}} [$flop getName]]/CLK"
    }
    clock {
        [$flop findITerm CLK] disconnect
        puts "damage_database: expect On neither: [$flop getName]"
        puts "damage_database: expect [string map {\\ {}} [$flop getName]]/CLK"
    }
    spare_output {
        set net [odb::dbNet_create $block damage_spare_qn]
        [$spare findITerm QN] connect $net
        puts "damage_database: expect [$spare getName]/QN drives net damage_spare_qn"
    }
    spare_clock {
        set clock [[$flop findITerm CLK] getNet]
        [$spare findITerm CLK] disconnect
        [$spare findITerm CLK] connect $clock
        puts "damage_database: expect [$spare getName]/CLK is on net [$clock getName], which no tie cell drives"
    }
    default {
        error "damage_database: no fault $::env(DAMAGE)"
    }
}

write_db $::env(DAMAGE_OUTPUT)
