# DEF and netlist of the database that the views are written from

set level $::env(LEVEL)
source flow/$level/settings.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    puts "database: FAIL  $::env(DATABASE) holds [$block getName], not $level"
    exit 1
}

# Write both as the final stage writes them
write_def $::env(DATABASE_DEF)
write_verilog -remove_cells $physical_cells $::env(DATABASE_NETLIST)
puts "database: wrote $::env(DATABASE_DEF) and $::env(DATABASE_NETLIST)"
