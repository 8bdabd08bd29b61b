# Partition power grid

source flow/load.tcl

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the core, the top strap layer run out to the core's edge
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$core_strap_m5
add_pdn_stripe -grid core -layer M6 {*}$core_strap_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs, whose supply rails run along M4 under the M5 straps
# The deck's wider via spacing applies from V6 up, and the partition's grid
# ends on M6, so the default cut arrays stand here.
set sram_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Make the supply pins the landings of the top's M7 straps
# The M6 stripes stay whole, but only the footprint of each V6 array that the
# top puts on them is a pin, so that a tool that loads the block at its pins
# loads it where the top feeds it.
source flow/supply_pins.tcl
set first_column [dict create VSS $supply_pin_offset VDD [expr {$supply_pin_offset + $supply_pin_step}]]
foreach net_name {VDD VSS} {
    set boxes {}
    foreach strap [supply_straps $net_name $power_pin_layer] {
        lassign $strap x0 y0 x1 y1
        set count 0
        for {set x [dict get $first_column $net_name]} {$x + $supply_pin_width <= $x1 + 1e-6} {set x [expr {$x + $supply_pin_pitch}]} {
            lappend boxes [list $x $y0 [expr {$x + $supply_pin_width}] $y1]
            incr count
        }
        if {$count != $supply_pins_per_strap} {
            stage_fail "$net_name strap $strap takes $count pins, $supply_pins_per_strap planned"
        }
    }
    set_supply_pins $net_name $power_pin_layer $boxes
}

# Check that every supply pin reaches the grid
check_supplies

save_stage
