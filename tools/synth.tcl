# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
puts "synth: $top into $out"

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, first flavour first and macros last
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register of the source
# Registers that are constant or equal from reset stay, so that the sign-off
# comparison with the RTL pairs every flop by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name the reset inputs
set_reset_inputs $::env(SYNTH_RESETS)

# Read the sources from the given folder
# A patched copy of the tree names its own folder, so that no module is found
# in the frozen one.
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top -library_dir $::env(SYNTH_RTL_DIR) {*}$blackboxes {*}$::env(SYNTH_SOURCES)

# Keep every unit apart for a size breakdown, when asked
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)} {
    set_keep_hierarchy -all
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -stages $out/synth_stages
report_results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cell_usage.txt
report_checks -path_count 4 > $out/synth_paths.txt
report_self_check > $out/synth_self_check.txt

# Write the netlist
write_netlist $out/synth.v
puts "synth: wrote $out/synth.v"
