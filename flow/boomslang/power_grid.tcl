# Top level power grid

source flow/load.tcl

# Connect every supply pin, the partitions' too
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Take the M7 straps from the partitions' supply pins
# Every partition's pins lie at one offset from its origin, and the column
# pitch is a whole number of pin pitches, so one pattern of straps across the
# die lands on every pin of every partition. The grid places a strap's centre
# at its offset.
set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set master [[ord::get_db] findMaster $partition_master]
foreach net_name {VSS VDD} {
    set columns {}
    foreach mpin [[$master findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend columns [expr {([$box xMin] + [$box xMax]) / 2 / $scale}]
            set pin_width [expr {([$box xMax] - [$box xMin]) / $scale}]
        }
    }
    dict set pin_columns $net_name [lsort -real -unique $columns]
}
set vss_columns [dict get $pin_columns VSS]
set vdd_columns [dict get $pin_columns VDD]
set pin_pitch [format %.3f [expr {[lindex $vss_columns 1] - [lindex $vss_columns 0]}]]
set core_x0 [expr {[[$block getCoreArea] xMin] / $scale}]
set strap_offset {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    if {[$inst getOrient] ni {R0 MX}} {
        stage_fail "[$inst getName] stands in [$inst getOrient], which moves its pins in x"
    }
    set landing [expr {[[$inst getBBox] xMin] / $scale + [lindex $vss_columns 0] - $core_x0}]
    lappend strap_offset [format %.3f [expr {fmod($landing, $pin_pitch)}]]
}
set strap_offset [lsort -unique $strap_offset]
if {[llength $strap_offset] != 1} {
    stage_fail "the partitions' pins lie at offsets $strap_offset from a $pin_pitch um pattern"
}
set strap_spacing [format %.3f [expr {[lindex $vdd_columns 0] - [lindex $vss_columns 0] - $pin_width}]]
set strap_m7 [list -width $pin_width -spacing $strap_spacing -pitch $pin_pitch -offset $strap_offset]
puts "layout: M7 straps $strap_m7"

# Rails of the spine and the south band, straps over the whole die
# The rails join the M7 straps by stacked vias, so that the spine keeps M4 and
# M6 for its east-west signals. From V6 up the deck wants wider cut spacing
# than the default arrays give.
define_pdn_grid -name top -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 {*}$strap_m7
add_pdn_stripe -grid top -layer M8 {*}$strap_m8
add_pdn_stripe -grid top -layer M9 {*}$strap_m9
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Partitions, joined from the M7 straps to their M6 pins
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

# Make the supply pins the footprints of the bumps on the M9 straps
# A tool that loads the block at its pins then loads it where it is fed.
source flow/supply_pins.tcl
set bumps [dict create VDD {} VSS {}]
set map [open $feed_map]
foreach line [split [read $map] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "net,*" $line]} continue
    lassign [split $line ,] net_name x y pad
    set pad_strap {}
    foreach strap [supply_straps $net_name $power_pin_layer] {
        lassign $strap x0 y0 x1 y1
        if {$x0 <= $x && $x <= $x1 && $y0 <= $y - $pad / 2 && $y + $pad / 2 <= $y1} {
            set pad_strap [list $x0 [expr {$y - $pad / 2}] $x1 [expr {$y + $pad / 2}]]
        }
    }
    if {$pad_strap eq ""} {
        stage_fail "$net_name bump at $x $y lies on no $power_pin_layer strap of $net_name"
    }
    dict lappend bumps $net_name $pad_strap
}
close $map
dict for {net_name boxes} $bumps {
    set_supply_pins $net_name $power_pin_layer $boxes
}

# Check that every supply pin reaches the grid
check_supplies

save_stage
