# Search partition settings of the 1.25 GHz grade

# Clock tree
# Each SRAM's own clock gate goes this far beyond the pin edge, in um, just
# past the macro's clock buffer.
set sram_gate_offset 4.5

# Routing
# The grade's denser placement took the M3 and M4 tracks over two spare groups,
# so the spare gates keep those layers free until the detailed route is done.
set spare_keepout_layers {M3 M4}
