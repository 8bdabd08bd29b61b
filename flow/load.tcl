# Design loading for a layout stage

set level $::env(LEVEL)
set results $::env(RESULTS_DIR)
set stage_output $::env(STAGE_OUTPUT)
set stage [file tail $stage_output]
source flow/$level/settings.tcl
puts "layout: $level stage $stage"

# Stop the stage on a failed check
proc stage_fail {message} {
    puts "layout: FAILED: $message"
    exit 1
}
source flow/spare_cells.tcl

# Read the slow corner, and the fast one where the stage gets its libraries
if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
    define_corners slow fast
    foreach library $::env(SLOW_LIBS) {
        read_liberty -corner slow $library
    }
    foreach library $::env(FAST_LIBS) {
        read_liberty -corner fast $library
    }
} else {
    foreach library $::env(SLOW_LIBS) {
        read_liberty $library
    }
}

# Read the netlist of synthesis or the database of the stage before
set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $stage_input
    link_design $level
} else {
    read_db $stage_input
}
set block [ord::get_db_block]

# Read the constraints, failing on any warning
# A pattern that matches nothing only warns, so the messages of the read are
# kept in a file of their own and any warning or error there stops the stage.
# Stages after the clock tree set clock_tree_built first, so that the port
# delays count from the registers' mean clock arrival.
proc read_constraints {} {
    global stage_output scan_enable_port
    set sdc_log $stage_output.sdc.log
    log_begin $sdc_log
    read_sdc $::env(SDC_FILE)
    log_end
    set sdc_messages [open $sdc_log]
    set sdc_problems [lsearch -all -inline -regexp [split [read $sdc_messages] "\n"] {WARNING|ERROR|Warning|Error}]
    close $sdc_messages
    if {[llength $sdc_problems] > 0} {
        stage_fail "the constraints did not read cleanly:\n[join $sdc_problems \n]"
    }

    # Leave scan_en free in the layout
    # The functional constraints hold scan_en at 0, which also turns off every
    # check at the scan flops' SI pins. The layout times the shift paths at the
    # functional clock instead, so that they are constrained and get their hold
    # repair too.
    unset_case_analysis [get_ports $scan_enable_port]
}
read_constraints

# Wire values and cells in use
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Limit the routing layers once the tracks exist
proc limit_routing_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
if {[llength [$block getTrackGrids]] > 0} {
    limit_routing_layers
}

# Check the constraints for unclocked or unconstrained points
proc check_constraints {} {
    with_output_to_variable report { check_setup -verbose }
    if {[string trim $report] ne ""} {
        stage_fail "check_setup found gaps in the constraints:\n$report"
    }
    puts "layout: constraints complete"
}

# Check that every supply pin is connected, and that the grid reaches the cells
# Cells that global placement left off the rows cannot reach the grid yet, so
# that stage checks the connections alone.
proc check_supplies {{reach grid}} {
    global block
    global_connect
    if {$reach eq "grid"} {
        foreach net_name {VDD VSS} {
            check_power_grid -net $net_name
        }
    }
    set open_pins {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open_pins] > 0} {
        stage_fail "[llength $open_pins] supply pins are not connected, such as [join [lrange $open_pins 0 4] {, }]"
    }
    puts "layout: every supply pin connected[expr {$reach eq "grid" ? ", grid checked" : ""}]"
}

# Count the router's violations and the antenna violations of the stage
proc check_routing {} {
    global stage_output stage
    if {![file exists $stage_output.drc.rpt]} {
        stage_fail "the router wrote no violation report"
    }
    set report [open $stage_output.drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    set antennas [check_antennas -report_file $stage_output.antenna.rpt]
    puts "$stage: $violations routing violations, $antennas antenna violations"
    set summary [open $stage_output.routing w]
    puts $summary [list routing_violations $violations antenna_violations $antennas]
    close $summary
}

# Extract the routed wires, write them and time them at every corner
# Run this only once the stage's database is written, since extraction drops
# the router's patches from the database in memory.
proc extract_wires {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_wires $spef
}
proc read_wires {spef} {
    set corners [lmap scene [sta::scenes] { $scene name }]
    if {[llength $corners] > 1} {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

# Report setup and hold with their worst paths, and keep the worst slacks
# With both corners read, setup binds at the slow one and hold at the fast one.
proc report_stage_timing {} {
    global stage_output stage
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $stage_output.timing.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        >> $stage_output.timing.rpt
    report_clock_skew -digits 1 >> $stage_output.timing.rpt
    set figures {}
    foreach side {max min} name {setup hold} {
        set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
        puts [format "%s: %s worst slack %.1f ps, total negative slack %.1f ps" $stage $name $worst $total]
        lappend figures "${name}_worst_ps" [format %.1f $worst] "${name}_total_negative_ps" [format %.1f $total]
    }
    set summary [open $stage_output.slack w]
    puts $summary $figures
    close $summary
}

# Write the database, a DEF for the open tools and a netlist
proc save_stage {} {
    global stage_output
    check_spare_cells
    write_def $stage_output.def
    write_verilog -remove_cells {TAPCELL*} $stage_output.v
    write_db $stage_output.odb
    puts "layout: wrote $stage_output.odb"
}
