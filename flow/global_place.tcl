# Global placement and scan stitching

source flow/load.tcl

# Place, driven by timing
global_placement -timing_driven -density $place_density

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

# Find or make the net of a port
proc port_net {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
        stage_fail "no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $term connect $net
    }
    return $net
}

# Remove logic that no longer drives anything, such as the tie behind a scan output
proc remove_dead_logic {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : "NULL"} }]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            if {$input ne "NULL"} {
                remove_dead_logic $input
            }
        }
    }
}

# Stitch each chain from its scan input to its scan output
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
    set order [serpentine $members]

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [regexp -- $synchronizer_first_stage [string map {\\ {}} [[lindex $order $last] getName]]]} {
        incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength [$block getNets]]"]
            [$inst findITerm QN] connect $previous
        }
    }
    set output_term [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$output_term getNet]
    $output_term connect $previous
    if {$old_net ne "NULL"} {
        remove_dead_logic $old_net
    }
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
