# One layout setting of a level

# Read the level's settings as a stage does, with its grade's on top
source flow/$::env(LEVEL)/settings.tcl
set wanted [lindex $argv 0]
if {![info exists $wanted]} {
    puts stderr "setting: $::env(LEVEL) has no setting $wanted"
    exit 1
}
puts [set $wanted]
