# Flat timing of the top with every partition's own netlist and parasitics

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set partition_instances [lmap index {0 1 2 3 4 5 6 7} { string cat u_partition_ $index }]
puts "flat: mode $mode at $corner, parasitics $::env(FLAT_PARASITICS)"

# Stop on any input that is missing
foreach name {FLAT_SDC FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST} {
    if {![file exists $::env($name)]} {
        puts "flat: FAIL  missing $::env($name)"
        exit 1
    }
}
foreach name {FLAT_TOP_SPEF FLAT_PARTITION_SPEF} {
    if {$::env($name) eq "" || ![file exists $::env($name)]} {
        puts "flat: FAIL  missing SPEF for $name: '$::env($name)'"
        exit 1
    }
}

# Read the corner's libraries, with the SRAMs' typical view
# Each corner runs in a session of its own, as the sign-off command times them.
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}

# Link the top with the partitions as their own netlists
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier boomslang
set partition_count [llength [get_cells -quiet $partition_instances]]
if {$partition_count != 8} {
    puts "flat: FAIL  $partition_count of 8 partition instances linked"
    exit 1
}
puts "flat: linked [llength [get_cells -hier *]] instances"

# Read each level's parasitics, a partition's under its instance
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partition_instances {
    read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# Fail on a driver without parasitics that has loads
# Outputs left open, such as a full adder's unused carry, have no wire to
# extract, and the estimate leaves out the nets of tie cells, which carry no
# timing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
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
if {![regexp {Found ([0-9]+) unannotated} $annotation -> unannotated]} {
    puts "flat: FAIL  cannot read the parasitic annotation"
    exit 1
}
puts "flat: $unannotated drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded] > 0} {
    puts "flat: FAIL  drivers with loads but no parasitics: [lrange $loaded 0 9]"
    exit 1
}

# Read the mode's constraints behind the built tree
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The SRAMs have a typical view only, so they carry twice the derate of the
# cells, on their delays and on their setup and hold times alike: each check
# of a macro pin asks 10% more than the view gives.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Report the worst paths and keep the worst slacks
set failures 0
set summary [open $report.summary w]
file delete $report.rpt
foreach side {max min} check {setup hold} {
    report_checks -path_delay $side -group_path_count 2 -format full_clock_expanded -fields {slew cap} -digits 1 \
        >> $report.rpt
    with_output_to_variable worst { report_worst_slack -$side -digits 1 }
    with_output_to_variable total { report_tns -$side -digits 1 }
    if {![regexp {(-?[0-9]+\.[0-9]+)} $worst -> worst_slack] || ![regexp {(-?[0-9]+\.[0-9]+)} $total -> total_slack]} {
        puts "flat: FAIL  cannot read the $check slack: $worst $total"
        exit 1
    }
    if {$worst_slack < 0} {
        set verdict FAIL
        incr failures
    } else {
        set verdict pass
    }
    set line [format "flat: %-4s  %s %s %s worst %.1f ps, total negative %.1f ps" \
        $verdict $mode $corner $check $worst_slack $total_slack]
    puts $line
    puts $summary $line
}
close $summary

if {$failures > 0} {
    puts "flat: $mode FAILED at $failures checks"
    exit 1
}
puts "flat: $mode passed"
