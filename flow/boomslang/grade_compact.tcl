# Top level settings of the area-reduced derivative

# Power grid, fed by the derivative's own bump map
set feed_map flow/boomslang/feed_map_compact.csv

# Spare cells
# The released 36 groups stand 17 along the spine, 17 in the south band and
# 2 over the register file, about 21.7 um apart on the narrower die.
set spare_grids {spine {17 1} band {17 1} register {2 1}}

# Repair hold in the ECO stage to a margin in ps
# Sign-off timed the current-block inputs into their skid buffer 4 ps below
# the flow's own extraction after a repair to 6 ps, and flat timing reads the
# input ports' hold below the top's own sign-off, as in the 1.25 GHz grade,
# since the port budgets count from the mean clock arrival over the block's
# registers. The ECO stage therefore keeps the grade's 14 ps.
set eco_hold_margin 14
