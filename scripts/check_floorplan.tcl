# Floorplan and scan check of a partition layout

set def_file $::env(CHECK_DEF)
set check_stage $::env(CHECK_STAGE)
set level $::env(LEVEL)
source flow/$level/settings.tcl
puts "check: $def_file at stage $check_stage"

# Read the views and the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
proc to_um {value} { return [expr {double($value) / $::dbu}] }

set failures 0
proc judge {passed item detail} {
    if {$passed} {
        puts "check: pass  $item ($detail)"
    } else {
        puts "check: FAIL  $item ($detail)"
        incr ::failures
    }
}

# Check the outline against the planned one
set die [$block getDieArea]
lassign $fixed_outline planned_width planned_height
set die_width [to_um [expr {[$die xMax] - [$die xMin]}]]
set die_height [to_um [expr {[$die yMax] - [$die yMin]}]]
judge [expr {abs($die_width - $planned_width) < 1e-6 && abs($die_height - $planned_height) < 1e-6}] "outline" \
    [format "die %.3f x %.3f um, planned %.3f x %.3f um" $die_width $die_height $planned_width $planned_height]

# Take the core as the flow made it, since a DEF gives only the rows left after cutting
set margin [expr {round($core_margin * $dbu)}]
set core_x0 [expr {[$die xMin] + $margin}]
set core_y0 [expr {[$die yMin] + $margin}]
set core_x1 [expr {[$die xMax] - $margin}]
set core_y1 [expr {[$die yMax] - $margin}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
judge [expr {[llength $macros] == [llength $west_column] + [llength $east_column] + [llength $north_row]}] "macro count" \
    "[llength $macros] macros"

# Check the columns: master, path, side, order and orientation
proc plain_path {inst} { return [string map {\\ {}} [$inst getName]] }
proc find_macro {master_name pattern} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master_name && [regexp -- $pattern [plain_path $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        judge 0 "macro $pattern" "[llength $found] instances of $master_name match"
        return ""
    }
    return [lindex $found 0]
}
set column_boxes {}
foreach side {west east} {
    set column [set ${side}_column]
    set orientation [set ${side}_orientation]
    set previous_top ""
    foreach entry $column {
        lassign $entry master_name pattern
        set inst [find_macro $master_name $pattern]
        if {$inst eq ""} {
            continue
        }
        set box [$inst getBBox]
        dict lappend column_boxes $side $box
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set on_side [expr {$side eq "west" ? $centre < ([$die xMin] + [$die xMax]) / 2 : $centre > ([$die xMin] + [$die xMax]) / 2}]
        judge $on_side "macro [plain_path $inst] side" "$side column"
        judge [expr {[$inst getOrient] eq $orientation}] "macro [plain_path $inst] orientation" \
            "[$inst getOrient], planned $orientation"
        if {$previous_top ne ""} {
            judge [expr {[to_um [$box yMin]] - $previous_top >= $macro_halo - 1e-6}] "macro [plain_path $inst] gap below" \
                [format "%.3f um" [expr {[to_um [$box yMin]] - $previous_top}]]
        }
        set previous_top [to_um [$box yMax]]
    }
}

# Check the north row: between the columns, against the top halo, west to east
set previous_box ""
foreach entry $north_row side {west east} {
    lassign $entry master_name pattern orientation
    set inst [find_macro $master_name $pattern]
    if {$inst eq ""} {
        continue
    }
    set box [$inst getBBox]
    set name [plain_path $inst]
    judge [expr {[$inst getOrient] eq $orientation}] "macro $name orientation" "[$inst getOrient], planned $orientation"
    set west_edge [tcl::mathfunc::max {*}[lmap column_box [dict get $column_boxes west] { $column_box xMax }]]
    set east_edge [tcl::mathfunc::min {*}[lmap column_box [dict get $column_boxes east] { $column_box xMin }]]
    judge [expr {[$box xMin] > $west_edge && [$box xMax] < $east_edge}] "macro $name between the columns" \
        [format "%.3f to %.3f um" [to_um [$box xMin]] [to_um [$box xMax]]]
    set top_gap [to_um [expr {$core_y1 - [$box yMax]}]]
    judge [expr {$top_gap >= $macro_halo - 1e-6 && $top_gap < $macro_halo + 0.1}] "macro $name at the north" \
        [format "%.3f um below the core edge" $top_gap]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
    judge [expr {$side eq "west" ? $centre < $die_centre : $centre > $die_centre}] "macro $name side" "$side of the centre"
    if {$previous_box ne ""} {
        set channel [to_um [expr {[$box xMin] - [$previous_box xMax]}]]
        judge [expr {abs($channel - $north_channel) < 0.2}] "north channel" \
            [format "%.3f um, planned %.1f" $channel $north_channel]
    }
    set previous_box $box
}

# Check that every macro's signal pins face the centre line
proc placed_x {inst x y} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    switch [$inst getOrient] {
        R0 - MX { set offset $x }
        R180 - MY { set offset [expr {$width - $x}] }
        R90 - MYR90 { set offset [expr {$height - $y}] }
        R270 - MXR90 { set offset $y }
    }
    return [expr {[[$inst getBBox] xMin] + $offset}]
}
foreach inst $macros {
    set name [plain_path $inst]
    set pin_x {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                lappend pin_x [placed_x $inst [expr {([$geometry xMin] + [$geometry xMax]) / 2}] [expr {([$geometry yMin] + [$geometry yMax]) / 2}]]
            }
        }
    }
    set box [$inst getBBox]
    set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set mean_pin [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
    set mean_box [expr {([$box xMin] + [$box xMax]) / 2.0}]
    judge [expr {abs($mean_pin - $die_centre) < abs($mean_box - $die_centre)}] "macro $name pins" \
        [format "pin edge at %.3f um, macro centre at %.3f, die centre at %.3f" [to_um $mean_pin] [to_um $mean_box] [to_um $die_centre]]
}

# Check halos, the core edge and overlaps
foreach inst $macros {
    set name [plain_path $inst]
    set halo [$inst getHalo]
    set halo_values [expr {$halo eq "NULL" ? "none" : [lmap value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] { to_um $value }]}]
    judge [expr {$halo ne "NULL" && [lsort -unique -real $halo_values] == [list $macro_halo]}] "macro $name halo" "$halo_values um"
    set box [$inst getBBox]
    set margins [lmap value [list [expr {[$box xMin] - $core_x0}] [expr {[$box yMin] - $core_y0}] \
        [expr {$core_x1 - [$box xMax]}] [expr {$core_y1 - [$box yMax]}]] { to_um $value }]
    set nearest [tcl::mathfunc::min {*}$margins]
    judge [expr {$nearest >= $macro_halo - 1e-6}] "macro $name core edge" [format "%.3f um to the nearest core edge" $nearest]
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            judge 0 "macro $name overlap" "overlaps [plain_path $other]"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set halo_dbu [expr {round($macro_halo * $dbu)}]
        if {[$row_box xMin] < [$box xMax] + $halo_dbu && [$box xMin] - $halo_dbu < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $halo_dbu && [$box yMin] - $halo_dbu < [$row_box yMax]} {
            judge 0 "macro $name keep-out" "row [$row getName] enters the halo"
            break
        }
    }
}

# Check the utilization at the floorplan
set cell_area 0.0
foreach inst $cells {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    }
}

# Take the union of the macros and their halos within the core
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list \
        [expr {max([to_um [$box xMin]] - $macro_halo, [to_um $core_x0])}] \
        [expr {max([to_um [$box yMin]] - $macro_halo, [to_um $core_y0])}] \
        [expr {min([to_um [$box xMax]] + $macro_halo, [to_um $core_x1])}] \
        [expr {min([to_um [$box yMax]] + $macro_halo, [to_um $core_y1])}]]
}
set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
set ys [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
set blocked 0.0
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} {
                set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0)}]
                break
            }
        }
    }
}
set free_area [expr {[to_um [expr {$core_x1 - $core_x0}]] * [to_um [expr {$core_y1 - $core_y0}]] - $blocked}]
set utilization [expr {100 * $cell_area / $free_area}]
if {$check_stage eq "floorplan"} {
    judge [expr {abs($utilization - 100 * $floorplan_utilization) <= 1.0}] "utilization" \
        [format "%.1f%% of %.1f um2 outside macros and halos, planned %.0f%%" $utilization $free_area [expr {100 * $floorplan_utilization}]]
} else {
    puts [format "check: note  utilization after placement %.1f%%" $utilization]
}

# Check the pins: south edge, layer and order
proc bus_bits {name} {
    set bits {}
    foreach term [$::block getBTerms] {
        set term_name [$term getName]
        if {$term_name eq $name} {
            lappend bits [list 0 $term]
        } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" $term_name -> index]} {
            lappend bits [list $index $term]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}
set order [concat {*}[lmap name $pins_west_of_clock { bus_bits $name }] [bus_bits $clock_pin] \
    {*}[lmap name $pins_east_of_clock { bus_bits $name }]]
set signal_terms [lsearch -all -inline -not -regexp [lmap term [$block getBTerms] {
    expr {[$term getSigType] in {POWER GROUND} ? "-" : $term}
}] {^-$}]
judge [expr {[llength $order] == [llength $signal_terms]}] "pin order list" \
    "[llength $order] of [llength $signal_terms] signal ports named"
set previous_x ""
set off_edge {}
set wrong_layer {}
set out_of_order {}
foreach term $order {
    set boxes [[lindex [$term getBPins] 0] getBoxes]
    set box [lindex $boxes 0]
    if {[$box yMin] != [$die yMin]} {
        lappend off_edge [$term getName]
    }
    if {[[$box getTechLayer] getName] ne $pin_layer} {
        lappend wrong_layer [$term getName]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$previous_x ne "" && $x <= $previous_x} {
        lappend out_of_order [$term getName]
    }
    set previous_x $x
}
judge [expr {[llength $off_edge] == 0}] "pins on the south edge" "[llength $off_edge] elsewhere [lrange $off_edge 0 3]"
judge [expr {[llength $wrong_layer] == 0}] "pins on $pin_layer" "[llength $wrong_layer] elsewhere [lrange $wrong_layer 0 3]"
judge [expr {[llength $out_of_order] == 0}] "pin order west to east" "[llength $out_of_order] out of order [lrange $out_of_order 0 3]"
set clock_box [lindex [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBoxes] 0]
set clock_offset [to_um [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
judge [expr {$clock_offset < 0.2}] "clock pin in the middle" [format "%.3f um off the middle" $clock_offset]

# Check the routing layers and supply pins
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set signal_top [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
judge [expr {[[$tech findLayer $signal_top] getRoutingLevel] <= $top_level && [[$tech findLayer $clock_top] getRoutingLevel] <= $top_level}] \
    "routing layers" "signals $signal_layers, clocks $clock_layers, top $top_routing_layer"
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high_shapes
            }
        }
    }
}
judge [expr {$high_shapes == 0}] "supply wires up to $top_routing_layer" "$high_shapes shapes above"

# Check supply pins and scan chains on the placed layout
if {$check_stage eq "placed"} {
    # Check the supply pins
    foreach net_name {VDD VSS} {
        set layers {}
        set term [$block findBTerm $net_name]
        if {$term ne "NULL"} {
            foreach bpin [$term getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        judge [expr {[llength $layers] > 0 && [lsort -unique $layers] eq [list $power_pin_layer]}] "$net_name pins" \
            "[llength $layers] pin shapes on [lsort -unique $layers]"
    }

    proc is_repeater {inst} {
        set inputs 0
        set outputs 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} { incr inputs }
            if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
        }
        return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm SI] eq "NULL"}]
    }

    # Find the pins that a net reaches through buffers and inverters
    proc reached {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pins {*}[reached [$output getNet]]
                    }
                }
            } else {
                lappend pins $iterm
            }
        }
        foreach term [$net getBTerms] {
            lappend pins $term
        }
        return $pins
    }

    set scan_flops [lsearch -all -inline -not -exact [lmap inst $cells {
        expr {[[$inst getMaster] findMTerm SI] ne "NULL" ? $inst : "-"}
    }] -]
    set flops_left [llength [lsearch -all -regexp [lmap inst $cells { [$inst getMaster] getName }] {^(DFF|DHL|DLL|ASYNC)}]]
    judge [expr {$flops_left == 0}] "every flop a scan flop" "$flops_left flops without scan"

    # Follow each chain from its scan input to its scan output
    set in_chain {}
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        set ended 0
        while {$net ne "NULL" && $length <= [llength $scan_flops]} {
            set next_pins [lsearch -all -inline -regexp [lmap pin [reached $net] {
                expr {[string match *dbBTerm* $pin] ? ([$pin getName] eq "scan_out\[$chain\]" ? "OUT" : "-") : ([[$pin getMTerm] getName] eq "SI" ? $pin : "-")}
            }] {^[^-]}]
            if {"OUT" in $next_pins} {
                set ended 1
                break
            }
            if {[llength $next_pins] != 1} {
                break
            }
            set flop [[lindex $next_pins 0] getInst]
            if {[dict exists $in_chain $flop]} {
                break
            }
            dict set in_chain $flop $chain
            incr length
            set last $flop
            set net [[$flop findITerm QN] getNet]
        }
        judge $ended "scan chain $chain" "$length flops from scan_in\[$chain\] to scan_out\[$chain\]"
        lappend lengths $length
        if {$last ne ""} {
            judge [expr {![regexp -- $synchronizer_first_stage [plain_path $last]]}] "scan chain $chain end" \
                "ends on [plain_path $last]"
        }
    }
    judge [expr {[dict size $in_chain] == [llength $scan_flops]}] "every scan flop in a chain" \
        "[dict size $in_chain] of [llength $scan_flops]"
    judge [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chains balanced" "lengths $lengths"

    # Check that scan_en reaches every scan enable pin
    set enable_pins [lmap pin [reached [[$block findBTerm $scan_enable_port] getNet]] {
        expr {[string match *dbITerm* $pin] ? $pin : "-"}
    }]
    set enabled 0
    foreach pin $enable_pins {
        if {$pin ne "-" && [[$pin getMTerm] getName] eq "SE" && [[$pin getInst] getMaster] ne "" && [[[$pin getInst] getMaster] findMTerm SI] ne "NULL"} {
            incr enabled
        }
    }
    judge [expr {$enabled == [llength $scan_flops]}] "scan enable" "$scan_enable_port reaches $enabled of [llength $scan_flops] scan flops"

    # Check that every cell is placed
    set unplaced [llength [lsearch -all -exact [lmap inst $cells { $inst isPlaced }] 0]]
    judge [expr {$unplaced == 0}] "cells placed" "$unplaced unplaced"
}

if {$failures > 0} {
    puts "check: $failures FAILED"
    exit 1
}
puts "check: all passed"
