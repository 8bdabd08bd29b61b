# Copy of a database with one cell moved by one site

read_db $::env(DATABASE)
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [string match "*DF*" [[$inst getMaster] getName]]} {
        set moved $inst
        break
    }
}
if {$moved eq ""} {
    puts "move: FAIL  no flop in $::env(DATABASE)"
    exit 1
}
lassign [$moved getLocation] x y
set site [[[lindex [$block getRows] 0] getSite] getWidth]
$moved setLocation [expr {$x + $site}] $y
write_db $::env(MOVED_DATABASE)
puts "move: [$moved getName] moved from ($x, $y) by $site to [$moved getLocation] in $::env(MOVED_DATABASE)"
