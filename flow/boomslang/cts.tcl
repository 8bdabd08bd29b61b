# Top level clock tree and repair after it

source flow/load.tcl
estimate_parasitics -placement

# Estimate clock wires on the layer that carries the tree
set_wire_rc -clock -layer $clock_wire_layer

# Build the trees along the spine to the slew limit at the slow corner
# Each partition's model gives its own insertion delay, so the tree reaches the
# partition's clock pin that much earlier than the spine's registers, and the
# registers on both sides of every partition port are clocked together.
set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]

# Read the constraints again, now against the built tree
# The delays of scan_en are added to each other for its two clocks, so the
# ones read before the tree, counted from an ideal clock edge, would stay
# beside the new ones and ask for hold buffers on every scan enable pin.
# They are removed first.
unset_input_delay -clock core_clk [get_ports $scan_enable_port]
unset_input_delay -clock ring_clk [get_ports $scan_enable_port]
set ::clock_tree_built 1
read_constraints
set_max_transition $clock_max_slew -clock_path [all_clocks]
set_propagated_clock [all_clocks]

# Legalize the tree
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1

# Reorder the scan chains along the clock tree
# Global placement stitched the chains by place, before the tree existed, so
# neighbours in a chain often hang on different gated branches. The skew and
# the derate between those branches then ask for a hold buffer on most shift
# paths at the fast corner. Within each segment, between the scan pins and the
# partitions, the flops are put in the order of the tree's branches, each
# branch where it first appears along the segment, so that most shift paths
# start and end on one leaf net and the others on near branches.

# Find the scan input, partition pin or port that a chain net reaches,
# directly or through buffers and inverter pairs
proc scan_sink {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([[[$iterm getInst] getMaster] isBlock] && [string match scan_in* $pin])} {
            return $iterm
        }
    }
    foreach term [$net getBTerms] {
        if {[string match scan_out* [$term getName]]} {
            return $term
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set found [scan_sink [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# Find the net behind a scan input port, past its buffer
proc scan_start_net {name} {
    set net [[$::block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# Find the pin that ends a segment: a partition's scan input, or the input of
# the buffer that drives a scan output alone
# Buffers on the way there may serve other loads too, so they stay as they are.
proc end_pin {sink} {
    if {[catch {$sink getInst}] == 0} {
        return $sink
    }
    foreach iterm [[$sink getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set output [$iterm getNet]
            if {[regexp {^BUF} [[$inst getMaster] getName]] && [llength [$output getITerms]] == 1} {
                return [$inst findITerm A]
            }
        }
    }
    return $sink
}

# Collect the segments of every chain: start net, flops, end pin
proc scan_segments {} {
    set segments {}
    foreach term [$::block getBTerms] {
        if {![string match scan_in* [$term getName]]} continue
        set net [scan_start_net [$term getName]]
        set start $net
        set flops {}
        while {1} {
            set sink [scan_sink $net]
            if {$sink eq ""} {
                stage_fail "scan chain from [$term getName] stops at net [$net getName]"
            }
            if {[catch {$sink getMTerm} mterm] == 0 && [$mterm getName] eq "SI"} {
                lappend flops [$sink getInst]
                set net [[[$sink getInst] findITerm QN] getNet]
                continue
            }
            lappend segments [list $start $flops [end_pin $sink]]
            if {[catch {$sink getInst} partition] == 0} {
                set output [string map {scan_in scan_out} [[$sink getMTerm] getName]]
                set net [[$partition findITerm $output] getNet]
                set start $net
                set flops {}
                continue
            }
            break
        }
    }
    return $segments
}

# Tell flops that may not end a segment
proc first_stage {inst} {
    return [regexp -- $::synchronizer_first_stage [string map {\\ {}} [$inst getName]]]
}
proc feeds_partition {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return 1
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [feeds_partition [[$inst findITerm Y] getNet]]} {
            return 1
        }
    }
    return 0
}
proc poor_end {inst} {
    return [expr {[first_stage $inst] || [feeds_partition [[$inst findITerm QN] getNet]]}]
}

# List the clock nets from the root down to a leaf net
proc clock_path {net} {
    set path [list $net]
    while {1} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set input "NULL"
        foreach pin {A CLK} {
            set candidate [$driver findITerm $pin]
            if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
                set input $candidate
                break
            }
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
        set path [linsert $path 0 $net]
    }
    return [lmap item $path { $item getName }]
}

# Regroup and restitch each segment
set segments [scan_segments]
set moved 0
set total 0
foreach segment $segments {
    lassign $segment start flops end
    if {[llength $flops] == 0} continue
    set paths {}
    foreach inst $flops {
        lappend paths [list [clock_path [[$inst findITerm CLK] getNet]] $inst]
    }

    # Sort by the branch at each level, the leaves first, keeping ties in order
    set depth [tcl::mathfunc::max {*}[lmap entry $paths { llength [lindex $entry 0] }]]
    for {set level [expr {$depth - 1}]} {$level >= 0} {incr level -1} {
        set rank [dict create]
        foreach entry $paths {
            set net [lindex $entry 0 $level]
            if {![dict exists $rank $net]} {
                dict set rank $net [dict size $rank]
            }
        }
        set keyed [lmap entry $paths { list [dict get $rank [lindex $entry 0 $level]] $entry }]
        set paths [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
    }
    set order [lmap entry $paths { lindex $entry 1 }]

    # Keep a flop that may not end a segment off its end, and restitch
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [poor_end [lindex $order $last]]} {
        incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    set net $start
    foreach inst $order {
        set input [$inst findITerm SI]
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
            incr moved
        }
        set net [[$inst findITerm QN] getNet]
    }
    if {[$end getNet] ne $net} {
        $end disconnect
        $end connect $net
    }
    incr total [llength $order]
}

# Remove buffers and inverters left driving nothing
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}

# Check that the chains hold every flop still
set after 0
foreach segment [scan_segments] {
    incr after [llength [lindex $segment 1]]
}
if {$after != $total} {
    stage_fail "the chains held $total flops before the new order and $after after it"
}
puts "scan: [llength $segments] segments, $total flops, $moved scan inputs moved, $removed buffers removed"
estimate_parasitics -placement

# Report the clock arrival at each partition against the spine's registers
# A partition's pin should lead the registers by the partition's insertion delay.
set register_arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} continue
    lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "cts: %d registers on core_clk, mean clock arrival %.1f ps" [llength $register_arrivals] $register_mean]
foreach inst [get_cells -filter "ref_name == $partition_master"] {
    set pin [get_pins [get_full_name $inst]/$clock_pin]
    set arrival [get_property $pin arrival_max_rise]
    puts [format "cts: %s clock pin at %.1f ps, %.1f ps ahead of the registers" \
        [get_full_name $inst] $arrival [expr {$register_mean - $arrival}]]
}

# Repair setup at the slow corner, then hold at both
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize and check
detailed_placement
check_placement -verbose
check_supplies

# Report timing at both corners
estimate_parasitics -placement
check_constraints
report_stage_timing
save_stage
