# Hand-off load check in the timer

set level $::env(CHECK_LEVEL)
set log_dir $::env(CHECK_LOG_DIR)
set session $::env(CHECK_NAME)
set partition_lib [expr {[info exists ::env(CHECK_PARTITION_LIB)] ? $::env(CHECK_PARTITION_LIB) : ""}]
set written_sdc [expr {[info exists ::env(CHECK_WRITTEN_SDC)] ? $::env(CHECK_WRITTEN_SDC) : ""}]
puts "check-handoff: timer session $session on $level"

source scripts/check_handoff_common.tcl
set check_stem $session
set check_where " in $session"

# Check the inputs first, since a missing one must fail
if {$written_sdc ne ""} {
    set inputs [concat $::env(CHECK_LIBS) $partition_lib $::env(CHECK_NETLIST) $written_sdc]
} else {
    set inputs [concat $::env(CHECK_LIBS) $partition_lib $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)]
}
foreach input $inputs {
    if {![file isfile $input] || [file size $input] == 0} {
        check_fail "missing or empty $input"
    }
}

# Read the platform's cells, then the partition's model
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
if {$partition_lib ne ""} {
    read_quietly partition_liberty {
        read_liberty $partition_lib
    }
}

# Link the routed netlist, the partition as a library cell at the top
read_quietly link {
    read_verilog $::env(CHECK_NETLIST)
    link_design $level
}
if {$level eq "boomslang"} {
    set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == search_partition" *] { get_full_name $cell }]]
    set expected [lmap index {0 1 2 3 4 5 6 7} { string cat u_partition_ $index }]
    if {$partitions ne $expected} {
        check_fail "instances of search_partition are '$partitions', expected $expected"
    }
}
puts "check-handoff: linked $level, [llength [get_cells *]] instances"

# Count the commands of a constraint file, continued lines joined
proc sdc_commands {path} {
    set source [open $path]
    set text [string map [list "\\\n" " "] [read $source]]
    close $source
    set counts [dict create]
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        dict incr counts [lindex [split $line] 0]
    }
    return $counts
}

proc command_count {counts command} {
    expr {[dict exists $counts $command] ? [dict get $counts $command] : 0}
}

# Read a written SDC back alone, as an integrator would
if {$written_sdc ne ""} {
    read_quietly written_sdc {
        read_sdc $written_sdc
    }

    # Show the clocks, delays and exceptions that were read
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    set periods [lmap clock $clocks { format "%s %.1f" $clock [get_property [get_clocks $clock] period] }]
    set counts [sdc_commands $written_sdc]
    set exceptions 0
    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
        incr exceptions [command_count $counts $command]
    }
    puts [format "check-handoff: read %s: clocks %s ps, %d input and %d output delays, %d exceptions" \
        [file tail $written_sdc] [join $periods ", "] [command_count $counts set_input_delay] \
        [command_count $counts set_output_delay] $exceptions]
    foreach clock $::env(CHECK_CLOCKS) {
        if {$clock ni $clocks} {
            check_fail "no clock $clock after reading $written_sdc, only '$clocks'"
        }
    }

    # Write what the timer holds and compare it command by command
    # A line that the timer dropped without a message shows up here.
    set rewritten $log_dir/$session.sdc
    write_sdc -no_timestamp $rewritten
    set held [sdc_commands $rewritten]
    foreach command [lsort -unique [concat [dict keys $counts] [dict keys $held]]] {
        if {[command_count $counts $command] != [command_count $held $command]} {
            check_fail "$command: [command_count $counts $command] in $written_sdc, [command_count $held $command] held by the timer"
        }
    }
    puts "check-handoff: the timer holds all [tcl::mathop::+ {*}[dict values $counts]] commands of [file tail $written_sdc]"

    # Fail on unconstrained endpoints and the other setup problems
    # This timer drops a clock gate's rising arc when a case constant turns on
    # the gate's fall-only conditional arc, as scan_en at 1 does to the kit's
    # ICG cells, and every register behind the gate then loses its clock. Only
    # then are the endpoints checked again with the case constants lifted.
    set setup_report $log_dir/${session}_check_setup.rpt
    set clean [check_setup -verbose > $setup_report]
    if {!$clean} {
        with_output_to_variable disabled { report_disabled_edges }
        set gates [lsearch -all -inline -regexp [split $disabled "\n"] {^\S+ CLK GCLK constant}]
        set source [open $setup_report]
        set problems [lsearch -all -inline -regexp [split [read $source] "\n"] {^\S}]
        close $source
        if {[llength $gates] == 0} {
            check_fail "check_setup on [file tail $written_sdc]: [join $problems {, }], see $setup_report"
        }
        set source [open $written_sdc]
        set constants [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{([^\}]+)\}\]} [read $source]]
        close $source
        set ports [lmap {line port} $constants { set port }]
        if {![regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $problems -> unconstrained]} {
            set unconstrained 0
        }
        puts "check-handoff: $unconstrained endpoints unconstrained with $ports held, which shuts [llength $gates] clock gates in this timer"
        foreach port $ports {
            unset_case_analysis [get_ports $port]
        }
        set setup_report $log_dir/${session}_check_setup_lifted.rpt
        if {![check_setup -verbose > $setup_report]} {
            set source [open $setup_report]
            set problems [lsearch -all -inline -regexp [split [read $source] "\n"] {^\S}]
            close $source
            check_fail "check_setup on [file tail $written_sdc] with $ports free: [join $problems {, }], see $setup_report"
        }
        puts "check-handoff: check_setup clean on [file tail $written_sdc] with $ports free"
    } else {
        puts "check-handoff: check_setup clean on [file tail $written_sdc], no unconstrained endpoints"
    }
} else {
    # Read the parasitics and the source constraints
    set corner $::env(CHECK_CORNER)
    read_quietly parasitics {
        read_spef $::env(CHECK_SPEF)
    }
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found ([0-9]+) unannotated} $annotation -> unannotated]} {
        check_fail "cannot read the parasitic annotation at $corner"
    }
    puts "check-handoff: $unannotated drivers without parasitics at $corner"
    set clock_tree_built 1
    read_quietly constraints {
        read_sdc $::env(CHECK_SDC)
        set_propagated_clock [all_clocks]
    }

    # Report setup and hold
    foreach side {max min} check {setup hold} {
        with_output_to_variable worst [list report_worst_slack -$side -digits 1]
        with_output_to_variable total [list report_tns -$side -digits 1]
        if {![regexp {(-?[0-9]+\.[0-9]+)} $worst -> worst_slack] || ![regexp {(-?[0-9]+\.[0-9]+)} $total -> total_slack]} {
            check_fail "cannot read the $check slack at $corner: $worst $total"
        }
        puts [format "check-handoff: %s func %s %s worst %.1f ps, total negative %.1f ps" \
            $level $corner $check $worst_slack $total_slack]
    }
}
puts "check-handoff: timer session $session done"
