# Place-and-route settings of a metal-only ECO on the top level

source tools/laypnr_top.tcl
source tools/laypnr_eco_route.tcl
