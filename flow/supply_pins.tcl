# Supply pin shapes

# List the straps of a supply net on one layer, as boxes in um
proc supply_straps {net_name layer_name} {
    set block [ord::get_db_block]
    set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            lappend straps [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
                [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
        }
    }
    return $straps
}

# Make the given boxes, in um, the only pin shapes of a supply net
proc set_supply_pins {net_name layer_name boxes} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set scale [$tech getDbUnitsPerMicron]
    set layer [$tech findLayer $layer_name]
    set net [$block findNet $net_name]
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $net_name]
    }
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    $term setSpecial
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set pin [odb::dbBPin_create $term]
        $pin setPlacementStatus FIRM
        odb::dbBox_create $pin $layer [expr {round($x0 * $scale)}] [expr {round($y0 * $scale)}] \
            [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}]
    }
    puts "layout: $net_name pins are [llength $boxes] shapes on $layer_name"
}
