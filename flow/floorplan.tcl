# Partition floorplan

source flow/load.tcl
check_constraints

set dbu [$block getDefUnits]
set tech [ord::get_db_tech]
proc to_um {value} { return [expr {double($value) / $::dbu}] }
proc to_dbu {value} { return [expr {round($value * $::dbu)}] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }
proc snap_down {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }

# Measure the standard cells
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
}
puts [format "floorplan: %.1f um2 of standard cells, %d macros" $cell_area [llength $macros]]

# Find each macro of the plan by master and instance path
# The database escapes the brackets of flattened names, so the patterns are
# matched against the plain path.
proc find_macro {entry} {
    lassign $entry master_name pattern
    set found {}
    foreach inst $::macros {
        set path [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master_name && [regexp -- $pattern $path]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        stage_fail "[llength $found] instances of $master_name match $pattern, not one"
    }
    return [lindex $found 0]
}
set west [lmap entry $west_column { find_macro $entry }]
set east [lmap entry $east_column { find_macro $entry }]
set north [lmap entry $north_row { find_macro $entry }]
set planned [lsort -unique [concat $west $east $north]]
if {[llength $planned] != [llength $macros]} {
    stage_fail "[llength $macros] macros in the netlist, [llength $planned] in the plan"
}

# Take the grids of sites and macro pins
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
set macro_pin_pitch [to_um [[$tech findLayer $macro_pin_layer] getPitch]]

# Stack each column from the south, macros on the tracks of their pin layer
proc stack_column {column} {
    global core_margin macro_halo macro_pin_pitch
    set y [expr {$core_margin + $macro_halo}]
    set places {}
    foreach inst $column {
        set y [snap_up $y $macro_pin_pitch]
        lappend places $y
        set y [expr {$y + [to_um [[$inst getMaster] getHeight]] + $macro_halo}]
    }
    return [list $places $y]
}
lassign [stack_column $west] west_rows west_top
lassign [stack_column $east] east_rows east_top

# Size the core: the columns set the height, the utilization the width
set core_height [snap_up [expr {max($west_top, $east_top) - $core_margin}] $row_height]
set column_width 0.0
foreach inst [concat $west $east] {
    set column_width [expr {max($column_width, [to_um [[$inst getMaster] getWidth]])}]
}
set column_width [expr {$column_width + 2 * $macro_halo}]

# Add the north row with its halos to the area that the centre must hold
if {$north_channel < 2 * $macro_halo} {
    stage_fail "the north channel of $north_channel um is narrower than two halos"
}
set north_blocked 0.0
set north_width [expr {$north_channel - 2 * $macro_halo}]
foreach inst $north {
    set master [$inst getMaster]
    set width [expr {[to_um [$master getWidth]] + 2 * $macro_halo}]
    set height [expr {[to_um [$master getHeight]] + 2 * $macro_halo}]
    if {$height > $core_height} {
        stage_fail "[$inst getName] is taller than the core"
    }
    set north_blocked [expr {$north_blocked + $width * $height}]
    set north_width [expr {$north_width + $width}]
}
set free_width [expr {($cell_area / $floorplan_utilization + $north_blocked) / $core_height}]
if {$free_width < $north_width} {
    stage_fail [format "the north row needs %.3f um between the columns, the utilization leaves %.3f" $north_width $free_width]
}
set core_width [snap_up [expr {$free_width + 2 * $column_width}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Keep the outline fixed at RTL freeze
# A netlist synthesized for another period is a few sites wider or narrower at
# the same utilization, while the top's floorplan and bumps need this outline.
lassign $fixed_outline fixed_width fixed_height
if {abs($die_height - $fixed_height) > 1e-6} {
    stage_fail [format "the macro columns give a die %.3f um high, the fixed outline %.3f um" $die_height $fixed_height]
}
puts [format "floorplan: the utilization asks for a die %.3f um wide, the fixed outline is %.3f um" $die_width $fixed_width]
set die_width $fixed_width
set core_width [expr {$die_width - 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Make the die, rows and tracks
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
limit_routing_layers

# Place the columns with their halos
proc place_column {column rows orientation side} {
    global core_margin core_width macro_halo site_width
    foreach inst $column y $rows {
        set width [to_um [[$inst getMaster] getWidth]]
        if {$side eq "west"} {
            set x [snap_up [expr {$core_margin + $macro_halo}] $site_width]
        } else {
            set x [snap_down [expr {$core_margin + $core_width - $macro_halo - $width}] $site_width]
        }
        $inst setOrient $orientation
        $inst setLocation [to_dbu $x] [to_dbu $y]
        $inst setPlacementStatus FIRM
        set halo [to_dbu $macro_halo]
        odb::dbBox_create $inst $halo $halo $halo $halo
        puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
    }
}
place_column $west $west_rows $west_orientation west
place_column $east $east_rows $east_orientation east

# Place the north row against the top halo, either side of the centre channel
set centre_x [expr {$core_margin + $core_width / 2}]
set north_top [expr {$core_margin + $core_height - $macro_halo}]
foreach inst $north entry $north_row side {west east} {
    set orientation [lindex $entry 2]
    set master [$inst getMaster]
    set width [to_um [$master getWidth]]
    set y [snap_down [expr {$north_top - [to_um [$master getHeight]]}] $macro_pin_pitch]
    if {$side eq "west"} {
        set x [snap_down [expr {$centre_x - $north_channel / 2 - $width}] $site_width]
    } else {
        set x [snap_up [expr {$centre_x + $north_channel / 2}] $site_width]
    }
    $inst setOrient $orientation
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    set halo [to_dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
}

# Check every macro against the core, the site grid and the other halos
set core [$block getCoreArea]
set placed {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        stage_fail "macro $name lies outside the core"
    }
    if {[expr {([$box xMin] - [$core xMin]) % [$site getWidth]}] != 0} {
        stage_fail "macro $name is off the site grid"
    }
    set halo [to_dbu $macro_halo]
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] - $halo < [$other_box xMax] && [$other_box xMin] < [$box xMax] + $halo &&
            [$box yMin] - $halo < [$other_box yMax] && [$other_box yMin] < [$box yMax] + $halo} {
            stage_fail "macro $name comes within its halo of [$other getName]"
        }
    }
    lappend placed $inst
}
puts "floorplan: macros legal"

# Place the interface pins on the south edge
# Buses go in ascending bit order, spread evenly over the stretch between the
# columns with the clock pin in the middle of the die.
proc bus_bits {name} {
    set bits {}
    foreach term [$::block getBTerms] {
        set term_name [$term getName]
        if {$term_name eq $name} {
            lappend bits [list 0 $term_name]
        } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" $term_name -> index]} {
            lappend bits [list $index $term_name]
        }
    }
    if {[llength $bits] == 0} {
        stage_fail "no port named $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}
set west_pins [concat {*}[lmap name $pins_west_of_clock { bus_bits $name }]]
set east_pins [concat {*}[lmap name $pins_east_of_clock { bus_bits $name }]]
set all_pins [concat $west_pins [list $clock_pin] $east_pins]
if {[llength $all_pins] != [llength [$block getBTerms]]} {
    stage_fail "[llength [$block getBTerms]] ports, [llength $all_pins] in the pin order"
}

set pin_grid [$block findTrackGrid [$tech findLayer $pin_layer]]
lassign [$pin_grid getGridPatternX 0] track_origin track_count track_step
set track_origin [to_um $track_origin]
set track_step [to_um $track_step]
set centre [expr {$track_origin + round(($die_width / 2 - $track_origin) / $track_step) * $track_step}]
set half_span [expr {min($centre - $core_margin - $column_width, $core_margin + $core_width - $column_width - $centre)}]
set pin_count [expr {max([llength $west_pins], [llength $east_pins]) + 1}]
set pin_tracks [expr {int(floor($half_span / $pin_count / $track_step))}]
if {$pin_tracks < $pin_min_tracks} {
    stage_fail "the pins need [expr {$pin_count * $pin_min_tracks * $track_step}] um each side of the clock, the columns leave $half_span"
}
set pin_pitch [expr {$pin_tracks * $track_step}]
puts [format "floorplan: %d pins on %s, %.3f um apart" [llength $all_pins] $pin_layer $pin_pitch]

set pin_width [to_um [[$tech findLayer $pin_layer] getWidth]]
proc place_south_pin {name x} {
    global pin_layer pin_width pin_length
    place_pin -pin_name $name -layer $pin_layer -location [list $x 0] -pin_size [list $pin_width $pin_length] -force_to_die_boundary
}
place_south_pin $clock_pin $centre
set x $centre
foreach name [lreverse $west_pins] {
    set x [expr {$x - $pin_pitch}]
    place_south_pin $name $x
}
set x $centre
foreach name $east_pins {
    set x [expr {$x + $pin_pitch}]
    place_south_pin $name $x
}

# Insert taps; the halos keep rows out of the gaps beside the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Check that every row, the short ones beside the macros too, holds a tap
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        lassign [$inst getLocation] x y
        dict lappend taps $y $x
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set inside 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set inside 1
                break
            }
        }
    }
    if {!$inside} {
        stage_fail "row [$row getName] holds no tap"
    }
}
puts "floorplan: [llength [$block getRows]] rows, each with taps"

# Report the utilization as planned
set free_area [expr {($core_width - 2 * $column_width) * $core_height - $north_blocked}]
puts [format "floorplan: utilization %.1f%% of %.1f um2 outside the macros and halos" [expr {100 * $cell_area / $free_area}] $free_area]

save_stage
