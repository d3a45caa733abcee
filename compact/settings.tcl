# Layout settings of the compact outline, sourced after flow/settings.tcl

# Floorplan stage
# The chip's floorplan gives this derivative 207.36 um west to east (twelve units of 17.28 um, each
# three of the chip's M9 pitches and 320 sites; the base is fourteen) by the base's 142.56 um. The
# outline replaces the specification's aspect of 1.7 and utilization of 53% for this level: the
# aspect is 1.455, and the utilization is the base's placed area over this core, about 62.6%.
set outline compact
set die_width 207.36
set aspect_target 1.455
set utilization_target 0.626

# Macro stage
# The program store stands under the bitmap SRAM in one column at the north centre, at the column's
# east side with its pins on the channel to the east, 2.16 um (two halos) under the bitmap SRAM, so
# that its M4 pins lie on the M4 tracks. The outer SRAMs stand one halo in from the west and east
# edges, so that SRAMs of two abutted instances stand two halos apart.
set macro_row {
    bank0 MY  channel -  bank2 R0  bank4 MY  channel -  bitmap R0
    channel -  bank5 R0  bank3 MY  channel -  bank1 R0
}
# Macros stacked under another: key, orientation, the macro above, the side of it that they are
# flush with, and their origin's height
set macro_stacked {
    program MY bitmap east 72.00
}
set macro_edge_gap $macro_halo

# Spare stage
# The rule of release 1.1 is a share of about 1.5% of the placed cells. The base's grid of 15.5 um
# gives about 1.1% in this outline, so the islands stand closer.
set spare_pitch 13.5

# ECO stage
# Hold repair at global routing put a hold buffer on rst_n's own net, ahead of the reset's four
# branches, which the chain then charges against rst_n's setup budget (-23.6 ps at SS timed flat).
# The routed block keeps +33 ps of hold at FF on rst_n with it, about 17 ps more than it needs, so
# the ECO stage takes it out.
set eco_unbuffer_ports {rst_n}

# Placement density with which this layout was closed
set place_density 0.62
