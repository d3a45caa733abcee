# The rule of the spare cells (flow/spares.tcl), which the scan stitch stage and the clock check hold
# them to: every input of a spare is on a net that a tie cell drives, every output is open, and the
# tie cells feed spares only and reach no port. Only instances whose names start with the prefix take
# the rule, but those in the list in_service, which a metal-only change has put to use and which
# count as ordinary cells. Returns the faults, one line each.
proc spare_rule_faults {block prefix {in_service {}}} {
    set used [dict create]
    foreach name $in_service {
        dict set used $name 1
    }
    set spare_faults {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match ${prefix}* $name] || [dict exists $used $name]} continue
        set tie [string match TIE* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin $name/[[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$tie && $net ne "NULL"} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![string match ${prefix}* [[$load getInst] getName]]} {
                        lappend spare_faults "$pin feeds [[$load getInst] getName], which is no spare"
                    }
                }
                if {[llength [$net getBTerms]]} {
                    lappend spare_faults "$pin reaches a port"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                lappend spare_faults "$pin drives net [$net getName] instead of being left open"
            } elseif {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    lappend spare_faults "$pin is on no net, not on a tie cell"
                    continue
                }
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                    lappend spare_faults "$pin is on net [$net getName], which no tie cell drives"
                }
            }
        }
    }
    return $spare_faults
}
