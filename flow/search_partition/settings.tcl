# Search partition layout settings

# Floorplan
# Standard-cell area of the synthesized netlist over the core area outside the
# macros and their halos.
set floorplan_utilization 0.52
set core_margin 1.08
set macro_halo 2.0

# Macro columns, south to north, each entry a master and an instance path
# pattern. The west column is mirrored so that its pins face the centre.
set west_column {
    {fakeram_256x64 {g_window\[0\]}}
    {fakeram_256x64 {g_window\[1\]}}
    {fakeram7_128x64 {current_left}}
}
set west_orientation MY
set east_column {
    {fakeram_256x64 {g_window\[2\]}}
    {fakeram_256x64 {g_window\[3\]}}
    {fakeram7_128x64 {current_right}}
}
set east_orientation R0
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

# Scan
# A chain may not end on the first stage of a synchronizer (the stage1 flops
# of the two-flop synchronizer wrapper).
set scan_enable_port scan_en
set scan_chains 2
set synchronizer_first_stage {\.stage1(\[[0-9]+\])?}

# Placement
set place_density 0.65
