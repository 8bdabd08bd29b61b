# Metal-only ECO on the routed base

set clock_tree_built 1

# Read the base from its DEF
# The stage loader reads a netlist or a database, and this stage starts from
# the base's DEF, the file that the frozen check and the wiring comparison
# also read. The loader's reader is swapped for a LEF and DEF reader while it
# runs.
rename read_db read_database
proc read_db {def_file} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $def_file
}
source flow/load.tcl
rename read_db {}
rename read_database read_db
set_propagated_clock [all_clocks]

# Restore what the DEF does not carry
# The supply rules, the spare plan and the spare gates' dont_touch live in the
# base's database only. The ECO script releases the spares that it uses.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set plan [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    dict incr plan [spare_role [$inst getName]]
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        $inst setDoNotTouch 1
    }
}
odb::dbStringProperty_create $block spare_plan $plan
puts "metal_eco: [tcl::mathop::+ 0 {*}[dict values $plan]] spare cells in the base"

# Record every signal net's pins
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set base_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set base_pins [$net getName] [net_pins $net]
    }
}

# Apply the ECO's edits
set eco_script $::env(ECO_SCRIPT)
puts "metal_eco: sourcing $eco_script"
source $eco_script

# Find the nets that are new or gained or lost a pin
set changed_nets {}
set changes {}
set counts [dict create new 0 changed 0 removed 0 moved 0]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [net_pins $net]
    if {![dict exists $base_pins $name]} {
        lappend changes [list $name new 0 [llength $pins]]
    } elseif {[dict get $base_pins $name] ne $pins} {
        lappend changes [list $name changed [llength [dict get $base_pins $name]] [llength $pins]]
    } else {
        continue
    }
    dict incr counts [lindex $changes end 1]
    lappend changed_nets $net
}
dict for {name pins} $base_pins {
    if {[$block findNet $name] eq "NULL"} {
        lappend changes [list $name removed [llength $pins] 0]
        dict incr counts removed
    }
}
puts "metal_eco: [dict get $counts new] new nets, [dict get $counts changed] changed, [dict get $counts removed] removed"
if {[llength $changed_nets] == 0} {
    stage_fail "the ECO script changed no net"
}

# Destroy the old wires of the changed nets, or keep them
# A kept wire stays as it is, and the router adds the branches to the net's
# new pins and takes back those to the pins it lost, so that the net's layers
# above the patch stay as they were. With eco_keep_wires 0 the whole net is
# routed anew on the patch layers.
if {![info exists eco_keep_wires]} {
    set eco_keep_wires 1
}
puts "metal_eco: changed nets [expr {$eco_keep_wires ? {keep} : {lose}}] their old wires"
if {!$eco_keep_wires} {
    foreach net $changed_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Hold every other net as special wiring
# The router moves other nets' wires to make way, clock trunks too, but leaves
# special nets alone. A held net gets its shapes as special wires, and its own
# wire is set aside until the route is done.
set held_nets [dict create]
set shape [odb::dbShape]
proc hold_net {net} {
    global held_nets shape
    set wire [$net getWire]
    set special_wire [odb::dbSWire_create $net ROUTED]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special_wire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special_wire [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        $wire detach
    }
    $net setSpecial
    dict set held_nets [$net getName] [list $net $wire $special_wire]
}

# Give a held net its own wire back
proc release_net {name} {
    global held_nets
    lassign [dict get $held_nets $name] net wire special_wire
    odb::dbSWire_destroy $special_wire
    $net clearSpecial
    if {$wire ne "NULL"} {
        $wire attach $net
    }
    dict unset held_nets $name
    return $net
}

# Hold the nets that the ECO left alone, less the clock tree's
# A held net loses its non-default rule, and the router would keep only the
# LEF's spacing from it, half the clock rule's. The nets that carry a rule,
# the clock tree's, stay routed nets instead, so that the router keeps their
# rule's spacing from the patch. The router may then move them to make way,
# and the wiring comparison fails the stage if it did.
set ruled_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $changed_nets} continue
    if {[$net getNonDefaultRule] eq "NULL"} {
        hold_net $net
    } else {
        incr ruled_nets
    }
}
puts "metal_eco: [dict size $held_nets] nets held, $ruled_nets with a non-default rule left routed"

# Route the changed nets on the patch layers
# The route spans the level's layers, since a kept wire above the patch layers
# would otherwise be routed anew, and the patch layers are asked of the changed
# nets alone. The router's own commands for this stand with its settings.
if {[info exists ::env(ECO_LAYERS)]} {
    set eco_layers $::env(ECO_LAYERS)
} elseif {![info exists eco_layers]} {
    set eco_layers M2-M4
}
puts "metal_eco: routing [llength $changed_nets] nets on $eco_layers"
set cell_count [llength [$block getInsts]]
set patch_names [lmap net $changed_nets {$net getName}]
keep_nets_to_layers $patch_names $eco_layers
global_route -verbose
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
proc route_patch {} {
    global stage_output bottom_layer top_layer patch_names
    route_nets_first $patch_names $stage_output.drc.rpt $bottom_layer $top_layer
}
route_patch

# Free the held nets that crowd a violation, and route again
# Where the patch cannot keep to the rules, as at a spare's pins with held
# wires close by, each held net with a wire within 1 um of the violation, on
# its layer or the next, goes back to the router with its wire and is listed
# as moved. Clock nets are never freed. The changed nets that are already
# clean are held meanwhile, since a second route moves the wires it is given.
proc crowds {special_wire violations} {
    global block
    set reach [$block getDefUnits]
    foreach box [$special_wire getWires] {
        if {[$box isVia]} continue
        set level [[$box getTechLayer] getRoutingLevel]
        foreach {layer x0 y0 x1 y1} $violations {
            if {abs($level - $layer) <= 1 && [$box xMax] > $x0 - $reach && [$box xMin] < $x1 + $reach
                && [$box yMax] > $y0 - $reach && [$box yMin] < $y1 + $reach} {
                return 1
            }
        }
    }
    return 0
}
set tech [[ord::get_db] getTech]
set units [$block getDefUnits]
for {set round 1} {$round <= 2} {incr round} {
    set report [open $stage_output.drc.rpt]
    set text [read $report]
    close $report
    set violations {}
    foreach {all x0 y0 x1 y1 layer} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
        lappend violations [[$tech findLayer $layer] getRoutingLevel] \
            [expr {$x0 * $units}] [expr {$y0 * $units}] [expr {$x1 * $units}] [expr {$y1 * $units}]
    }
    if {[llength $violations] == 0} break
    set involved [lmap source [regexp -all -inline {net:\S+} $text] {string range $source 4 end}]
    foreach net $changed_nets {
        set name [$net getName]
        if {![dict exists $held_nets $name] && $name ni $involved && [string map {\\ {}} $name] ni $involved} {
            hold_net $net
        }
    }
    set crowding {}
    dict for {name held} $held_nets {
        lassign $held net wire special_wire
        if {$net ni $changed_nets && [$net getSigType] ne "CLOCK" && [crowds $special_wire $violations]} {
            lappend crowding $name
        }
    }
    if {[llength $crowding] == 0} break
    puts "metal_eco: round $round frees [llength $crowding] held nets: [join $crowding { }]"
    foreach name $crowding {
        lappend changed_nets [release_net $name]
        lappend changes [list $name moved [llength [dict get $base_pins $name]] [llength [dict get $base_pins $name]]]
        dict incr counts moved
    }
    keep_nets_to_layers $crowding $eco_layers
    route_patch
}
if {[llength [$block getInsts]] != $cell_count} {
    stage_fail "routing changed the cell count from $cell_count to [llength [$block getInsts]]"
}

# Give the held nets their own wires back, and list the nets routed anew
foreach name [dict keys $held_nets] {
    release_net $name
}
free_net_layers [lmap net $changed_nets {$net getName}]
set listing [open $stage_output.nets w]
puts $listing "# net change pins_before pins_after"
foreach change $changes {
    puts $listing [join $change " "]
}
set summary "[llength $changes] nets: [join [lmap {change count} $counts {list $count $change}] {, }]"
puts $listing "# $summary"
close $listing
puts "metal_eco: $summary"

# Check the whole layout, and stop on any violation
check_routing_rules $stage_output.drc.rpt
check_routing
set routing_file [open $stage_output.routing]
set routing [read $routing_file]
close $routing_file
if {[dict get $routing routing_violations] > 0 || [dict get $routing antenna_violations] > 0} {
    stage_fail "the patch left $routing"
}
check_placement -verbose
check_supplies

# Write the layout, and a netlist without the cells that carry no logic
check_spare_cells
write_def $stage_output.def
write_verilog -remove_cells $physical_cells $stage_output.v
write_db $stage_output.odb
puts "layout: wrote $stage_output.odb"

# Report timing on the extracted wires
extract_wires $stage_output.spef
check_constraints
report_stage_timing
