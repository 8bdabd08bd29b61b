# Partition views for the top level

set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
puts "views: search_partition at corner $corner"

# Stop on a failed check
proc view_fail {message} {
    puts "views: FAILED: $message"
    exit 1
}

# Read this corner alone and the partition's database
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_INPUT)
set block [ord::get_db_block]
if {[$block getName] ne "search_partition"} {
    view_fail "the database holds [$block getName], not search_partition"
}

# Copy the partition's constraints without drivers and derates
# The model would count an input's driving cell into every arc from that
# input, the clock's too, and the top derates the model's arcs itself.
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\M}]
if {[llength $kept] == [llength $lines]} {
    view_fail "no driver or derate line found in $::env(VIEW_SDC)"
}
set view_sdc $view_dir/search_partition_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join $kept "\n"]
close $copy
read_sdc $view_sdc

# Time the scan ports too, since the top stitches its chains through them
unset_case_analysis [get_ports scan_en]

# Estimate the wires of the placed partition
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing model of this corner
set model $view_dir/search_partition_$corner.lib
write_timing_model -library_name search_partition_$corner -cell_name search_partition $model
puts "views: wrote $model"

# Write the abstract once, with every layer in use blocked over the die
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "views: wrote $::env(VIEW_LEF)"
}
