# Search partition settings of the 1.25 GHz grade

# Clock tree
# Each SRAM's own clock gate goes this far beyond the pin edge, in um, just
# past the macro's clock buffer.
set sram_gate_offset 4.5
