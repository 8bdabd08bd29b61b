# Hold buffers by path class

# Stop on any input that is missing
# HOLD_PARASITICS is placement or global_routing for an estimate, or a SPEF.
foreach name {HOLD_DB HOLD_LIBS HOLD_SDC HOLD_PARASITICS HOLD_REPORT PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "hold: FAIL  $name is not set"
        exit 1
    }
}
set parasitics $::env(HOLD_PARASITICS)
foreach file [concat $::env(HOLD_DB) $::env(HOLD_SDC) $::env(HOLD_LIBS)] {
    if {![file exists $file]} {
        puts "hold: FAIL  missing $file"
        exit 1
    }
}
if {$parasitics ni {placement global_routing} && ![file exists $parasitics]} {
    puts "hold: FAIL  parasitics are neither an estimate nor a file: $parasitics"
    exit 1
}
puts "hold: $::env(HOLD_DB), parasitics $parasitics"

# Read the fast corner alone, where hold binds
foreach library $::env(HOLD_LIBS) {
    read_liberty $library
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# Time the layout as the flow does, with scan shift free behind the tree
set clock_tree_built 1
read_sdc $::env(HOLD_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
} else {
    read_spef $parasitics
}

# Tell a repeater and a hold buffer
proc is_repeater {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}
proc is_hold_buffer {inst} {
    return [expr {[is_repeater $inst] && [string match hold* [$inst getName]]}]
}

# Find the instance that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# Count the hold buffers between a load net and its driver, through repeaters
proc buffers_before {net} {
    set count 0
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_repeater $driver]} break
        if {[is_hold_buffer $driver]} {
            incr count
        }
        set net [[$driver findITerm A] getNet]
    }
    return $count
}

# List the load pins and ports that a net reaches through repeaters
proc reached_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend loads {*}[reached_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend loads "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads [$bterm getName]
    }
    return $loads
}

# Find the clock gate above a clock pin, or the root
proc clock_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return root
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return root
        }
        set net [$input getNet]
    }
    return root
}

# Mean clock arrival at a clock pin, in ps
proc clock_arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# Class every hold end by what launches and what captures it
# Shift paths between registers are told apart by where their clocks part:
# on one leaf net, under one clock gate, or under different gates. Skew is the
# capture clock's mean arrival less the launch clock's.
set ends [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
    puts "hold: FAIL  no hold ends found"
    exit 1
}
puts "hold: classing [llength $ends] hold ends"
set report [open $::env(HOLD_REPORT).tsv w]
puts $report [join {end class slack_ps hold_buffers launch skew_ps launch_gate capture_gate} \t]
set end_class [dict create]
set unread {}
foreach path_end $ends {
    set end_pin [get_property $path_end endpoint]
    set end_name [get_full_name $end_pin]
    set start_pin [get_property $path_end startpoint]
    set launch [get_full_name $start_pin]
    set skew ""
    set launch_gate ""
    set capture_gate ""

    # Find the end's pin or port and the hold buffers before it
    if {[$end_pin is_top_level_port]} {
        set end_term [$block findBTerm $end_name]
        set end_net [$end_term getNet]
        set end_kind [expr {[string match scan_out* $end_name] ? "shift_port" : "output"}]
    } else {
        set end_term [$block findITerm $end_name]
        if {$end_term eq "NULL"} {
            lappend unread $end_name
            continue
        }
        set end_net [$end_term getNet]
        set pin [[$end_term getMTerm] getName]
        if {[[[$end_term getInst] getMaster] isBlock]} {
            set end_kind sram
        } elseif {$pin eq "SI"} {
            set end_kind shift
        } elseif {$pin eq "SE"} {
            set end_kind enable
        } else {
            set end_kind data
        }
    }
    set buffers [buffers_before $end_net]

    # Find where the launch and capture clocks part
    if {[$start_pin is_top_level_port]} {
        set start_kind port
    } else {
        set start_kind register
        set launch_inst [$block findInst [get_full_name [$start_pin instance]]]
        set capture_pin [get_property $path_end endpoint_clock_pin]
        set launch_clock [$launch_inst findITerm CLK]
        if {$launch_clock ne "NULL" && $capture_pin ne "" && $capture_pin ne "NULL"} {
            set capture_clock [$block findITerm [get_full_name $capture_pin]]
            set skew [format %.1f [expr {[clock_arrival $capture_pin] - [clock_arrival [get_pins [$launch_inst getName]/CLK]]}]]
            set launch_gate [clock_gate $launch_clock]
            set capture_gate [clock_gate $capture_clock]
            if {[$launch_clock getNet] eq [$capture_clock getNet]} {
                set start_kind leaf
            } elseif {$launch_gate eq $capture_gate} {
                set start_kind gate
            } else {
                set start_kind gates
            }
        }
    }

    # Name the class
    switch -- $end_kind,$start_kind {
        shift,leaf { set class "shift, one leaf" }
        shift,gate { set class "shift, one gate" }
        shift,gates { set class "shift, across gates" }
        shift,port { set class "shift, from scan_in" }
        shift_port,leaf - shift_port,gate - shift_port,gates - shift_port,register { set class "shift, to scan_out" }
        enable,port { set class "scan enable" }
        sram,port - data,port - output,port { set class "functional, from a port" }
        sram,leaf - sram,gate - sram,gates - sram,register { set class "functional, into an SRAM" }
        output,leaf - output,gate - output,gates - output,register { set class "functional, to a port" }
        default { set class "functional, between registers" }
    }
    dict set end_class $end_name $class
    puts $report [join [list $end_name $class [format %.1f [expr {[$path_end slack] * 1e12}]] $buffers $launch $skew \
        $launch_gate $capture_gate] \t]
}
close $report
if {[llength $unread] > 0} {
    puts "hold: FAIL  [llength $unread] hold ends not found in the database, such as [lindex $unread 0]"
    exit 1
}

# Give each hold buffer the class of the ends that it reaches
# A load that is no hold end, such as a gate input, counts as functional. A
# buffer before ends of several classes is counted under all of them joined.
puts "hold: classing the hold buffers"
set counts [dict create]
set hold_buffers 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    incr hold_buffers
    set classes {}
    foreach load [reached_loads [[$inst findITerm Y] getNet]] {
        if {[dict exists $end_class $load]} {
            lappend classes [dict get $end_class $load]
        } else {
            lappend classes "functional, between registers"
        }
    }
    dict incr counts [join [lsort -unique $classes] " + "]
}

# Count the ends of each class and those that have hold buffers
set ends_all [dict create]
set ends_buffered [dict create]
set report [open $::env(HOLD_REPORT).tsv]
gets $report
while {[gets $report line] >= 0} {
    lassign [split $line \t] end class slack buffers
    dict incr ends_all $class
    if {$buffers > 0} {
        dict incr ends_buffered $class
    }
}
close $report

# Print the summary
set classes {
    "shift, one leaf" "shift, one gate" "shift, across gates" "shift, from scan_in" "shift, to scan_out"
    "scan enable" "functional, from a port" "functional, into an SRAM" "functional, between registers"
    "functional, to a port"
}
foreach class [dict keys $counts] {
    if {$class ni $classes} {
        lappend classes $class
    }
}
set summary [open $::env(HOLD_REPORT).summary w]
foreach class $classes {
    set values {}
    foreach table [list $counts $ends_buffered $ends_all] {
        lappend values [expr {[dict exists $table $class] ? [dict get $table $class] : 0}]
    }
    if {[string match "* + *" $class]} {
        set line [format "hold: %5d hold buffers shared by %s" [lindex $values 0] $class]
    } else {
        set line [format "hold: %-30s %5d hold buffers, %5d of %5d ends buffered" $class {*}$values]
    }
    puts $line
    puts $summary $line
}
set line "hold: $hold_buffers hold buffers in all"
puts $line
puts $summary $line
close $summary
puts "hold: wrote $::env(HOLD_REPORT).tsv and .summary"
