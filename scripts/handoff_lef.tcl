# Hand-off load check of an abstract with its timing models

set macro $::env(CHECK_MACRO)
set log_dir $::env(CHECK_LOG_DIR)
set expected_size $::env(CHECK_MACRO_SIZE)
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : ""}]
puts "check-handoff: abstract of $macro"

source scripts/check_handoff_common.tcl
set check_stem $macro
set check_where ""

foreach input [concat $::env(CHECK_MACRO_LEF) $::env(CHECK_MACRO_LIBS) $netlist] {
    if {![file isfile $input] || [file size $input] == 0} {
        check_fail "missing or empty $input"
    }
}

# Read the kit's views, then the macro's abstract
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_quietly abstract {
    read_lef $::env(CHECK_MACRO_LEF)
}
set master [[ord::get_db] findMaster $macro]
if {$master eq "NULL"} {
    check_fail "no master $macro after reading $::env(CHECK_MACRO_LEF)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set size [format "%.3f x %.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
if {$size ne $expected_size} {
    check_fail "$macro abstract is $size um, expected $expected_size"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$mterm getName]
    }
}

# Compare the abstract's pins with each corner's model, bit by bit
foreach model $::env(CHECK_MACRO_LIBS) {
    set library [file rootname [file tail $model]]
    read_quietly $library {
        read_liberty $model
    }
    set lib_pins {}
    foreach pin [get_lib_pins -quiet $library/$macro/*] {
        if {[$pin is_bus]} {
            set members [$pin member_iterator]
            while {[$members has_next]} {
                lappend lib_pins [[$members next] name]
            }
            $members finish
        } else {
            lappend lib_pins [get_property $pin name]
        }
    }
    set lef_only [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
    set lib_only [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
    if {[llength $lib_pins] == 0 || [llength $lef_only] > 0 || [llength $lib_only] > 0} {
        check_fail "$model and the abstract differ: only in LEF [lrange $lef_only 0 9], only in Liberty [lrange $lib_only 0 9]"
    }
}
puts "check-handoff: $macro abstract $size um, [llength $lef_pins] signal pins as in [llength $::env(CHECK_MACRO_LIBS)] models"

# Link a netlist that instantiates the macro against the abstract
if {$netlist ne ""} {
    read_quietly link {
        read_verilog $netlist
        link_design $::env(CHECK_NETLIST_TOP)
    }
    set instances [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] eq $macro ? [$inst getName] : [continue]}
    }]
    puts "check-handoff: $::env(CHECK_NETLIST_TOP) linked with [llength $instances] instances of $macro"
    if {[llength $instances] != $::env(CHECK_INSTANCES)} {
        check_fail "[llength $instances] instances of $macro in $netlist, expected $::env(CHECK_INSTANCES)"
    }
}
puts "check-handoff: abstract of $macro done"
