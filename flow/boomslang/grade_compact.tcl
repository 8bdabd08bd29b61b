# Top level settings of the area-reduced derivative

# Power grid, fed by the derivative's own bump map
set feed_map flow/boomslang/feed_map_compact.csv

# Spare cells
# The released 36 groups stand 17 along the spine, 17 in the south band and
# 2 over the register file, about 21.7 um apart on the narrower die.
set spare_grids {spine {17 1} band {17 1} register {2 1}}
