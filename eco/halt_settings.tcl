# Layout settings of the halt-on-overflow block, sourced after flow/settings.tcl

# Placement density with which this layout was closed
set place_density 0.62
