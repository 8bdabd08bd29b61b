# Flat static drop of both levels

set out $::env(FLAT_IR_DIR)
set supply $::env(FLAT_IR_SUPPLY)
set cell_limit $::env(FLAT_IR_CELL_LIMIT)
set pin_limit $::env(FLAT_IR_PIN_LIMIT)

proc fail {message} {
    puts "flat_ir: FAIL  $message"
    exit 1
}

if {[catch {

# Read the flat layout
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $out/probe.lef] {
    read_lef $lef
}
read_def $out/flat.def
set block [ord::get_db_block]

# Set the command units
# The library is of the RVT flavour, which the layout does not use. A library
# of the cells in use would make the solver add its own power estimate for
# them to the workload's figures.
read_liberty $::env(FLAT_IR_UNITS_LIB)

# Layer resistances of the platform, and M8 and M9 from the extraction rules
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Load the workload's power
puts "flat_ir: setting instance power"
set scene [sta::cmd_scene]
set power [open $out/power.tsv]
gets $power
set count 0
set total 0.0
while {[gets $power line] >= 0} {
    lassign [split $line \t] name watts
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "instance $name of power.tsv is not in the layout"
    }
    psm::set_inst_power $inst $scene $watts
    incr count
    set total [expr {$total + $watts}]
}
close $power
puts [format "flat_ir: %d instances, %.2f mW" $count [expr {$total * 1000}]]

# Solve each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach rail {VDD VSS} {
    puts "flat_ir: checking the $rail grid"
    check_power_grid -net $rail -error_file $out/$rail.connectivity.rpt
    puts "flat_ir: solving $rail"
    analyze_power_grid -net $rail -voltage_file $out/$rail.voltage.csv -error_file $out/$rail.error.rpt
}

} message]} {
    fail $message
}

# Landing points of the top's arrays on the partitions' pins
set landing [open $out/landings.tsv]
gets $landing
while {[gets $landing line] >= 0} {
    lassign [split $line \t] probe rail partition
    set probe_partition($probe) $partition
    incr expected($rail)
}
close $landing

# Worst drops per rail, at the cells and at the partitions' M6 pins
set report [open $out/flat_ir.rpt w]
puts $report "Flat static IR drop at [format %.3f $supply] V, limits $cell_limit % at any cell and $pin_limit % at the partitions' M6 pins"
set verdict pass
foreach rail {VDD VSS} {
    set voltages [open $out/$rail.voltage.csv]
    if {[gets $voltages] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        fail "$rail.voltage.csv has an unknown header"
    }
    array unset cell_worst
    array unset pin_worst
    set cells 0
    set pins 0
    while {[gets $voltages line] >= 0} {
        lassign [split $line ,] name terminal layer x y volts
        if {![string is double -strict $volts]} {
            fail "$rail.voltage.csv: line not understood: $line"
        }
        set drop [expr {$rail eq "VDD" ? $supply - $volts : $volts}]
        set name [string map {\\ {}} $name]
        if {[info exists probe_partition($name)]} {
            set group $probe_partition($name)
            if {![info exists pin_worst($group)] || $drop > [lindex $pin_worst($group) 0]} {
                set pin_worst($group) [list $drop $x $y]
            }
            incr pins
        } else {
            set group [expr {[string match u_partition_*/* $name] ? [lindex [split $name /] 0] : "top"}]
            if {![info exists cell_worst($group)] || $drop > [lindex $cell_worst($group) 0]} {
                set cell_worst($group) [list $drop $x $y $name]
            }
            incr cells
        }
    }
    close $voltages
    if {$pins != $expected($rail) || $cells == 0} {
        fail "$rail.voltage.csv has $cells cells and $pins of $expected($rail) landing probes"
    }

    # Tabulate by partition
    puts $report ""
    puts $report "$rail: $cells cells, $pins landing points"
    puts $report [format "%-14s %10s %8s  %-22s %10s %8s  %-22s %10s" level "cell mV" "cell %" "at um" \
        "M6 pin mV" "M6 pin %" "at um" "inside mV"]
    set cell_max {-1 0 0 none}
    set pin_max {-1 0 0}
    set cell_group top
    set pin_group none
    foreach group [lsort [array names cell_worst]] {
        lassign $cell_worst($group) drop x y
        if {$drop > [lindex $cell_max 0]} {
            set cell_max $cell_worst($group)
            set cell_group $group
        }
        if {[info exists pin_worst($group)]} {
            lassign $pin_worst($group) pin_drop pin_x pin_y
            if {$pin_drop > [lindex $pin_max 0]} {
                set pin_max $pin_worst($group)
                set pin_group $group
            }
            puts $report [format "%-14s %10.2f %8.3f  %-22s %10.2f %8.3f  %-22s %10.2f" $group \
                [expr {$drop * 1000}] [expr {$drop / $supply * 100}] "($x, $y)" \
                [expr {$pin_drop * 1000}] [expr {$pin_drop / $supply * 100}] "($pin_x, $pin_y)" \
                [expr {($drop - $pin_drop) * 1000}]]
        } else {
            puts $report [format "%-14s %10.2f %8.3f  %-22s" $group [expr {$drop * 1000}] \
                [expr {$drop / $supply * 100}] "($x, $y)"]
        }
    }

    # Compare with the limits
    set cell_pct [expr {[lindex $cell_max 0] / $supply * 100}]
    set pin_pct [expr {[lindex $pin_max 0] / $supply * 100}]
    set inside [expr {[lindex $cell_max 0] - [lindex $pin_max 0]}]
    set cell_verdict [expr {$cell_pct > $cell_limit ? "FAIL" : "pass"}]
    set pin_verdict [expr {$pin_pct > $pin_limit ? "FAIL" : "pass"}]
    if {$cell_verdict eq "FAIL" || $pin_verdict eq "FAIL"} {
        set verdict FAIL
    }
    foreach line [list \
        [format "%s worst cell %.2f mV (%.3f %%, limit %s %%) at %s in %s: %s" $rail [expr {[lindex $cell_max 0] * 1000}] \
            $cell_pct $cell_limit [lindex $cell_max 3] $cell_group $cell_verdict] \
        [format "%s worst M6 pin %.2f mV (%.3f %%, limit %s %%) at (%s, %s) in %s: %s" $rail [expr {[lindex $pin_max 0] * 1000}] \
            $pin_pct $pin_limit [lindex $pin_max 1] [lindex $pin_max 2] $pin_group $pin_verdict] \
        [format "%s inside the partitions %.2f mV (%.3f %%), worst cell less worst M6 pin" $rail [expr {$inside * 1000}] \
            [expr {$inside / $supply * 100}]]] {
        puts $report $line
        puts "flat_ir: $line"
    }
}
puts $report ""
puts $report "flat IR drop: $verdict"
close $report
puts "flat_ir: flat IR drop $verdict"
exit [expr {$verdict eq "pass" ? 0 : 1}]
