# Extraction of a signed-off DEF

set out $::env(EXTRACT_SPEF)
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(EXTRACT_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Take each cut layer's resistance from the platform's RC settings
# The extraction rules leave vias out, and the settings give kilohms.
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $settings] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via kilohms]} {
        set layer [[ord::get_db_tech] findLayer $via]
        if {$layer eq "NULL"} {
            puts "extract: FAIL  no layer $via in the technology"
            exit 1
        }
        $layer setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $settings
if {$cuts == 0} {
    puts "extract: FAIL  no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
    exit 1
}
puts "extract: $cuts via resistances set"

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out
puts "extract: wrote $out"
