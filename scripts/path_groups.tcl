# Worst setup slack by class of path on a placed or routed level

set database $::env(GROUPS_DB)
set report $::env(GROUPS_REPORT)
source flow/$::env(LEVEL)/settings.tcl
puts "groups: $database with $::env(GROUPS_SDC)"

# Read the layout at the slow corner
foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Take the wires from the extraction, the global routes or the placement
if {[info exists ::env(GROUPS_SPEF)] && $::env(GROUPS_SPEF) ne ""} {
    read_sdc $::env(GROUPS_SDC)
    read_spef $::env(GROUPS_SPEF)
    set_propagated_clock [all_clocks]
    set clock_tree_built 1
    read_sdc $::env(GROUPS_SDC)
    set wires extracted
} else {
    if {[catch {estimate_parasitics -global_routing}]} {
        estimate_parasitics -placement
        set wires placement
    } else {
        set wires "global routes"
    }
    read_sdc $::env(GROUPS_SDC)
}
puts "groups: wires from $wires"

# Find the classes' ends
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICGx*"]
set gate_enables [get_pins -quiet -of_objects $gates -filter "direction == input && name != CLK"]
set sram_cells [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
set sram_inputs [get_pins -quiet -of_objects $sram_cells -filter "direction == input && name != clk"]
set sram_outputs [get_pins -quiet -of_objects $sram_cells -filter "direction == output"]
set registers [all_registers -edge_triggered -data_pins]
set register_clocks [all_registers -edge_triggered -clock_pins]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# Report the worst path of each class
set out [open $report w]
proc worst {name arguments} {
    global out
    set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts $out [format "%-46s %9s" $name "none"]
        puts "groups: $name none"
        return
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack] * 1.0}]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%-46s %9.1f  %s -> %s" $name $slack $start $end]
    puts "groups: $name [format %.1f $slack] ps, $start -> $end"
}
puts $out [format "%-46s %9s  %s" class "slack/ps" "worst path"]
worst "registers to registers" [list -from $register_clocks -to $registers]
worst "registers to clock-gate enables" [list -from $register_clocks -to $gate_enables]
if {[llength $sram_cells] > 0} {
    worst "SRAM outputs to registers" [list -from $sram_cells -to $registers]
    worst "registers to SRAM inputs" [list -from $register_clocks -to $sram_inputs]
}
foreach {name pattern} {reconstruction recon_* current cur_* results result_* ring ring_* window win_* "partition control" {rst_n half reference*} scan scan_*} {
    set group_inputs [get_ports -quiet $pattern -filter "direction == input"]
    set group_outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {[llength $group_inputs] > 0} {
        worst "$name inputs to registers" [list -from $group_inputs -to $registers]
        if {[llength $gate_enables] > 0} {
            worst "$name inputs to clock-gate enables" [list -from $group_inputs -to $gate_enables]
        }
    }
    if {[llength $group_outputs] > 0} {
        worst "$name outputs" [list -to $group_outputs]
    }
}
set partition_outputs [get_ports -quiet best_*]
if {[llength $partition_outputs] > 0} {
    worst "search results outputs" [list -to $partition_outputs]
}
if {[llength [get_clocks -quiet ring_clk]] > 0} {
    worst "ring to core crossing" [list -from [get_clocks ring_clk] -to [get_clocks core_clk]]
    worst "core to ring crossing" [list -from [get_clocks core_clk] -to [get_clocks ring_clk]]
}
set partitions [get_cells -quiet -hierarchical -filter "ref_name == search_partition"]
if {[llength $partitions] > 0} {
    worst "registers to partitions" [list -from $register_clocks -to [get_pins -of_objects $partitions -filter "direction == input"]]
    worst "partitions to registers" [list -from $partitions -to $registers]
}
close $out
puts "groups: wrote $report"
