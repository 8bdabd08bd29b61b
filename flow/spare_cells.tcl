# Spare cell groups

# Find the box that holds most of some units' cells, in database units
# Cells keep their unit's instance path. A twentieth of them on each side is
# left out, so that a few cells placed far off do not stretch the box.
proc unit_box {units} {
    global block
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach unit $units {
            if {[string match $unit.* $name] || [string match $unit\\\[* $name]} {
                lassign [$inst getLocation] x y
                lappend xs $x
                lappend ys $y
                break
            }
        }
    }
    if {[llength $xs] < 20} {
        stage_fail "only [llength $xs] cells of $units to place the spares by"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low [expr {[llength $xs] / 20}]
    set high [expr {[llength $xs] - 1 - $low}]
    return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# Spread points over a box at about a pitch in um, one row where the box is
# flat, or in the columns and rows that the level's settings give for the place
proc grid_points {box pitch {place ""}} {
    global block spare_grids
    set step [expr {round($pitch * [$block getDefUnits])}]
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(double($x1 - $x0) / $step)))}]
    set rows [expr {max(1, int(ceil(double($y1 - $y0) / $step)))}]
    if {[info exists spare_grids] && [dict exists $spare_grids $place]} {
        lassign [dict get $spare_grids $place] columns rows
    }
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}] \
                [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}]]
        }
    }
    return $points
}

# Find the boxes of the supply grid's via stacks, in database units
# The stacks stand where the straps cross the rails and reach down to M2. Each
# holds M2 and M3 across its width at the rails, and the base's routes crowd
# round it, so a spare pin beside one can be left without a way in.
proc stack_boxes {} {
    global block
    set boxes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach special_wire [$net getSWires] {
            foreach box [$special_wire getWires] {
                if {![$box isVia]} continue
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getRoutingLevel] == 2} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}

# Find the boxes of the cells that placement cannot move
proc fixed_boxes {} {
    global block
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Tell whether rows of sites cover a box
proc rows_cover {x0 y0 x1 y1} {
    global block
    set covered 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
            incr covered [expr {[$box yMax] - [$box yMin]}]
        }
    }
    return [expr {$covered == $y1 - $y0}]
}

# Tell whether a box keeps a distance from every box of a list
proc clear_of {x0 y0 x1 y1 boxes distance} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x1 + $distance > $bx0 && $x0 - $distance < $bx1 && $y1 > $by0 && $y0 < $by1} {
            return 0
        }
    }
    return 1
}

# Create one group of spares at a point, in database units
# Every input of a gate and the flops' data inputs are tied low by the group's
# own tie cell, and the gates' outputs stay open. The flops are clocked by the
# core clock and their scan enable is the chains' own, so stitching and the
# tree builder take them as they take every other flop. A region's group, if
# given, keeps the cells inside their region.
#
# A spare pin has no net of its own in the base, so the router gives the
# tracks over it to other nets, and an ECO can find the pin walled in. The
# gates therefore stand in fixed runs, a gap apart between two taps, with an M2
# fence in every gap, so that no other net's M2 wire can run over a gate. The
# flops follow the runs, and the whole group keeps clear of the grid's via
# stacks. Placement leaves the fixed cells where they are, so repair no longer
# sizes a spare flop up.
proc add_spare_group {point {region_group NULL}} {
    global block spare_group spare_tie_cell spare_clock_net spare_enable_net spare_cells_made tap_cell \
        spare_rows spare_gap_sites spare_stack_clearance spare_fence_layer \
        spare_stack_list spare_fixed_list
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set index [llength [array names spare_cells_made]]
    set prefix spare_$index
    set spare_cells_made($index) {}
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set gap [expr {$spare_gap_sites * $site_width}]
    set tap [$db findMaster $tap_cell]

    # Share the gates out over the rows in turn, and the flops after them
    set cells [list [list tie $spare_tie_cell]]
    foreach {role master count} $spare_group {
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells [list ${role}_$copy $master]
        }
    }
    set gates [lrepeat $spare_rows {}]
    set flops [lrepeat $spare_rows {}]
    set gate_count 0
    set flop_count 0
    foreach cell $cells {
        lassign $cell role master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            stage_fail "no spare cell $master_name in the libraries"
        }
        if {[$master findMTerm SI] ne "NULL"} {
            set row [expr {$flop_count % $spare_rows}]
            lset flops $row [concat [lindex $flops $row] [list [list ${prefix}_$role $master]]]
            incr flop_count
        } else {
            set row [expr {$gate_count % $spare_rows}]
            lset gates $row [concat [lindex $gates $row] [list [list ${prefix}_$role $master]]]
            incr gate_count
        }
    }

    # Lay each row out as a tap, the gates a gap apart, a tap and the flops
    # Every gap gets a fence in its middle. The taps keep other cells off the
    # outer gaps, and a gap of two sites takes no logic cell.
    set layout {}
    set fences {}
    set width 0
    for {set row 0} {$row < $spare_rows} {incr row} {
        set offset 0
        set cells [concat [list [list tap_${prefix}_[expr {2 * $row}] $tap]] [lindex $gates $row] \
            [list [list tap_${prefix}_[expr {2 * $row + 1}] $tap]] [lindex $flops $row]]
        foreach cell $cells {
            lassign $cell name master
            if {$offset > 0 && [$master findMTerm SI] eq "NULL"} {
                lappend fences [list $row [expr {$offset + $gap / 2}]]
                incr offset $gap
            }
            lappend layout [list $name $master $row $offset]
            incr offset [$master getWidth]
        }
        set width [expr {max($width, $offset)}]
    }

    # Find a place on the sites, clear of the stacks and the fixed cells
    set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row {*}[$row getOrigin]}]]
    lassign [lindex $rows 0] first_row row_x row_y
    lassign $point x y
    set x [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
    set y [expr {$row_y + int(double($y - $row_y) / $row_height) * $row_height}]
    set top [expr {$y + $spare_rows * $row_height}]
    set clearance [expr {round($spare_stack_clearance * $dbu)}]
    set found 0
    for {set step 0} {$step < 2000 && !$found} {incr step} {
        foreach left [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
            if {![rows_cover $left $y [expr {$left + $width}] $top]} continue
            if {[clear_of $left $y [expr {$left + $width}] $top $spare_stack_list $clearance]
                    && [clear_of $left $y [expr {$left + $width}] $top $spare_fixed_list 0]} {
                set x $left
                set found 1
                break
            }
        }
    }
    if {!$found} {
        stage_fail [format "no place for spare group %d clear of the via stacks near (%.3f, %.3f) um" \
            $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    lappend spare_fixed_list [list $x $y [expr {$x + $width}] $top]

    # Place every cell fixed, in its row's orientation
    set orients {}
    for {set row 0} {$row < $spare_rows} {incr row} {
        set orient ""
        foreach entry $rows {
            lassign $entry candidate origin_x origin_y
            if {$origin_y == $y + $row * $row_height} {
                set orient [$candidate getOrient]
            }
        }
        if {$orient eq ""} {
            stage_fail [format "no row at %.3f um for spare group %d" [expr {double($y + $row * $row_height) / $dbu}] $index]
        }
        lappend orients $orient
    }
    foreach entry $layout {
        lassign $entry name master row offset
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [lindex $orients $row]
        $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
        $inst setPlacementStatus FIRM
        if {$region_group ne "NULL"} {
            $region_group addInst $inst
        }
        if {[string match spare_* $name]} {
            lappend spare_cells_made($index) $inst
        }
    }

    # Fence every gap on M2 between the rails
    set layer [[ord::get_db_tech] findLayer $spare_fence_layer]
    set half_width [expr {[$layer getWidth] / 2}]
    set rail_clearance [expr {$half_width + [$layer getSpacing]}]
    foreach place $fences {
        lassign $place row middle
        set row_y [expr {$y + $row * $row_height}]
        odb::dbObstruction_create $block $layer [expr {$x + $middle - $half_width}] [expr {$row_y + $rail_clearance}] \
            [expr {$x + $middle + $half_width}] [expr {$row_y + $row_height - $rail_clearance}]
    }

    # Connect the tie, the gates' inputs and the flops' clock, scan enable and data
    set tie_net "NULL"
    foreach inst $spare_cells_made($index) {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            if {[spare_role [$inst getName]] eq "tie"} {
                set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
                $iterm connect $tie_net
            } elseif {[$mterm getIoType] ne "INPUT" || $pin eq "SI"} {
                continue
            } elseif {$pin eq "CLK"} {
                $iterm connect $spare_clock_net
            } elseif {$pin eq "SE"} {
                $iterm connect $spare_enable_net
            } else {
                $iterm connect $tie_net
            }
        }
    }
}

# Place the spare groups of a level at its points, and keep the gates
# The flops are left free, because stitching and the tree builder must connect
# them; the gates, the hold buffer and the tie are kept from repair once their
# ties and supplies are connected.
proc place_spares {points_by_region} {
    global block spare_tie_cell spare_clock_net spare_enable_net spare_cells_made clock_pin
    array unset spare_cells_made

    # Find the clock net and the scan enable net of the flops
    set clock_term [$block findBTerm $clock_pin]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
        stage_fail "no net on clock port $clock_pin"
    }
    set spare_clock_net [$clock_term getNet]
    set spare_enable_net "NULL"
    foreach inst [$block getInsts] {
        set enable [$inst findITerm SE]
        if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
            set spare_enable_net [$enable getNet]
            break
        }
    }
    if {$spare_enable_net eq "NULL"} {
        stage_fail "no scan flop to take the scan enable net from"
    }

    # Make the groups
    global spare_stack_list spare_fixed_list
    set spare_stack_list [stack_boxes]
    set spare_fixed_list [fixed_boxes]
    foreach {region_group points} $points_by_region {
        foreach point $points {
            add_spare_group $point $region_group
        }
    }
    global_connect

    # Keep the gates and count every cell by its role in the group
    set plan [dict create]
    foreach index [array names spare_cells_made] {
        foreach inst $spare_cells_made($index) {
            if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
                $inst setDoNotTouch 1
            }
            dict incr plan [spare_role [$inst getName]]
        }
    }
    odb::dbStringProperty_create $block spare_plan $plan
    set total [tcl::mathop::+ {*}[dict values $plan]]
    puts "spares: [array size spare_cells_made] groups, $total cells"
    global spare_groups
    if {[array size spare_cells_made] != $spare_groups} {
        stage_fail "[array size spare_cells_made] spare groups made, $spare_groups planned"
    }
}

# Tell a spare cell's role in its group from its name, empty for another cell
proc spare_role {name} {
    if {![regexp {^spare_[0-9]+_([a-z0-9]+?)(_[0-9]+)?$} $name -> role]} {
        return ""
    }
    return $role
}

# Count the spare cells by role, and stop the stage on a loss
# The plan is kept in the database from the stage that placed the spares.
# The count goes by role and not by master, so that a spare that an ECO
# resizes still counts.
proc check_spare_cells {} {
    global block stage
    set plan [odb::dbStringProperty_find $block spare_plan]
    if {$plan eq "NULL"} {
        if {[regexp {^[123]_} $stage]} {
            return
        }
        stage_fail "the database holds no spare plan"
    }
    set counts [dict create]
    set strangers {}
    foreach inst [$block getInsts] {
        set role [spare_role [$inst getName]]
        if {$role ne ""} {
            dict incr counts $role
        } elseif {[string match spare_* [$inst getName]]} {
            lappend strangers [$inst getName]
        }
    }
    set lost {}
    dict for {role planned} [$plan getValue] {
        set found [expr {[dict exists $counts $role] ? [dict get $counts $role] : 0}]
        if {$found != $planned} {
            lappend lost "$role $found of $planned"
        }
    }
    if {[llength $lost] > 0} {
        stage_fail "spare cells lost: [join $lost {, }]"
    }
    if {[llength $strangers] > 0} {
        stage_fail "[llength $strangers] cells named as spares are not in the plan, such as [lindex $strangers 0]"
    }
    puts "spares: [tcl::mathop::+ {*}[dict values $counts]] cells, [join [lmap {role count} $counts {list $role $count}] {, }]"
}
