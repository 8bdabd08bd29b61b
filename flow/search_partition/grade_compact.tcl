# Search partition settings of the area-reduced derivative

# Floorplan
# The height stays that of two window banks in a column. The width is the
# widest on the site grid within 8,300 um2, which leaves about 3,110 um2
# outside the macros and halos, so the starting utilization is about 66%.
set floorplan_utilization 0.66
set fixed_outline {89.856 92.340}

# Keep-outs as in the base: 2 um halos round every macro and at the core
# edge, and an 8 um channel between the current-store macros, which leaves
# about 0.8 um between their halos and the window columns' halos.
set macro_halo 2.0
set north_channel 8.0

# Supply pins where the top's M7 straps land on the M6 straps
# The derivative's column pitch is 92.880 um, nine times 10.320 um, so the
# pattern keeps nine landings on each M6 strap.
set supply_pin_pitch 10.32

# Spare cells
# The released 12 groups stand in three columns and four rows over the
# difference lanes and the write path, which the narrower centre would
# otherwise give only six.
set spare_grids {lanes {3 4}}

# Placement
# Scan flops and port buffers bring the cells to about 76% of the free area
# before the tree, so the target density stands a little above that.
set place_density 0.82

# Repair margins in ps
# Sign-off timed a current-store data pin at FF 2.5 ps below the flow's own
# extraction after an ECO-stage repair to 5 ps, so the derivative repairs to
# 7 ps there.
set eco_hold_margin 7
