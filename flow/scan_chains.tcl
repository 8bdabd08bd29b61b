# Scan chain stitching and order

# Find the buffer that a port alone drives or loads
proc port_buffer {term} {
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        return "NULL"
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return "NULL"
    }
    return $inst
}

# Find the net behind a scan input port, past its buffer
proc scan_input_net {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
        stage_fail "no port $name"
    }
    set buffer [port_buffer $term]
    if {$buffer ne "NULL"} {
        return [[$buffer findITerm Y] getNet]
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

# Chain flops from a net onwards and return the net of the last output
proc chain_flops {net flops} {
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set next [[$inst findITerm QN] getNet]
        if {$next eq "NULL"} {
            set next [odb::dbNet_create $::block "[$inst getName]_scan_out"]
            if {$next eq "NULL"} {
                stage_fail "no new net for the scan output of [$inst getName]"
            }
            [$inst findITerm QN] connect $next
        }
        set net $next
    }
    return $net
}

# Keep flops that fail a test off the end of a list
proc keep_off_end {flops test} {
    set last [expr {[llength $flops] - 1}]
    while {$last > 0 && [{*}$test [lindex $flops $last]]} {
        incr last -1
    }
    return [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
}

# Tell a synchronizer's first stage
proc first_stage {inst} {
    return [regexp -- $::synchronizer_first_stage [string map {\\ {}} [$inst getName]]]
}

# Drive a scan output port from a net, past its buffer, and sweep what drove it before
proc drive_scan_output {name net} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
        stage_fail "no port $name"
    }
    set buffer [port_buffer $term]
    if {$buffer ne "NULL"} {
        set load [$buffer findITerm A]
    } else {
        set load $term
    }
    set old_net [$load getNet]
    $load connect $net
    if {$old_net ne "NULL" && $old_net ne $net} {
        remove_dead_logic $old_net
    }
}

# Find the scan input, partition pin or port that a chain net reaches,
# directly or through buffers and inverter pairs, repair's clock inverters too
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
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            set found [scan_sink [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# Find the net behind a scan input port, past its buffer, once the ports are buffered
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
# the buffers and inverter pairs that drive a scan output alone
# Buffers on the way there may serve other loads too, so they stay as they are.
proc end_pin {sink} {
    if {[catch {$sink getInst}] == 0} {
        return $sink
    }
    set pin $sink
    set inverters 0
    set chosen $sink
    while {1} {
        set net [$pin getNet]
        set driver "NULL"
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "NULL" || $loads != 1} break
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)} $master]} break
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inverters
        }
        set pin [[$driver getInst] findITerm A]
        if {$inverters % 2 == 0} {
            set chosen $pin
        }
    }
    return $chosen
}

# Collect the segments of every chain: start net, flops, end pin
# A chain that passes through a partition is cut there into two segments.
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

# Reorder every chain segment along the clock tree
# Within a segment the flops are put in the order of the tree's branches, each
# branch where it first appears along the segment, so that most shift paths
# start and end on one leaf net and the others on near branches. poor_end is
# a test of the flops that may not end a segment.
proc order_chains_along_tree {poor_end} {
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
        set order [keep_off_end $order $poor_end]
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

    # Remove buffers and inverters left driving nothing, but the spares
    set removed 0
    foreach inst [$::block getInsts] {
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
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
}
