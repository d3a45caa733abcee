# Parasitics of the final layout for its timing views and the hand-off set, extracted by OpenROAD
# from the final DEF
#
# The router's own extraction gave 8% more capacitance in all than sign-off's reading of the same
# DEF, and 9 ps less setup slack at SS (run record "Release 1.0.1"), so the views and the hand-off
# set take this extraction, whose parasitics equal sign-off's.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(PARASITICS_DEF)

# The kit's technology LEF gives its cuts no resistance. They take the kit's own via resistances
# from its setRC.tcl, in kilohms there and in ohms here.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts {}
foreach line [split [read $rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        lappend cuts $layer
    }
}
close $rc
if {[lsort $cuts] ne {V1 V2 V3 V4 V5 V6 V7 V8}} {
    error "parasitics: the kit's setRC.tcl gave via resistances for {$cuts}, not V1 to V8"
}

# One set of extraction rules serves every corner.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(PARASITICS_SPEF)
