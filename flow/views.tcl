# Partition views for the top level, one corner a session

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set level $::env(LEVEL)
source flow/$level/settings.tcl
puts "views: $level at corner $corner"

# Stop on a failed check
proc view_fail {message} {
    puts "views: FAILED: $message"
    exit 1
}

# Read this corner alone and the final database
# With several corners in one session every model takes the slow corner's
# clock-to-output, which would hide hold misses at the top.
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_INPUT)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    view_fail "the database holds [$block getName], not $level"
}

# Copy the constraints without drivers and derates
# The model would count an input's driving cell into every arc from that
# input, the clock's too, and the top derates the model's arcs itself.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\M}]
if {[llength $kept] == [llength $lines]} {
    view_fail "no driver or derate line found in $::env(SDC_FILE)"
}
set view_sdc $view_dir/${level}_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join $kept "\n"]
close $copy

# Read them against the built tree and the extracted wires
set clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Time the scan ports too, since the top stitches its chains through them
unset_case_analysis [get_ports $scan_enable_port]

# Write the timing model of this corner
set model $view_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $model
puts "views: wrote $model"

# Write the abstract once, with every layer in use blocked over the die
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "views: wrote $::env(VIEW_LEF)"
}
