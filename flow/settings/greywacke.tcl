set design greywacke
set threads 8

# FLOORPLAN
# Four partitions in a 2 x 2 grid between a west and an east band, with a north band above
# the north row. The west band holds the ingress, the router and the configuration, the east
# band the drain merge, the ghost unit and the formatter. The horizontal channel carries the
# particle buses of the east column, and the north band the committed configuration that the
# ghost unit reads, which the channel could not take as well. With partitions of
# 110.97 x 111.24 um the die is 373.3 x 248.7 um, 1.50:1.
set core_margin 1.08
set west_band 40.0
set east_band 97.0
set north_band 12.0
set channel 12.0
set channel_max 12.0
set outline_ratio {1.4 1.6}        ;# width over height
set partitions {
    u_deposit0 {west north R0}
    u_deposit1 {east north R0}
    u_deposit2 {west south MX}
    u_deposit3 {east south MX}
}
set signal_layers M2-M7
set clock_layers M6-M7
# Global routing counts a quarter of each layer's tracks as taken, as the kit's own flow
# does, so that it and the routability-driven placer see what detailed routing can fill.
set route_adjustment 0.25

# PINS
# A later side's pattern wins. The chains of u_deposit0 and u_deposit2 (0 to 3 and 8 to 11)
# leave on the west edge.
set pin_sides {
    south {clk rst_n scan_en test_mode scan_in* scan_out*}
    west  {in_* scan_in\\[[0-3]\\] scan_out\\[[0-3]\\] scan_in\\[[89]\\] scan_out\\[[89]\\] scan_in\\[1[01]\\] scan_out\\[1[01]\\]}
    east  {out_*}
    north {s_axi_* axi_clk axi_rst_n}
}
set pin_layers_vertical M5
set pin_layers_horizontal M4
# Every port gets a buffer, as the partition's do: without them 88 ports met logic directly,
# which the sign-off's electrical check fails (run 94).
set port_buffer BUFx4_ASAP7_75t_L

# MACROS
# The ghost banks stand in two columns of two against the east core edge, north of the
# out_ pins, with their pins facing west and a channel of rows between the columns.
set ghost_bank_gap 10.0
set out_pin_span 60.0              ;# um of east edge, centred on the horizontal channel
set bank_halo {1.08 0.54}

# TAPS
set tap_distance 25

# POWER GRID
set rail_pitch 0.54
# The top's own cells stand in the bands and channels, so its M5 and M6 straps are half as
# dense as the partition's, which leaves the channels more tracks.
set strap_m5 {0.12 0.072 8.64}     ;# width, spacing, pitch
set strap_m6 {0.288 0.096 8.64}
set strap_m7 {0.544 0.544 8.64}
# M8 and M9 carry no signals. Their straps are 2 um wide, the deck's widest, with a rail every
# 4 um: a bump has a strap of its own rail through its middle both ways, and the partitions'
# current, which enters along each partition's centre line, reaches the bumps 8 to 12 um
# away. With 1.6 um straps every 20 um per rail the top dropped 4.38% on VSS (run 101).
set bump_mesh {2.0 8.0}           ;# width, pitch of each rail
set bump_mesh_phases {
    M8 GROUND 0.0
    M9 POWER 0.0
}                                  ;# first rail, its strap centres in die um modulo the pitch
set macro_strap_m5 {0.12 0.072 2.16}
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114

# SCAN
set scan_chains {clk {16 17 18} axi_clk {19}}
set scan_band 10.0
set scan_band_axis x                ;# bands run south to north
set sync_first_stages {u_core_reset_sync.first* u_drain_reset_sync.first* u_axi_reset_sync.first*}
set scan_enable scan_en

# PLACEMENT
set repair_utilization 94          ;# percent of the core; the partitions alone take 77%
set place_density 0.60
set place_seed 2

# REGIONS
# The east units fill a region across the east band that reaches down from the top of the
# ghost banks, sized to their synthesized cells at 40% beside the banks. The rest of the
# band is left to repair's buffers. The drain merge's closed-tile queue is popped there;
# the registers that land the router's pushes stay free, between the bands.
set east_units {u_ghost_formatter u_drain_merge}
set east_free {u_drain_merge.landed_* u_ghost_formatter.frame_*}
set east_region_density 0.32
# The committed configuration runs from the working configuration in the west band to the
# ghost unit's frame copy in the east band. Both ends are held at the north ends of their
# bands, so that its wires take the north band and leave the horizontal channel to the
# particle buses. Each entry: a region name, the band, and the cells' name patterns.
set config_regions {
    west_config west {u_working_config.*}
    east_config east {u_ghost_formatter.frame_*}
}
set config_region_density 0.40

# CORNERS
set timing_corners {SS FF}

# CLOCK TREE
# The trunk runs on M6 and M7, so estimates take M6's resistance. The tree is balanced
# against the partitions' insertion delay, which their timing views give.
set clock_wire_layer M6
# Only strong buffers: with BUFx4 and BUFx8 in the trunk the flops' arrivals spread 147 ps
# at SS on global routes against 22 ps on the tree's estimate, with these 65 ps.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30              ;# ps
set clock_trunk_width 2
# The trunk along the channels (flow/clock_trunk.tcl): its buffers, the longest way between
# two of them, and the delay cells that balance its branches, about one step each at SS.
set clock_trunk_port clk
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_reach 60.0         ;# um
set clock_trunk_delay_cell BUFx4_ASAP7_75t_L
set clock_trunk_step 27            ;# ps, a BUFx4 at SS
# Trunk nets of 350 um with one driver met the skew limit on estimates and spread the flops'
# arrivals over 380 ps once routed and extracted, so the tree is buffered at least this often.
set clock_buffer_distance 60.0     ;# um

# REPAIR FROM THE TREE ON
set setup_margin 10                ;# ps
set hold_margin 8                  ;# ps
set tree_repair_utilization 97     ;# percent of the core; the partitions take 77%
# The ECO's repair runs with these free of their case analysis, so that it sees the nets
# that they hold constant, which sign-off judges all the same.
set repair_free_ports {scan_en test_mode}

# ROUTING
set route_time_limit 2400          ;# seconds of detailed routing, after which violations are left
set fill_cells {
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# CLOCK GATES AND MATCHED CLOCKS
set clock_gate_cell ICGx4_ASAP7_75t_L
# axi_clk is matched at the register block to clk at the working configuration, which
# takes the committed set across.
set clock_match {axi_clk u_register_block.* u_working_config.*}
set clock_match_buffer BUFx4_ASAP7_75t_L
set clock_match_step 20            ;# ps, about one buffer at SS
