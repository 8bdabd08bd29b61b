# Hand-off timing reports of one level

set level $::env(LEVEL)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set report_dir $::env(TIMING_DIR)
set path_count 20
puts "handoff-timing: $level, mode $mode at $corner"

# Stop on an input that is missing
foreach name {TIMING_NETLIST TIMING_SPEF TIMING_SDC} {
    if {$::env($name) eq "" || ![file exists $::env($name)]} {
        puts "handoff-timing: FAIL  missing $name '$::env($name)'"
        exit 1
    }
}
foreach library $::env(TIMING_LIBS) {
    if {![file exists $library]} {
        puts "handoff-timing: FAIL  missing $library"
        exit 1
    }
}

# Read this corner alone and the routed netlist
foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
read_verilog $::env(TIMING_NETLIST)
link_design $level
puts "handoff-timing: linked [llength [get_cells *]] instances"

# Read the extracted wires and fail on a loaded driver without them
# Outputs left open have no wire to extract, and tie cells carry no timing.
read_spef $::env(TIMING_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated} $annotation -> unannotated]} {
    puts "handoff-timing: FAIL  cannot read the parasitic annotation"
    exit 1
}
set loaded {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded $name
    }
}
puts "handoff-timing: $unannotated drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded] > 0} {
    puts "handoff-timing: FAIL  drivers with loads but no parasitics: [lrange $loaded 0 9]"
    exit 1
}

# Read the mode's constraints behind the built tree
set clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Write the mode's constraints as read, once, so that the hand-off SDC stands
# without the sign-off command's port-budget script that the source one reads
if {$corner eq "ss"} {
    set written [file dirname $report_dir]/${level}_${mode}_written.sdc
    write_sdc -no_timestamp $written
    puts "handoff-timing: wrote $written"
}

# Report the worst paths of each check, and keep the worst slacks
# Setup binds at the slow corner alone, hold at both.
if {$corner eq "ss"} {
    set checks {setup max hold min}
} else {
    set checks {hold min}
}
set failures 0
set summary [open $report_dir/${mode}_$corner.summary w]
foreach {check side} $checks {
    set report $report_dir/${mode}_${corner}_$check.rpt
    report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
    with_output_to_variable worst [list report_worst_slack -$side -digits 1]
    with_output_to_variable total [list report_tns -$side -digits 1]
    if {![regexp {(-?[0-9]+\.[0-9]+)} $worst -> worst_slack] || ![regexp {(-?[0-9]+\.[0-9]+)} $total -> total_slack]} {
        puts "handoff-timing: FAIL  cannot read the $check slack: $worst $total"
        exit 1
    }
    if {$worst_slack < 0} {
        set verdict FAIL
        incr failures
    } else {
        set verdict pass
    }
    set line [format "handoff-timing: %-4s  %s %s %s %s worst %.1f ps, total negative %.1f ps" \
        $verdict $level $mode $corner $check $worst_slack $total_slack]
    puts $line
    puts $summary $line
}
close $summary

if {$failures > 0} {
    puts "handoff-timing: $level $mode $corner FAILED at $failures checks"
    exit 1
}
puts "handoff-timing: $level $mode $corner passed"
