# Layout settings of the 1.2 GHz grade, sourced after flow/settings.tcl

# Macro stage
# The outer SRAMs stand one halo in from the west and east edges, so that no row is left between
# them and the edge, and the SRAMs of two abutted instances stand two halos apart.
set macro_edge_gap $macro_halo

# Placement density with which this layout was closed
set place_density 0.62
