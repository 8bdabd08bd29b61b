# Top level floorplan

source flow/load.tcl

set dbu [$block getDefUnits]
set tech [ord::get_db_tech]
proc to_um {value} { return [expr {double($value) / $::dbu}] }
proc to_dbu {value} { return [expr {round($value * $::dbu)}] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

# Find the partitions by master and name
set partitions [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] ne $partition_master || ![regexp -- $partition_pattern [$inst getName] -> index]} {
        stage_fail "block [$inst getName] of [$master getName] is not a planned partition"
    }
    dict set partitions $index $inst
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
    stage_fail "partitions [lsort -integer [dict keys $partitions]] found, 0 to 7 planned"
}

# Check the straps against the plan: partition p serves reference p / 2 and half p mod 2
proc strap_value {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            switch -glob -- [[[$iterm getInst] getMaster] getName] {
                TIEHI* { return 1 }
                TIELO* { return 0 }
            }
        }
    }
    stage_fail "[$inst getName]/$pin is not tied"
}
dict for {index inst} $partitions {
    set reference [expr {2 * [strap_value $inst reference\[1\]] + [strap_value $inst reference\[0\]]}]
    set half [strap_value $inst half]
    if {$reference != $index / 2 || $half != $index % 2} {
        stage_fail "[$inst getName] is strapped to reference $reference half $half"
    }
}

# Read the partition's size from its view
set master [[dict get $partitions 0] getMaster]
set partition_width [to_um [$master getWidth]]
set partition_height [to_um [$master getHeight]]
puts [format "floorplan: partition %.3f x %.3f um" $partition_width $partition_height]

# Take the site and row height
foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getSites] {
        if {[$candidate getClass] eq "CORE"} {
            set site $candidate
        }
    }
}
if {![info exists site]} {
    stage_fail "no core site in the libraries"
}
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]

# Lay out the columns: four reference columns west to east with plain channels between
set core_x0 [snap_up $core_margin $partition_grid]
set column_pitch [snap_up [expr {$partition_width + $channel_width}] $partition_grid]
set channel [expr {$column_pitch - $partition_width}]
set core_x1 [snap_up [expr {$core_x0 + 3 * $column_pitch + $partition_width}] $site_width]
set die_width [expr {$core_x1 + $core_x0}]

# Stack the rows from the south: port band, south partitions, spine, north partitions
set core_y0 [snap_up $core_margin $row_height]
set south_band [list $core_y0 [expr {$core_y0 + $south_rows * $row_height}]]
set south_y [snap_up [expr {[lindex $south_band 1] + $partition_gap}] $row_height]
set spine_y0 [snap_up [expr {$south_y + $partition_height + $partition_gap}] $row_height]
set spine [list $spine_y0 [expr {$spine_y0 + $spine_rows * $row_height}]]
set north_y [snap_up [expr {[lindex $spine 1] + $partition_gap}] $row_height]
set core_y1 [snap_up [expr {$north_y + $partition_height}] $row_height]
set die_height [expr {$core_y1 + $core_y0}]
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f, channels %.3f um, spine %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $channel [expr {$spine_rows * $row_height}]]

# Make the die, rows and tracks
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
limit_routing_layers

# Keep the rows of the spine and the south band only
proc in_band {y band} {
    lassign $band bottom top
    return [expr {$y >= $bottom - 1e-6 && $y + $::row_height <= $top + 1e-6}]
}
set kept_rows 0
foreach row [$block getRows] {
    set y [to_um [lindex [$row getOrigin] 1]]
    if {[in_band $y $spine] || [in_band $y $south_band]} {
        incr kept_rows
    } else {
        odb::dbRow_destroy $row
    }
}
if {$kept_rows != $spine_rows + $south_rows} {
    stage_fail "$kept_rows rows kept, [expr {$spine_rows + $south_rows}] planned"
}

# Place the partitions: half 0 in the south row facing north, half 1 in the north row facing south
dict for {index inst} $partitions {
    set column [expr {$index / 2}]
    set x [expr {$core_x0 + $column * $column_pitch}]
    if {$index % 2 == 0} {
        set y $south_y
        set orientation $south_orientation
    } else {
        set y $north_y
        set orientation $north_orientation
    }
    $inst setOrient $orientation
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != [to_dbu $x] || [$box yMin] != [to_dbu $y]} {
        stage_fail "[$inst getName] landed at [to_um [$box xMin]] [to_um [$box yMin]], not $x $y"
    }
    puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
}

# Check that the partitions stay apart and within the core
set core [$block getCoreArea]
set placed {}
foreach inst [dict values $partitions] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        stage_fail "[$inst getName] lies outside the core"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            stage_fail "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend placed $inst
}
puts "floorplan: partitions legal"

# List the bits of a port, or of a range of a bus, in ascending order
proc bus_bits {entry} {
    lassign $entry name first last
    set bits {}
    foreach term [$::block getBTerms] {
        set term_name [$term getName]
        if {$term_name eq $name} {
            lappend bits [list 0 $term_name]
        } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" $term_name -> index]} {
            if {$first eq "" || ($index >= $first && $index <= $last)} {
                lappend bits [list $index $term_name]
            }
        }
    }
    if {[llength $bits] == 0} {
        stage_fail "no port named $entry"
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Take the tracks of a pin layer as a start and a step in microns
proc track_pattern {layer_name horizontal} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
    if {$horizontal} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    return [list [to_um $origin] [to_um $step]]
}

# Spread the stream pins evenly over the south edge, on tracks
set stream_pins [concat {*}[lmap entry $south_pins { bus_bits $entry }]]
lassign [track_pattern $south_pin_layer 0] track_origin track_step
set core_width [expr {$core_x1 - $core_x0}]
set pin_pitch [expr {floor($core_width / [llength $stream_pins] / $track_step) * $track_step}]
set x [expr {$core_x0 + ($core_width - ([llength $stream_pins] - 1) * $pin_pitch) / 2}]
set x [expr {$track_origin + round(($x - $track_origin) / $track_step) * $track_step}]
set pin_width [to_um [[$tech findLayer $south_pin_layer] getWidth]]
foreach name $stream_pins {
    place_pin -pin_name $name -layer $south_pin_layer -location [list $x 0] \
        -pin_size [list $pin_width $south_pin_length] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}
puts [format "floorplan: %d stream pins on %s, %.3f um apart" [llength $stream_pins] $south_pin_layer $pin_pitch]

# Place the west pins in the spine, the clock at its middle
set south_side [concat {*}[lmap entry $west_pins_south { bus_bits $entry }]]
set north_side [concat {*}[lmap entry $west_pins_north { bus_bits $entry }]]
lassign [track_pattern $west_pin_layer 1] track_origin track_step
set middle [expr {([lindex $spine 0] + [lindex $spine 1]) / 2}]
set middle [expr {$track_origin + round(($middle - $track_origin) / $track_step) * $track_step}]
set half_span [expr {($spine_rows * $row_height) / 2 - $row_height}]
set pin_count [expr {max([llength $south_side], [llength $north_side]) + 1}]
set pin_pitch [expr {floor($half_span / $pin_count / $track_step) * $track_step}]
if {$pin_pitch < 2 * $track_step} {
    stage_fail "the spine is too low for [llength $south_side] and [llength $north_side] west pins"
}
set pin_width [to_um [[$tech findLayer $west_pin_layer] getWidth]]
proc place_west_pin {name y} {
    global west_pin_layer west_pin_length pin_width
    place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] \
        -pin_size [list $west_pin_length $pin_width] -force_to_die_boundary
}
place_west_pin $clock_pin $middle
set y $middle
foreach name $south_side {
    set y [expr {$y - $pin_pitch}]
    place_west_pin $name $y
}
set y $middle
foreach name $north_side {
    set y [expr {$y + $pin_pitch}]
    place_west_pin $name $y
}
puts [format "floorplan: %d west pins on %s, %.3f um apart" \
    [expr {[llength $south_side] + [llength $north_side] + 1}] $west_pin_layer $pin_pitch]

# Check that every port has a place
set unplaced {}
foreach term [$block getBTerms] {
    if {[llength [$term getBPins]] == 0} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced] > 0} {
    stage_fail "[llength $unplaced] ports have no pin, such as [lrange $unplaced 0 4]"
}

# Insert taps
# The rows already keep their gap to the partitions, so no halo cuts them further.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 0 -halo_width_y 0

# Check that every row holds a tap
set row_taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        dict incr row_taps [lindex [$inst getLocation] 1]
    }
}
foreach row [$block getRows] {
    if {![dict exists $row_taps [lindex [$row getOrigin] 1]]} {
        stage_fail "row [$row getName] holds no tap"
    }
}
puts "floorplan: [dict size $row_taps] rows, each with taps"

# Report the utilization of the rows
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
}
set row_area [expr {$core_width * ($spine_rows + $south_rows) * $row_height}]
puts [format "floorplan: %.1f um2 of standard cells and taps in %.1f um2 of rows, %.1f%%" \
    $cell_area $row_area [expr {100 * $cell_area / $row_area}]]

# Report the slack without wires, then check the constraints
puts [format "floorplan: worst slack %.1f ps without wires" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
check_constraints

save_stage
