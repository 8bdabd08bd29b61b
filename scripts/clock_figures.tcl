# Clock tree figures of one level

set level $::env(FIGURE_LEVEL)
set mode $::env(FIGURE_MODE)
set partition_instances [lmap index {0 1 2 3 4 5 6 7} { string cat u_partition_ $index }]
puts "clock: $level in $mode at the slow corner"

# Stop on any input that is missing
set inputs [list $::env(FIGURE_SDC) $::env(FIGURE_PARTITION_NETLIST) $::env(FIGURE_PARTITION_SPEF)]
if {$level eq "boomslang"} {
    lappend inputs $::env(FIGURE_TOP_NETLIST) $::env(FIGURE_TOP_SPEF)
}
foreach path [concat $inputs $::env(FIGURE_LIBS)] {
    if {$path eq "" || ![file exists $path]} {
        puts "clock: FAIL  missing input '$path'"
        exit 1
    }
}

# Read the slow corner's libraries
foreach library $::env(FIGURE_LIBS) {
    read_liberty $library
}

# Link the level, the top with the partitions as their own netlists
read_verilog $::env(FIGURE_PARTITION_NETLIST)
if {$level eq "boomslang"} {
    read_verilog $::env(FIGURE_TOP_NETLIST)
    link_design -hier boomslang
    if {[llength [get_cells -quiet $partition_instances]] != 8} {
        puts "clock: FAIL  the top does not hold the eight partitions"
        exit 1
    }
    read_spef $::env(FIGURE_TOP_SPEF)
    foreach instance $partition_instances {
        read_spef -path $instance $::env(FIGURE_PARTITION_SPEF)
    }
} else {
    link_design search_partition
    read_spef $::env(FIGURE_PARTITION_SPEF)
}

# Read the mode's constraints behind the built tree
set clock_tree_built 1
read_sdc $::env(FIGURE_SDC)
set_propagated_clock [all_clocks]

# Time the tree without the derates, so that insertion and skew are those of
# the wires and cells alone. Derates change no slew.
unset_timing_derate

# Slew limit of each Liberty pin, in ps
# A pin without its own max_transition takes the library's default.
proc read_slew_limits {files} {
    set limits {}
    foreach path $files {
        set channel [open $path]
        set scale 1.0
        set default {}
        set cell {}
        set pin {}
        set depth 0
        set cell_depth 0
        set pin_depth 0
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*time_unit\s*:\s*"1(ps|ns)"} $line -> unit]} {
                set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
            } elseif {[regexp {^\s*default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
                set default [expr {$value * $scale}]
            } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
                set cell $name
                set cell_depth $depth
            } elseif {$cell ne "" && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
                set pin $name
                set pin_depth $depth
                if {$default ne ""} {
                    dict set limits $cell/$pin $default
                }
            } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
                dict set limits $cell/$pin [expr {$value * $scale}]
            }
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$pin ne "" && $depth <= $pin_depth} {
                set pin {}
            }
            if {$cell ne "" && $depth <= $cell_depth} {
                set cell {}
            }
        }
        close $channel
    }
    return $limits
}
set slew_limits [read_slew_limits $::env(FIGURE_LIBS)]
set fixed_limit {}
if {[info exists ::env(FIGURE_SLEW_LIMIT_NS)] && $::env(FIGURE_SLEW_LIMIT_NS) ne ""} {
    if {![string is double -strict $::env(FIGURE_SLEW_LIMIT_NS)]} {
        puts "clock: FAIL  slew limit '$::env(FIGURE_SLEW_LIMIT_NS)' is not a number of ns"
        exit 1
    }
    set fixed_limit [expr {$::env(FIGURE_SLEW_LIMIT_NS) * 1000.0}]
    puts "clock: slew limit $fixed_limit ps on every pin"
} else {
    puts "clock: slew limit of each pin from Liberty, [dict size $slew_limits] pins read"
}

# Walk each clock tree from its port
# Buffers, inverters and clock gates pass the clock on; a register's clock pin
# ends it. Pins are taken across the partition boundaries.
set report [open $::env(FIGURE_REPORT).pins w]
set figures [open $::env(FIGURE_REPORT).figures w]
set failures 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set tree_pins {}
    set sinks {}
    set others {}
    set pending {}
    foreach source [get_property $clock sources] {
        lappend pending [list [get_nets -of_objects $source] 0]
    }
    set seen {}
    set boundary {}
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property $pin is_hierarchical]} {
                set inner [get_nets -quiet [get_full_name $pin]]
                if {$inner eq ""} {
                    puts "clock: FAIL  no net behind [get_full_name $pin]"
                    exit 1
                }
                dict set boundary [get_full_name $pin] $inner
                lappend pending [list $inner $inverted]
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set port [get_property $pin name]
            if {[string match ICG* $master] && $port eq "CLK"} {
                set output GCLK
                set next_inverted $inverted
            } elseif {[regexp {^(BUF|HB)} $master] && $port eq "A"} {
                set output Y
                set next_inverted $inverted
            } elseif {[regexp {^(INV|CKINV)} $master] && $port eq "A"} {
                set output Y
                set next_inverted [expr {!$inverted}]
            } elseif {[get_property $pin is_register_clock]} {
                lappend tree_pins [list $pin $master $port]
                lappend sinks [list $pin $inverted]
                continue
            } else {
                lappend tree_pins [list $pin $master $port]
                lappend others $pin
                continue
            }
            set driver [get_pins [get_full_name $cell]/$output]
            lappend tree_pins [list $pin $master $port] [list $driver $master $output]
            lappend pending [list [get_nets -of_objects $driver] $next_inverted]
        }
    }
    if {[llength $sinks] == 0} {
        puts "clock: FAIL  $clock_name reaches no register"
        exit 1
    }
    if {[llength $others] > 0} {
        puts "clock: note  $clock_name reaches [llength $others] pins that are neither gate nor register,\
            such as [get_full_name [lindex $others 0]]"
    }

    # Check the slew at every pin of the tree
    set worst {}
    set worst_inside {}
    set over 0
    foreach entry $tree_pins {
        lassign $entry pin master port
        set name [get_full_name $pin]
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            puts "clock: FAIL  no slew at $name"
            exit 1
        }
        if {$fixed_limit ne ""} {
            set limit $fixed_limit
        } elseif {[dict exists $slew_limits $master/$port]} {
            set limit [dict get $slew_limits $master/$port]
        } else {
            puts "clock: FAIL  no Liberty slew limit for $master/$port at $name"
            exit 1
        }
        set inside [expr {$level eq "boomslang" && [regexp {^u_partition_[0-7]/} $name]}]
        puts $report [format "%s %s %.1f %.1f" [expr {$inside ? "partition" : "level"}] $name $slew $limit]
        if {$slew > $limit} {
            incr over
            if {$over <= 5} {
                puts [format "clock: FAIL  slew %.1f ps at %s, above %.1f ps" $slew $name $limit]
            }
        }
        if {$inside} {
            if {$worst_inside eq "" || $slew > [lindex $worst_inside 0]} {
                set worst_inside [list $slew $limit $name]
            }
        } elseif {$worst eq "" || $slew > [lindex $worst 0]} {
            set worst [list $slew $limit $name]
        }
    }
    set failures [expr {$failures + $over}]
    lassign $worst slew limit name
    puts [format "clock: %s %s %d pins, worst slew %.1f ps at %s (limit %.1f ps), %d over" \
        $clock_name $mode [llength $tree_pins] $slew $name $limit $over]
    puts $figures [format "figure: %s_%s_clock_slew_%s_ss %.1f ps" $level $clock_name $mode $slew]
    puts $figures [format "figure: %s_%s_clock_slew_limit_%s_ss %.1f ps" $level $clock_name $mode $limit]
    puts $figures [format "figure: %s_%s_clock_pins_over_slew_%s_ss %d pins" $level $clock_name $mode $over]
    if {$worst_inside ne ""} {
        lassign $worst_inside slew limit name
        puts [format "clock: %s %s inside the partitions, worst slew %.1f ps at %s (limit %.1f ps)" \
            $clock_name $mode $slew $name $limit]
        puts $figures [format "figure: flat_partition_%s_clock_slew_%s_ss %.1f ps" $clock_name $mode $slew]
    }

    # Insertion and skew in the functional mode
    if {$mode ne "func"} continue
    set own {}
    set all {}
    set inverted_sinks 0
    foreach entry $sinks {
        lassign $entry pin inverted
        # Take the transition that the clock's rising edge makes at the pin.
        set arrival [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
        if {$arrival eq ""} {
            puts "clock: FAIL  no clock arrival at [get_full_name $pin]"
            exit 1
        }
        incr inverted_sinks $inverted
        lappend all $arrival
        if {![regexp {^u_partition_[0-7]/} [get_full_name $pin]]} {
            lappend own $arrival
        }
    }
    if {$inverted_sinks > 0} {
        puts "clock: note  $clock_name reaches $inverted_sinks registers through an odd number of inverters"
    }
    set groups [list $level $own]
    if {$level eq "boomslang" && [llength $all] > [llength $own]} {
        lappend groups flat $all
    }
    foreach {group arrivals} $groups {
        set minimum [tcl::mathfunc::min {*}$arrivals]
        set maximum [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "clock: %s %s at %d register and SRAM clock pins, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            $group $clock_name [llength $arrivals] $minimum $maximum $mean [expr {$maximum - $minimum}]]
        puts $figures [format "figure: %s_%s_insertion_min_func_ss %.1f ps" $group $clock_name $minimum]
        puts $figures [format "figure: %s_%s_insertion_max_func_ss %.1f ps" $group $clock_name $maximum]
        puts $figures [format "figure: %s_%s_skew_func_ss %.1f ps" $group $clock_name [expr {$maximum - $minimum}]]
    }

    # Arrival at each partition's clock pin
    # The timer keeps no arrival on a hierarchical pin, so the first cell input
    # behind it stands in, which adds the partition's short wire to it.
    if {$level ne "boomslang" || $clock_name ne "core_clk"} continue
    set entries {}
    foreach instance $partition_instances {
        if {![dict exists $boundary $instance/core_clk]} {
            puts "clock: FAIL  $clock_name does not reach $instance/core_clk"
            exit 1
        }
        set inner [get_pins -quiet -of_objects [dict get $boundary $instance/core_clk] -filter "direction == input"]
        if {[llength $inner] == 0} {
            puts "clock: FAIL  nothing behind $instance/core_clk"
            exit 1
        }
        set arrival [tcl::mathfunc::min {*}[lmap pin $inner { get_property $pin arrival_max_rise }]]
        lappend entries $arrival
        puts [format "clock: %s/core_clk reached at %.1f ps (%s)" $instance $arrival [get_full_name [lindex $inner 0]]]
    }
    puts $figures [format "figure: boomslang_partition_clock_pin_insertion_min_func_ss %.1f ps" [tcl::mathfunc::min {*}$entries]]
    puts $figures [format "figure: boomslang_partition_clock_pin_insertion_max_func_ss %.1f ps" [tcl::mathfunc::max {*}$entries]]
}
close $report
close $figures

if {$failures > 0} {
    puts "clock: $level $mode FAILED, $failures pins over their slew limit"
    exit 1
}
puts "clock: $level $mode passed"
