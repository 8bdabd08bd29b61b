# Spare pin access check

proc fail {message} {
    puts "spare-access: FAIL $message"
    exit 1
}
foreach name {SPARE_DEF SPARE_OUT TECH_LEF CELL_LEFS MACRO_LEFS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set def_file $::env(SPARE_DEF)
set out_dir $::env(SPARE_OUT)
foreach file [concat $def_file $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
file mkdir $out_dir
set started [clock seconds]
proc progress {message} {
    global started
    puts [format "spare-access: %4d s  %s" [expr {[clock seconds] - $started}] $message]
}

# Read the views and the routed layout
progress "reading $def_file"
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# Write a copy with another net's wire over one spare pin, for the bad case
# Every M2 track across the pin gets a segment of the net on the QN pin of
# the group's first flop, a little wider than the pin, and the copy is written
# as a DEF in place of a check.
if {[info exists ::env(SPARE_COVER)]} {
    lassign [split $::env(SPARE_COVER) /] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || ![info exists ::env(SPARE_COVER_DEF)]
            || ![regexp {^spare_([0-9]+)_} $inst_name -> group]} {
        fail "cannot cover $::env(SPARE_COVER), or SPARE_COVER_DEF is not set"
    }
    set box [[$inst findITerm $pin_name] getBBox]
    set flop [$block findInst spare_${group}_flop_0]
    if {$flop eq "NULL" || [[$flop findITerm QN] getNet] eq "NULL" || [[[$flop findITerm QN] getNet] getWire] eq "NULL"} {
        fail "spare_${group}_flop_0 has no routed output net to draw with"
    }
    set net [[$flop findITerm QN] getNet]
    set layer [$tech findLayer M2]
    set reach [expr {round(0.1 * $dbu)}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    set tracks 0
    foreach track [[$block findTrackGrid $layer] getGridY] {
        if {$track < [$box yMin] - $reach || $track > [$box yMax] + $reach} continue
        $encoder newPath $layer ROUTED
        $encoder addPoint [expr {[$box xMin] - $reach}] $track
        $encoder addPoint [expr {[$box xMax] + $reach}] $track
        incr tracks
    }
    $encoder end
    write_def $::env(SPARE_COVER_DEF)
    progress "drew $tracks M2 segments of [$net getName] over $::env(SPARE_COVER) into $::env(SPARE_COVER_DEF)"
    exit 0
}

# Collect the spare cells and their signal pins
# A flop's clock, scan enable, scan input and output are on nets that the
# base routed, and an ECO keeps them, so the base's wires show that they are
# reached. Every other pin is tied or open, and an ECO gives each its own net.
set pins {}
set groups [dict create]
set routed_pins 0
set unrouted {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} continue
    dict lappend groups $group $inst
    set flop [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$flop && [$mterm getName] in {CLK SE SI QN}} {
            incr routed_pins
            if {$net eq "NULL" || [$net getWire] eq "NULL"} {
                lappend unrouted $iterm
            }
            continue
        }
        lappend pins $iterm
    }
}
if {[dict size $groups] == 0} {
    fail "$def_file holds no spare cell"
}
set cell_count [tcl::mathop::+ {*}[lmap {group cells} $groups {llength $cells}]]
progress "[dict size $groups] spare groups, $cell_count cells, [llength $pins] tied or open pins and $routed_pins routed flop pins"

# Describe a pin by its cell, name, centre and layer
proc pin_place {iterm} {
    set box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    return [format "(%s, %s) on %s" [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]] [$layer getName]]
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find a window around each group
# Only wires, cells and the grid within a window can bear on a spare pin, so
# the rest of the layout is taken out of this copy to keep the router's work
# small. The windows reach well beyond the router's rule distances.
set window_margin [expr {3 * $dbu}]
set windows {}
set group_window [dict create]
dict for {group cells} $groups {
    dict set group_window $group [llength $windows]
    set x0 [set y0 1e12]
    set x1 [set y1 -1e12]
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend windows [list [expr {int($x0) - $window_margin}] [expr {int($y0) - $window_margin}] \
        [expr {int($x1) + $window_margin}] [expr {int($y1) + $window_margin}]]
}
proc in_window {x0 y0 x1 y1} {
    global windows
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
            return 1
        }
    }
    return 0
}

# Report flop pins that the base left without wires
set failures {}
foreach iterm $unrouted {
    lappend failures [list $iterm "its net has no routed wire in the base"]
}

# Take out the cells beyond the windows
set removed 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
progress "kept [llength [$block getInsts]] cells within [llength $windows] windows, took out $removed"

# Hold every other net's wires and vias in the windows as fixed shapes
# The router leaves special wiring where it is and keeps its spacing from it,
# as it must from the base's wires in a metal-only change. The spares' tie
# nets lose their wires, since their pins are given nets of their own below.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    set tie [string match spare_*_tie_low [$net getName]]
    set boxes {}
    if {$wire ne "NULL" && !$tie} {
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![in_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lappend boxes [list $via {*}[$shape getViaXY]]
                } else {
                    lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {$tie} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
        continue
    }
    $net setSpecial
    if {[llength $boxes] == 0} continue
    set special_wire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
        odb::dbSBox_create $special_wire {*}$box NONE
    }
    incr held_nets
    incr held_shapes [llength $boxes]
}
progress "holding $held_shapes wire shapes and vias of $held_nets nets as fixed shapes"

# Cut the supply grid down to the windows
# Rails and their via rows run the width of the core, and the router takes a
# long time over them everywhere. Each rectangle keeps its part in each
# window, and a row of cuts keeps the cuts that lie in it, in place.
proc overlap {a0 a1 b0 b1} {
    return [list [expr {max($a0, $b0)}] [expr {min($a1, $b1)}]]
}
set via_count 0
set grid_shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach special_wire [$net getSWires] {
        foreach box [$special_wire getWires] {
            set type [$box getWireShapeType]
            set parts {}
            foreach window $windows {
                lassign $window wx0 wy0 wx1 wy1
                lassign [overlap [$box xMin] [$box xMax] $wx0 $wx1] x0 x1
                lassign [overlap [$box yMin] [$box yMax] $wy0 $wy1] y0 y1
                if {$x0 < $x1 && $y0 < $y1} {
                    lappend parts [list $x0 $y0 $x1 $y1]
                }
            }
            if {[llength $parts] == 0} {
                odb::dbSBox_destroy $box
                continue
            }
            if {![$box isVia]} {
                foreach part $parts {
                    odb::dbSBox_create $special_wire [$box getTechLayer] {*}$part $type
                    incr grid_shapes
                }
                odb::dbSBox_destroy $box
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL" || ![$via hasParams]} {
                incr grid_shapes
                continue
            }
            set params [$via getViaParams]
            set columns [$params getNumCutCols]
            set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
            lassign [$box getViaXY] x y
            set first [expr {$x - ($columns - 1) * $pitch / 2.0}]
            set cut [expr {[$params getXCutSize] / 2.0}]
            foreach part $parts {
                lassign $part x0 y0 x1 y1
                set low [expr {max(0, int(ceil(($x0 - $first + $cut) / $pitch)))}]
                set high [expr {min($columns - 1, int(floor(($x1 - $first - $cut) / $pitch)))}]
                if {$high < $low} continue
                $params setNumCutCols [expr {$high - $low + 1}]
                set part_via [odb::dbVia_create $block spare_access_via_$via_count]
                incr via_count
                $part_via setViaParams $params
                odb::dbSBox_create $special_wire $part_via [expr {round($first + ($low + $high) * $pitch / 2.0)}] $y $type
                incr grid_shapes
            }
            odb::dbSBox_destroy $box
        }
    }
}
progress "kept $grid_shapes shapes and vias of the supply grid in the windows"

# Index the fixed shapes on the stubs' layer by track
# Each pin is joined to a short stub of its own on a free M3 track nearby, so
# that the router has to bring a wire out of the pin and up through the base's
# wiring, as a patch must.
set stub_layer [$tech findLayer M3]
set track_xs [[$block findTrackGrid $stub_layer] getGridX]
set track_origin [lindex $track_xs 0]
set track_pitch [expr {[lindex $track_xs 1] - $track_origin}]
set taken [dict create]
proc take {x0 y0 x1 y1} {
    global taken track_origin track_pitch
    set first [expr {int(ceil(double($x0 - $track_origin - $track_pitch / 2) / $track_pitch))}]
    set last [expr {int(floor(double($x1 - $track_origin + $track_pitch / 2) / $track_pitch))}]
    for {set track $first} {$track <= $last} {incr track} {
        dict lappend taken $track [list $y0 $y1]
    }
}
proc via_boxes {via x y layer} {
    set boxes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $boxes
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach special_wire [$net getSWires] {
        foreach box [$special_wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                foreach via_box [via_boxes $via {*}[$box getViaXY] $stub_layer] {
                    take {*}$via_box
                }
            } elseif {[$box getTechLayer] eq $stub_layer} {
                take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        take [expr {[$box xMin] - $track_pitch}] [$box yMin] [expr {[$box xMax] + $track_pitch}] [$box yMax]
    }
}
proc track_free {track y0 y1} {
    global taken
    if {![dict exists $taken $track]} {
        return 1
    }
    foreach span [dict get $taken $track] {
        lassign $span s0 s1
        if {$s1 >= $y0 && $s0 <= $y1} {
            return 0
        }
    }
    return 1
}

# Give each tied or open pin a net of its own to the nearest free stub
# A stub stands in the middle of the pin's row where it can, or of a row
# nearby, off the spare cells and a track from any obstruction, and keeps an
# end spacing clear of every fixed shape and other stub on its track.
set stub_length [expr {round(0.072 * $dbu)}]
set stub_width [$stub_layer getWidth]
set stub_clearance [expr {round(0.05 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
set core [$block getCoreArea]
set candidates {}
foreach rows {0 1 -1 2 -2} {
    set row_candidates {}
    for {set step -16} {$step <= 16} {incr step} {
        lappend row_candidates [list $rows $step [expr {abs($step)}]]
    }
    lappend candidates {*}[lsort -integer -index 2 $row_candidates]
}
set test_nets [dict create]
set index 0
foreach iterm $pins {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [expr {int(round(double($pin_x - $track_origin) / $track_pitch))}]
    set row_bottom [expr {$rows_bottom + int(($pin_y - $rows_bottom) / $row_height) * $row_height}]
    set stub ""
    foreach candidate $candidates {
        lassign $candidate rows step
        set track [expr {$nearest + $step}]
        set y0 [expr {$row_bottom + $rows * $row_height + ($row_height - $stub_length) / 2}]
        set y1 [expr {$y0 + $stub_length}]
        if {$y0 < [$core yMin] || $y1 > [$core yMax]} continue
        if {[track_free $track [expr {$y0 - $stub_clearance}] [expr {$y1 + $stub_clearance}]]} {
            set stub [list $track $y0 $y1]
            break
        }
    }
    if {$stub eq ""} {
        lappend failures [list $iterm "no free M3 track for its net within 16 tracks and two rows"]
        continue
    }
    lassign $stub track y0 y1
    set x [expr {$track_origin + $track * $track_pitch}]
    set stub_box [list [expr {$x - $stub_width / 2}] $y0 [expr {$x + $stub_width / 2}] $y1]
    take {*}$stub_box

    # Connect the pin and its stub
    $iterm disconnect
    set net [odb::dbNet_create $block spare_access_$index]
    $iterm connect $net
    set bterm [odb::dbBTerm_create $net spare_access_$index]
    $bterm setIoType [expr {[$iterm isOutputSignal] ? "OUTPUT" : "INPUT"}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $stub_layer {*}$stub_box
    $bpin setPlacementStatus FIRM
    dict set test_nets spare_access_$index [list $iterm]
    incr index
}
progress "gave [dict size $test_nets] pins a net of their own to a free M3 stub"

# Find the pins' access points
# The detailed router's pin access sees the cells, the grid and the held
# wires, and checks the points of neighbouring cells against each other.
set route_bottom M2
set route_top M4
set_routing_layers -signal $route_bottom-$route_top
progress "finding the access points"
pin_access

# Collect the fixed shapes of each window on the lower layers
set lower_layers [lmap name {M1 V1 M2 V2 M3} {$tech findLayer $name}]
set window_shapes [dict create]
proc add_window_shape {net layer x0 y0 x1 y1} {
    global windows window_shapes
    for {set index 0} {$index < [llength $windows]} {incr index} {
        lassign [lindex $windows $index] wx0 wy0 wx1 wy1
        if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} {
            dict lappend window_shapes $index [list $net $layer $x0 $y0 $x1 $y1]
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach special_wire [$net getSWires] {
        foreach box [$special_wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] in $lower_layers} {
                        add_window_shape [$net getName] [$via_box getTechLayer] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
                    }
                }
            } elseif {[$box getTechLayer] in $lower_layers} {
                add_window_shape [$net getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Find the fixed shapes that cover an access point
# A point is covered where a held shape overlaps a square of the layer's
# width about it on the pin's layer or the layer above.
proc covering_shapes {iterm access_point} {
    global window_shapes group_window tech
    regexp {^spare_([0-9]+)_} [[$iterm getInst] getName] -> group
    lassign [[$iterm getInst] getLocation] origin_x origin_y
    lassign [$access_point getPoint] x y
    set x [expr {$origin_x + $x}]
    set y [expr {$origin_y + $y}]
    set pin_layer [$access_point getLayer]
    set upper_layer [$tech findRoutingLayer [expr {[$pin_layer getRoutingLevel] + 1}]]
    set landings [dict create]
    foreach layer [list $pin_layer $upper_layer] {
        set half [expr {[$layer getWidth] / 2}]
        dict set landings $layer [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
    set covers {}
    set shapes [dict get $window_shapes [dict get $group_window $group]]
    dict for {layer landing} $landings {
        lassign $landing lx0 ly0 lx1 ly1
        foreach shape $shapes {
            lassign $shape net shape_layer x0 y0 x1 y1
            if {$shape_layer eq $layer && $x1 > $lx0 && $x0 < $lx1 && $y1 > $ly0 && $y0 < $ly1} {
                lappend covers "$net on [$layer getName]"
            }
        }
    }
    return [list [format "(%s, %s)" [um $x] [um $y]] [lsort -unique $covers]]
}

# List the pins without an access point, and note what covers the others
# The router may still reach a pin through another of its points, so a
# covered point only explains a failure below.
set access_text [dict create]
foreach iterm $pins {
    set points [$iterm getPrefAccessPoints]
    if {[llength $points] == 0} {
        lappend failures [list $iterm "the router's pin access found no legal access point"]
        continue
    }
    set texts {}
    foreach access_point $points {
        lassign [covering_shapes $iterm $access_point] place covers
        if {[llength $covers] > 0} {
            lappend texts "its access point $place lies under [join $covers {, }]"
        } else {
            lappend texts "its access point $place is free"
        }
    }
    dict set access_text [pin_name $iterm] [join $texts {; }]
}

# Route the pins' nets alone, on the layers of a metal-only change
# The router's sixth pass reworks its stubborn tiles and settles what can be
# settled. Later passes changed no result in trials and took minutes and up
# to 10 GB each where pins were walled in, so the route stops there.
progress "routing [dict size $test_nets] nets on $route_bottom to $route_top"
global_route
set drc_report $out_dir/spare_access.drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 6
if {![file exists $drc_report]} {
    fail "the router wrote no violation report"
}
write_def $out_dir/spare_access.def

# Charge each violation to the spare pins whose nets it names
# A test net holds one spare pin and a free stub, so a violation anywhere on
# it means that the pin could not be brought out. Where it lies beyond a
# track's reach of the pin, the router had to leave by a detour. A violation
# that names no test net is a fault of the check's own set-up and stops it.
set report [open $drc_report]
set lines [split [read $report] "\n"]
close $report
set violations 0
set charged [dict create]
set strays {}
set reach [expr {0.2 * $dbu}]
for {set line 0} {$line < [llength $lines]} {incr line} {
    if {![regexp {^\s*violation type:\s*(\S+)} [lindex $lines $line] -> type]} continue
    incr violations
    set sources [lindex $lines [expr {$line + 1}]]
    set place [lindex $lines [expr {$line + 2}]]
    if {![regexp {srcs:} $sources] || ![regexp {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*on Layer\s+(\S+)} \
            $place -> vx0 vy0 vx1 vy1 layer]} {
        fail "violation $violations of $drc_report is not understood"
    }
    set vx0 [expr {$vx0 * $dbu}]
    set vy0 [expr {$vy0 * $dbu}]
    set vx1 [expr {$vx1 * $dbu}]
    set vy1 [expr {$vy1 * $dbu}]
    set named [regexp -all -inline {net:(spare_access_[0-9]+)} $sources]
    if {[llength $named] == 0} {
        lappend strays "$type on $layer at ([format %.3f [expr {$vx0 / $dbu}]], [format %.3f [expr {$vy0 / $dbu}]]), [string trim $sources]"
        continue
    }
    foreach {match name} $named {
        foreach iterm [dict get $test_nets $name] {
            set box [$iterm getBBox]
            set distance [expr {max(0, [$box xMin] - $vx1, $vx0 - [$box xMax], [$box yMin] - $vy1, $vy0 - [$box yMax])}]
            if {$distance <= $reach} {
                dict lappend charged [pin_name $iterm] "$type on $layer at the pin"
            } else {
                dict lappend charged [pin_name $iterm] [format "%s on %s %.2f um away" $type $layer [expr {$distance / $dbu}]]
            }
            set charged_pins([pin_name $iterm]) $iterm
        }
    }
}
dict for {name types} $charged {
    set counts [dict create]
    foreach type $types {
        dict incr counts $type
    }
    set text [join [lmap {type count} $counts {expr {"$count $type"}}] {, }]
    lappend failures [list $charged_pins($name) "the router left violations: $text"]
}
progress "$violations violations in $drc_report, [dict size $charged] pins charged"

# Check that the router gave every net its wires
dict for {name members} $test_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        foreach iterm $members {
            lappend failures [list $iterm "the router left its net without wires"]
        }
    }
}

# List the pins that cannot be reached
set listed [dict create]
foreach failure $failures {
    lassign $failure iterm reason
    dict lappend listed [pin_name $iterm] $reason
    set places([pin_name $iterm]) [pin_place $iterm]
}
set list_file [open $out_dir/spare_access.txt w]
foreach name [lsort -dictionary [dict keys $listed]] {
    set line "$name at $places($name): [join [dict get $listed $name] {; }]"
    if {[dict exists $access_text $name]} {
        append line "; [dict get $access_text $name]"
    }
    puts "spare-access: FAIL $line"
    puts $list_file $line
}
close $list_file
foreach stray $strays {
    puts "spare-access: FAIL violation that names no spare pin's net: $stray"
}
if {[llength $strays] > 0} {
    fail "[llength $strays] violations name none of the check's own nets"
}
if {[dict size $listed] > 0} {
    fail "[dict size $listed] of [expr {[llength $pins] + $routed_pins}] spare pins cannot be reached in $def_file"
}
progress "PASS all [expr {[llength $pins] + $routed_pins}] pins of $cell_count spare cells can be reached in $def_file"
