# Channel width check of the top level

set def_file $::env(CHECK_DEF)
set level $::env(LEVEL)
source flow/$level/settings.tcl
puts "channels: $def_file, at most $channel_limit um"

# Read the views and the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Collect the partitions
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $boxes] != 8} {
    puts "channels: FAIL  [llength $boxes] partitions found, 8 planned"
    exit 1
}

# Measure the gap from each partition to its nearest neighbour east in the same row
set failures 0
set channels 0
foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    set nearest ""
    foreach other $boxes {
        lassign $other other_name other_x0 other_y0 other_x1 other_y1
        if {$other_name eq $name || $other_x0 < $x1 || $other_y0 >= $y1 || $y0 >= $other_y1} continue
        if {$nearest eq "" || $other_x0 < [lindex $nearest 1]} {
            set nearest [list $other_name $other_x0]
        }
    }
    if {$nearest eq ""} continue
    incr channels
    set width [expr {double([lindex $nearest 1] - $x1) / $dbu}]
    if {$width > $channel_limit + 1e-6} {
        puts [format "channels: FAIL  %s to %s %.3f um" $name [lindex $nearest 0] $width]
        incr failures
    } else {
        puts [format "channels: pass  %s to %s %.3f um" $name [lindex $nearest 0] $width]
    }
}
if {$channels != 6} {
    puts "channels: FAIL  $channels channels found, 6 planned"
    incr failures
}

if {$failures > 0} {
    puts "channels: $failures FAILED"
    exit 1
}
puts "channels: all passed"
