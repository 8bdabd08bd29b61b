# Top level global placement, scan stitching and port buffers

source flow/load.tcl
source flow/scan_chains.tcl

# Find the rows of the south band, the lowest rows of the core
set row_bottoms [lsort -integer -unique [lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_bottom [lindex $row_bottoms 0]
set band_top [expr {[lindex $row_bottoms [expr {$south_rows - 1}]] + $row_height}]
set core [$block getCoreArea]

# Buffer the ports, and keep the stream ports' buffers in the south band
# The band is a region of their own, so that no other cell is placed there.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set band_region [odb::dbRegion_create $block port_band]
$band_region setRegionType EXCLUSIVE
odb::dbBox_create $band_region [$core xMin] $band_bottom [$core xMax] $band_top
set band_group [odb::dbGroup_create $band_region port_band]
set band_buffers 0
foreach term [$block getBTerms] {
    if {[regexp {^(recon|cur|result)_} [$term getName]]} {
        set buffer [port_buffer $term]
        if {$buffer eq "NULL"} {
            stage_fail "stream port [$term getName] has no buffer"
        }
        $band_group addInst $buffer
        incr band_buffers
    }
}
puts "ports: $band_buffers stream port buffers kept in the south band"

# Keep every port buffer and its net to the port through placement
# The placer's timing-driven repairs are kept. They took the buffers off 20
# stream inputs once, and once put a buffer between a scan input and its port
# buffer.
set port_buffers [dict create]
foreach term [$block getBTerms] {
    set buffer [port_buffer $term]
    if {$buffer ne "NULL"} {
        dict set port_buffers [$term getName] [$buffer getName]
    }
}
set port_nets [lmap name [dict keys $port_buffers] { [[$block findBTerm $name] getNet] getName }]
set_dont_touch [get_cells [dict values $port_buffers]]
set_dont_touch [get_nets $port_nets]

# Place, driven by timing, with room around each cell for the spine's routes
global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding

# Check that each port still has its buffer
unset_dont_touch [get_cells [dict values $port_buffers]]
unset_dont_touch [get_nets $port_nets]
dict for {name buffer_name} $port_buffers {
    set buffer [port_buffer [$block findBTerm $name]]
    if {$buffer eq "NULL" || [$buffer getName] ne $buffer_name} {
        stage_fail "port $name lost its buffer $buffer_name in placement"
    }
}
puts "ports: [dict size $port_buffers] port buffers kept through placement"

# Find the spine between the rows of partitions
set spine_bottom [$core yMin]
set spine_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq $south_orientation} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

# Place the spare groups along the spine, in the south band, and over the
# ring node and the register file
set spine_points [grid_points [list [$core xMin] $spine_middle [$core xMax] $spine_middle] $spare_pitch spine]
set band_points [grid_points [list [$core xMin] $band_bottom [$core xMax] $band_bottom] $spare_pitch band]
set register_points [grid_points [unit_box $spare_units] $spare_pitch register]
place_spares [list NULL $spine_points $band_group $band_points NULL $register_points]

# Find the port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Collect the scan flops of each clock with their places
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    set box [$inst getBBox]
    set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch -- [clock_port [$inst findITerm CLK]] {
        core_clk { lappend core_flops $flop }
        ring_clk { lappend ring_flops $flop }
        default { stage_fail "flop [$inst getName] is clocked by neither core_clk nor ring_clk" }
    }
}
puts "scan: [llength $core_flops] flops on core_clk, [llength $ring_flops] on ring_clk"

# Find the partitions by master and name
set partitions [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master && [regexp -- $partition_pattern [$inst getName] -> index]} {
        dict set partitions $index $inst
    }
}
if {[dict size $partitions] != $core_chains / 2} {
    stage_fail "[dict size $partitions] partitions found for $core_chains core chains"
}

# Share the core flops out by place
# Each column of partitions takes a quarter of the flops, west to east, and
# each of its four chains a band of those from south to north, so that the
# chains through the south partition run in the south half of the spine.
proc slices {members count} {
    set size [expr {int(ceil(double([llength $members]) / $count))}]
    set result {}
    for {set slice 0} {$slice < $count} {incr slice} {
        lappend result [lrange $members [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]]
    }
    return $result
}
set shares {}
foreach column [slices [lsort -integer -index 1 $core_flops] 4] {
    foreach band [slices [lsort -integer -index 2 $column] 4] {
        lappend shares $band
    }
}

# Order a share as a loop from the west edge and back
# The southern half runs east and the northern half back west, so that both
# ends of the chain lie towards the scan pins.
proc loop_order {members} {
    set members [lsort -integer -index 2 $members]
    set middle [expr {[llength $members] / 2}]
    set outbound [lsort -integer -index 1 [lrange $members 0 [expr {$middle - 1}]]]
    set inbound [lsort -integer -decreasing -index 1 [lrange $members $middle end]]
    return [list [lmap flop $outbound { lindex $flop 0 }] [lmap flop $inbound { lindex $flop 0 }]]
}

# Tell a flop that already drives a partition, directly or through buffers
# Its output must not also feed a partition's scan input, since the model
# cannot know that two of its pins switch as one.
proc reaches_partition {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return 1
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [reaches_partition [[$inst findITerm Y] getNet]]} {
            return 1
        }
    }
    return 0
}
proc drives_partition {inst} {
    return [reaches_partition [[$inst findITerm QN] getNet]]
}

# Stitch the core chains, each through one chain of its partition
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set partition [dict get $partitions [expr {$chain / 2}]]
    set port_index [expr {$chain % 2}]
    lassign [loop_order [lindex $shares $chain]] outbound inbound
    set outbound [keep_off_end $outbound drives_partition]
    set inbound [keep_off_end $inbound first_stage]

    # Take the partition's scan pins off the ports
    set partition_input [$partition findITerm "scan_in\[$port_index\]"]
    set partition_output [$partition findITerm "scan_out\[$port_index\]"]
    $partition_input disconnect
    $partition_output disconnect

    # Run out along the spine, through the partition and back
    set net [chain_flops [scan_input_net "scan_in\[$chain\]"] $outbound]
    $partition_input connect $net
    set partition_net [odb::dbNet_create $block "scan_partition_${chain}"]
    $partition_output connect $partition_net
    set net [chain_flops $partition_net $inbound]
    drive_scan_output "scan_out\[$chain\]" $net
    puts "scan: chain $chain holds [llength $outbound] + [llength $inbound] top flops around [$partition getName] scan_in\[$port_index\]"
}

# Stitch the ring chain
lassign [loop_order $ring_flops] outbound inbound
set order [keep_off_end [concat $outbound $inbound] first_stage]
set net [chain_flops [scan_input_net "scan_in\[$ring_chain\]"] $order]
drive_scan_output "scan_out\[$ring_chain\]" $net
puts "scan: chain $ring_chain holds [llength $order] top flops on ring_clk"

# Check the stitched netlist
check_constraints
check_supplies pins

save_stage
