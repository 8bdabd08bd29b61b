# Hand-off load check in the timer, one corner a session

set corner $::env(CHECK_CORNER)
set log_dir $::env(CHECK_LOG_DIR)
puts "check-handoff: timer at $corner"

source scripts/check_handoff_common.tcl
set check_stem $corner
set check_where " at $corner"

# Check the inputs first, since a missing one must fail
set inputs [concat $::env(CHECK_LIBS) $::env(CHECK_PARTITION_LIB) $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $::env(CHECK_SDC)]
foreach input $inputs {
    if {![file isfile $input] || [file size $input] == 0} {
        check_fail "missing or empty $input"
    }
}

# Read the platform's cells, then the partition's model
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_quietly partition_liberty {
    read_liberty $::env(CHECK_PARTITION_LIB)
}

# Link the top's routed netlist with the partition as a library cell
read_quietly link {
    read_verilog $::env(CHECK_NETLIST)
    link_design boomslang
}
set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == search_partition" *] { get_full_name $cell }]]
set expected [lmap index {0 1 2 3 4 5 6 7} { string cat u_partition_ $index }]
if {$partitions ne $expected} {
    check_fail "instances of search_partition are '$partitions', expected $expected"
}
puts "check-handoff: linked boomslang, [llength [get_cells *]] instances, 8 of search_partition"

# Read the parasitics and constraints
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
    puts [format "check-handoff: boomslang func %s %s worst %.1f ps, total negative %.1f ps" \
        $corner $check $worst_slack $total_slack]
}
puts "check-handoff: timer at $corner done"
