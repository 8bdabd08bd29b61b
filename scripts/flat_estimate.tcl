# Estimated parasitics of a placed level, for a trial of flat timing

set database $::env(ESTIMATE_DB)
set spef $::env(ESTIMATE_SPEF)
source flow/$::env(LEVEL)/settings.tcl
puts "estimate: $database"

# Read the layout, with the cells' slow corner for the timer
foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}
read_db $database

# Estimate from the global routes where there are any, else from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[catch {estimate_parasitics -global_routing -spef_file $spef} message]} {
    puts "estimate: no global routes ($message), estimating from the placement"
    estimate_parasitics -placement -spef_file $spef
}
if {![file exists $spef]} {
    puts "estimate: FAIL  no SPEF written"
    exit 1
}
puts "estimate: wrote $spef"
