# Layout settings by stage (um unless named otherwise)

set top vxu
set site asap7sc7p5t
set row_pair 0.54
# Cells never placed
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Floorplan stage
# The chip's M8 straps repeat every 4.32 um (eight row pairs, 54 M8 tracks) and its M9 straps every
# 5.76 um, which is our M7 strap pitch, so each M9 strap lands right above an M7 pin strap of its own
# net in every instance. The height is a whole number of 4.32 um and the width of 5.76 um.
set chip_m8_pitch 4.32
set chip_m9_pitch 5.76
# The outline that the specification's targets below are for; a derivative in another outline names
# its own, and the floorplan check holds each outline to the targets of its own section.
set outline base
set utilization_target 0.53
set utilization_tolerance 0.015
set aspect_target 1.7
set aspect_tolerance 0.02

# Area allowances
# These are shares of the synthesized cell area, on top of the scan swap's own growth. Buffers take
# the most, for hold at the fast corner on about 1,200 SRAM inputs and for timing repair.
set tap_allowance 0.015
set buffer_allowance 0.08
set clock_tree_allowance 0.02

# Outline size
# The first full synthesis gave 6,097 um2 of cells with 9,952 flops. The scan swap adds 726 um2 and
# the allowances 701 um2, so with 10,344 um2 of macros we plan for 17,868 um2, which asks for a core
# of 33,700 um2 at 53%. Of the outlines on the strap pitches within 2% of the aspect, 241.92 x 142.56
# um (aspect 1.697) comes nearest, at 51.8%. The next one down, 236.16 x 138.24 um, would give 54.7%.
set die_width 241.92
set die_height 142.56

# Macro stage
set macro_queries {
    bank    fakeram_256x128 {u_bank_port\[([0-9])\]}
    bitmap  fakeram7_64x256 {u_bitmap}
    program fakeram7_128x64 {u_sequencer}
}
# Macro row, west to east
set macro_row {
    bank0 MY  channel -  bank2 R0  bank4 MY  channel -  bitmap R0  program MY
    channel -  bank5 R0  bank3 MY  channel -  bank1 R0
}
set minimum_channel 15.0
set macro_halo 1.08
# Macros stacked under another one of the row; none in this block
set macro_stacked {}
# Gap between the outer macros and the west and east edges; flush in this block
set macro_edge_gap 0.0
set south_band 50.0
set mouth_depth 6.0

# Pin stage
set stream_layers {M4 M6}
set stream_pin_pitch {M4 0.240 M6 0.256}
set stream_pin_start 6.0
set south_layer M5
set south_pin_pitch 0.480
set pin_length 0.240
set signal_layers M2-M7

# Power grid stage
# M6 straps are sparse because M6 carries the crossing buses through the south band, so the SRAMs,
# which draw 6 mW each through their M4 bars, get wide M5 straps at half the pitch of the core's.
set rail_width 0.018
set m5_strap {width 0.216 pitch 2.88 offset 0.66}
set sram_m5_strap {width 0.408 pitch 1.44 offset 0.66}
set m6_strap {width 0.288 pitch 8.64 offset 1.44}
set small_sram_m6_strap {width 0.288 pitch 2.16 offset 0.72}
set m7_strap {width 0.544 pitch 5.76 offset 1.12}
set m6_m7_cut_pitch {0.34 0.08}

# Tap stage
# Below the kit's rule of 30 um from every cell to a tap along both of its wells.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_rule 30.0

# Spare stage
# Islands of spare cells on a grid of this pitch, and extra islands beside the control logic: by
# role, the patterns of the registers whose mean place they stand beside, and the offsets of each.
set spare_prefix spare_
set spare_pitch 15.5
set spare_extras {
    sequencer {u_sequencer.*} {-3.0 -2.16 3.0 2.16}
    crossing {u_ring.u_cdc.u_*_sync.* u_ring.u_cdc.write_request* u_ring.u_cdc.status_request* u_ring.u_cdc.request_seen*} {0.0 2.16}
    config {u_ring.u_cdc.stage* u_ring.u_cdc.run* u_ring.u_cdc.clear_errors* u_ring.u_cdc.readback_*} {0.0 -2.16}
}

# Scan stages
set scan_chains 8
set ring_chain 7
set scan_enable scan_en

# Placement and global routing
# The band's logic is spread enough to leave the crossing buses their M6 tracks.
set place_density 0.60
set place_seed 1
set routing_adjustment 0.25

# Clock tree stage
# Trunks run on M5 to M7 and are estimated with M5's resistance, about a third of the platform's value
# for clock wires. Leaf nets stay on the signal layers. The skew target leaves room under the
# specification's 80 ps for routing and extraction.
set clock_layers M5-M7
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_sram_buffer BUFx8_ASAP7_75t_L
set clock_cluster_size 24
set clock_skew_target 50
set clock_insertion_limit 350
set clock_skew_limit 80

# Repair after the tree
# Hold is repaired with a margin at the fast corner, where the abutted boundary and the SRAM inputs
# are at risk, because extracted wires and the other corner's repairs still move it a little.
# Setup is repaired up to 40 ps at SS, the floor that the block keeps from release 1.0 on. With
# the spare islands the lanes' multiplier paths came out at 31.8 ps in our timing without it.
set setup_margin 40
set hold_margin 15
# Input ports whose hold buffer, where the hold repair left one on the port's own net, the ECO
# stage takes out again; none in this block
set eco_unbuffer_ports {}
set port_buffer BUFx2_ASAP7_75t_SL

# Routing and fill
# Fill goes in ahead of detailed routing, so that the router sees the metal of the decap cells.
# Each threshold voltage has its own implant, so each gets its own fill cells.
set route_end_iteration 64
set fill_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# Speed grade
# A grade's layout names its own settings file, which changes some of the settings above.
if {[info exists ::env(LAYOUT_GRADE)] && $::env(LAYOUT_GRADE) ne ""} {
    source $::env(LAYOUT_GRADE)
}
