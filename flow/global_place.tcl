# Global placement and scan stitching

source flow/load.tcl
source flow/scan_chains.tcl

# Place, driven by timing
global_placement -timing_driven -density $place_density

# Place the spare groups over the difference lanes and the write path
place_spares [list NULL [grid_points [unit_box $spare_units] $spare_pitch lanes]]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $flops] == 0} {
    stage_fail "no scan flop to stitch"
}

# Part the flops into chains of equal length from west to east
set flops [lsort -integer -index 1 $flops]
set chain_length [expr {int(ceil(double([llength $flops]) / $scan_chains))}]

# Order each chain as a serpentine over four columns
# Each column runs north and then back south, so that both ends of a chain lie
# near the interface pins on the south edge.
proc serpentine {members} {
    set column_length [expr {int(ceil([llength $members] / 4.0))}]
    set order {}
    for {set column 0} {$column < 4} {incr column} {
        set part [lrange $members [expr {$column * $column_length}] [expr {($column + 1) * $column_length - 1}]]
        set part [lsort -integer -index 2 $part]
        if {$column % 2} {
            set part [lreverse $part]
        }
        lappend order {*}[lmap flop $part { lindex $flop 0 }]
    }
    return $order
}

# Stitch each chain from its scan input to its scan output
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]

    # Keep a synchronizer's first stage off the end, and stitch
    set order [keep_off_end [serpentine $members] first_stage]
    set net [chain_flops [scan_input_net "scan_in\[$chain\]"] $order]
    drive_scan_output "scan_out\[$chain\]" $net
    puts "scan: chain $chain holds [llength $order] flops"
}

# Buffer every port, the stitched scan outputs too
# A port then drives or loads one small cell beside its pin, whatever logic
# lies behind it. The clock port is left to the tree.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# Check the stitched netlist
check_constraints
check_supplies pins

save_stage
