# Boomslang-ME top level layout settings

# Settings of the place-and-route tool itself
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

# Floorplan
# Partitions stand on a grid that is a multiple of the site width and of the
# M5 pitch, so that their pins fall on the top's M5 tracks. The channels take
# at least channel_width and grow to that grid.
set partition_master search_partition
set partition_pattern {^u_partition_([0-7])$}
set partition_grid 0.432
set core_margin 1.296
set channel_width 3.0
set partition_gap 0.54
set channel_limit 12.0
set south_orientation MX
set north_orientation R0

# Spine and south band, in rows of 0.27 um
# The spine carries every east-west signal of the top, so its height comes
# from global-route congestion at the busiest cut, not from the cell area.
# With the clock tree and its repairs in, 64 rows still run out of tracks at
# the busiest cut, next to the west column, and 84 rows are the fewest tried
# that fit.
set spine_rows 84
set south_rows 2

# Stream pins on the south edge, west to east, each bus in ascending bit order
set south_pins {
    recon_valid recon_ready recon_tag recon_data
    cur_valid cur_ready cur_header cur_data
    result_valid result_ready result_data
}
set south_pin_layer M7
set south_pin_length 0.5

# Pins on the west edge, within the spine
# core_clk sits at the middle of the spine, the core-domain pins south of it
# and the ring-domain pins north of it.
set clock_pin core_clk
set west_pins_south {core_rst_n scan_en {scan_in 0 15} {scan_out 0 15}}
set west_pins_north {ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data {scan_in 16 16} {scan_out 16 16}}
set west_pin_layer M4
set west_pin_length 0.5

# Port buffers, the stream ports' in the south band
set port_buffer_cell BUFx4_ASAP7_75t_L

# Routing layers
# M1 carries only the cells' own pins and rails, and M8 and M9 carry power only.
set signal_layers M2-M7
set clock_layers M4-M7

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 20

# Power grid, fed by the bumps of the feed map on the M9 straps
# The M7 straps follow the partitions' supply pins. The eight partitions draw
# about 360 mW through this grid, so M8 and M9 take straps of the widest width
# the layers allow, and the two rails alternate every 5.4 um.
set power_pin_layer M9
set feed_map flow/boomslang/feed_map.csv
set rail_width 0.018
set strap_m8 {-width 2.0 -spacing 3.4 -pitch 10.8 -offset 4.0}
set strap_m9 {-width 2.0 -spacing 3.4 -pitch 10.8 -offset 4.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Scan
# Chains 0 to 15 run on core_clk, each through one partition chain, and chain
# 16 on ring_clk through the ring domain. No chain may end on the first stage
# of a two-flop synchronizer.
set scan_enable_port scan_en
set core_chains 16
set ring_chain 16
set synchronizer_first_stage {\.stage1(\[[0-9]+\])?}

# Placement
# Global placement counts two spare sites on each side of every cell. Without
# them the weight estimator's adders pack the spine by the west column beyond
# what its horizontal tracks carry.
set place_density 0.6
set place_padding 2

# Spare cells
# A group holds the plain gates that a patch needs, a hold buffer of the kind
# that hold repair uses and two scan flops of the type that scan insertion
# uses, with a tie cell of its own.
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_group {
    inv   INVx2_ASAP7_75t_L   2
    buf   BUFx4_ASAP7_75t_L   1
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  2
    ao21  AO21x1_ASAP7_75t_L  1
    oa21  OA21x2_ASAP7_75t_L  1
    xor2  XOR2x1_ASAP7_75t_L  1
    hold  BUFx2_ASAP7_75t_L   1
    flop  SDFHx1_ASAP7_75t_L  2
}

# Groups about 25 um apart along the spine and the south band, and over the
# ring node and the register file, 36 in all
set spare_pitch 25
set spare_groups 36
set spare_units {u_register_file u_ring_node}

# Layout of a group: rows, the gap in sites between gates, the clearance in um
# from the grid's via stacks and the layer of the fences in the gaps
# At the crowded west end of the spine a group half a micron from a stack still
# lost a pin in trial builds, so the top keeps a micron.
set spare_rows 2
set spare_gap_sites 2
set spare_stack_clearance 1.0
set spare_fence_layer M2

# Clock tree
# The tree is built to the clock slew limit at the slow corner, in ps, on M5
# wire values.
set clock_wire_layer M5
set clock_max_slew 60
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 20

# Repair margins in ps, kept until the routed layout is extracted
# The hold margin is small because most ends near it are shift paths between
# neighbouring flops, where the routed wire adds little. The ECO stage mends
# what the extracted wires still show.
set setup_margin 10
set hold_margin 6

# Hold margin of the ECO stage in ps
# Sign-off timed a scan path between two spare flops of one group 3.3 ps below
# the flow's own extraction, where the flow left it at +3.0 ps.
set eco_hold_margin 6

# Global routing
set global_route_adjustment 0.25

# Fillers, and every cell that carries no logic
# Each flavour has its own fillers, since a gap takes the implant of its
# neighbours.
set filler_cells {}
foreach flavour {L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${name}_ASAP7_75t_$flavour
    }
}
set physical_cells {TAPCELL* DECAP* FILLER*}

# Settings of a speed grade, which replace the ones above
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/$::env(LEVEL)/grade$::env(GRADE).tcl
}
