# Place-and-route settings of the search partition

source tools/laypnr_hold_repair.tcl
