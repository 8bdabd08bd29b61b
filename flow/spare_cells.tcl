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

# Spread points over a box at about a pitch in um, one row where the box is flat
proc grid_points {box pitch} {
    global block
    set step [expr {round($pitch * [$block getDefUnits])}]
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(double($x1 - $x0) / $step)))}]
    set rows [expr {max(1, int(ceil(double($y1 - $y0) / $step)))}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}] \
                [expr {round($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}]]
        }
    }
    return $points
}

# Create one group of spares at a point, in database units
# Every input of a gate and the flops' data inputs are tied low by the group's
# own tie cell, and the gates' outputs stay open. The flops are clocked by the
# core clock and their scan enable is the chains' own, so stitching and the
# tree builder take them as they take every other flop. A region's group, if
# given, keeps the cells inside their region.
proc add_spare_group {point {region_group NULL}} {
    global block spare_group spare_tie_cell spare_clock_net spare_enable_net spare_cells_made
    set db [ord::get_db]
    set index [llength [array names spare_cells_made]]
    set prefix spare_$index
    set spare_cells_made($index) {}
    lassign $point x y
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    # Lay the cells out along two rows from the point
    set cells [list [list tie $spare_tie_cell]]
    foreach {role master count} $spare_group {
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells [list ${role}_$copy $master]
        }
    }
    set offsets {0 0}
    set tie_net "NULL"
    foreach cell $cells {
        lassign $cell role master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            stage_fail "no spare cell $master_name in the libraries"
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        set row [expr {[llength $spare_cells_made($index)] % 2}]
        $inst setLocation [expr {$x + [lindex $offsets $row]}] [expr {$y + $row * $row_height}]
        lset offsets $row [expr {[lindex $offsets $row] + [$master getWidth]}]
        $inst setPlacementStatus PLACED
        if {$region_group ne "NULL"} {
            $region_group addInst $inst
        }
        lappend spare_cells_made($index) $inst

        # Connect the inputs
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            if {$role eq "tie"} {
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
# Repair may size a spare flop up, since it drives its chain, so the count
# goes by role and not by master.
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
