# Search partition layout settings

# Settings of the place-and-route tool itself
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

# Floorplan
# Standard-cell area of the synthesized netlist over the core area outside the
# macros and their halos.
set floorplan_utilization 0.52
set core_margin 1.08
set macro_halo 2.0

# Outline fixed at RTL freeze, width and height in um
set fixed_outline {99.036 92.340}

# Window banks in the edge columns, south to north, each entry a master and an
# instance path pattern. The west column is mirrored so that its pins face the
# centre.
set west_column {
    {fakeram_256x64 {g_window\[0\]}}
    {fakeram_256x64 {g_window\[1\]}}
}
set west_orientation MY
set east_column {
    {fakeram_256x64 {g_window\[2\]}}
    {fakeram_256x64 {g_window\[3\]}}
}
set east_orientation R0

# Current store side by side at the north of the centre, west to east
# The left macro is mirrored and the right one is not, so both pin edges face a
# channel on the centre line that opens south onto the difference lanes, and
# neither shares a side channel with the pins of window bank 1 or 3. Neither
# is turned, because their M4 pins would then stand across the M4 tracks.
set north_row {
    {fakeram7_128x64 {current_left} MY}
    {fakeram7_128x64 {current_right} R0}
}
set north_channel 8.0
set macro_pin_layer M4

# Interface pins on the south edge, west to east, each bus in ascending bit order
# core_clk sits in the middle, between the window and the current-block buses.
set pins_west_of_clock {scan_in scan_en rst_n half reference win_valid win_channel win_line win_slot win_last win_data}
set clock_pin core_clk
set pins_east_of_clock {cur_valid cur_header cur_data best_valid best_channel best_sad best_index scan_out}
set pin_layer M5
set pin_length 0.24
set pin_min_tracks 2

# Routing layers
# M1 carries only the cells' own pins and rails, so signals start on M2.
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 20

# Power grid, supply pins on M6
set power_pin_layer M6
set rail_width 0.018
set core_strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set core_strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# Supply pins where the top's M7 straps land on the M6 straps
# The top's straps repeat every 11.376 um, a ninth of its column pitch, so
# that one pattern across the die lands at the same offset on every partition
# in both rows. VSS comes first and VDD 1.024 um east of it, and each pin is
# the footprint of the top's V6 array, in um from the partition's origin.
set supply_pin_offset 3.216
set supply_pin_step 1.024
set supply_pin_pitch 11.376
set supply_pin_width 0.544
set supply_pins_per_strap 9

# Scan
# A chain may not end on the first stage of a synchronizer (the stage1 flops
# of the two-flop synchronizer wrapper).
set scan_enable_port scan_en
set scan_chains 2
set synchronizer_first_stage {\.stage1(\[[0-9]+\])?}

# Placement, with a buffer at every port
set place_density 0.65
set port_buffer_cell BUFx4_ASAP7_75t_L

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

# Groups about 20 um apart over the difference lanes and the write path, 12 in
# all
set spare_pitch 20
set spare_groups 12
set spare_units {u_lanes u_write_path}

# Layout of a group: rows, the gap in sites between gates, the clearance in um
# from the grid's via stacks and the layer of the fences in the gaps
# The stacks stand 5.4 um apart, so a group takes three rows to fit between
# two of them.
set spare_rows 3
set spare_gap_sites 2
set spare_stack_clearance 0.5
set spare_fence_layer M2

# Clock tree
# The tree is built to the clock slew limit at the slow corner, in ps, on M5
# wire values. Each SRAM clock pin gets a buffer of its own, placed this far
# beyond the pin edge, clear of the halo.
set clock_wire_layer M5
set clock_max_slew 60
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 20
set sram_clock_pin clk
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set sram_buffer_offset 2.5

# Repair margins in ps, kept until the routed layout is extracted
# The extracted hold slack at FF came out at most 6.2 ps below the estimate
# after global route at ends within 25 ps of a miss, and sign-off's at most
# 4.7 ps below the flow's own extraction at any end. The ECO stage repairs hold
# on that extraction, so it keeps the second margin.
set setup_margin 10
set hold_margin 6
set eco_hold_margin 5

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
