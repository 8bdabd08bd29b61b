# Report the worst setup and hold paths from scan_en in one mode and corner
#
# Run in openroad from the project's root, on the layout database and the
# parasitics of a sign-off run:
#   SCAN_DB      the run's layout database (OUT/layout/final.odb)
#   SCAN_SPEF    the run's parasitics of the corner
#   SCAN_LIBS    the corner's Liberty files, macros' views last
#   SCAN_SDC     the mode's constraints
#   SCAN_REPORT  the report to write; a line with both slacks goes to stdout
# The script fails when an input is missing, when scan_en starts no path, or
# when a slack cannot be read; it reports a negative slack and does not judge
# it, since sign-off's slack check does.

foreach name {SCAN_DB SCAN_SPEF SCAN_LIBS SCAN_SDC SCAN_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "scan-enable: FAIL  $name is not set"
        exit 1
    }
}
foreach file [concat $::env(SCAN_DB) $::env(SCAN_SPEF) $::env(SCAN_LIBS) $::env(SCAN_SDC)] {
    if {![file exists $file]} {
        puts "scan-enable: FAIL  missing $file"
        exit 1
    }
}

foreach library $::env(SCAN_LIBS) {
    read_liberty $library
}
read_db $::env(SCAN_DB)
set clock_tree_built 1
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SCAN_SPEF)

set report $::env(SCAN_REPORT)
file delete $report
set slacks {}
foreach side {max min} {
    report_checks -from [get_ports scan_en] -path_delay $side -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report.$side
    set source [open $report.$side]
    set paths [read $source]
    close $source
    file delete $report.$side
    set out [open $report a]
    puts $out $paths
    close $out
    if {[string match "*No paths found*" $paths]} {
        puts "scan-enable: FAIL  scan_en starts no [expr {$side eq {max} ? {setup} : {hold}}] path under [file tail $::env(SCAN_SDC)]"
        exit 1
    }
    if {![regexp {(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)} $paths -> slack]} {
        puts "scan-enable: FAIL  cannot read the slack in $report"
        exit 1
    }
    if {![regexp {Endpoint: (\S+)} $paths -> endpoint]} {
        puts "scan-enable: FAIL  cannot read the endpoint in $report"
        exit 1
    }
    lappend slacks "[expr {$side eq {max} ? {setup} : {hold}}] $slack ps at $endpoint"
}
puts "scan-enable: [file tail $::env(SCAN_SDC)], [file tail $::env(SCAN_SPEF)]: [join $slacks {, }]"
